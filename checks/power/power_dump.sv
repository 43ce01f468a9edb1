// Activity of one level's netlist in the top-level testbench
`timescale 1ns/1ps

// The dump holds the cells' ports (depth 2), because the power analysis
// matches it to cell pins and not to nets. It starts once the core is out of
// reset, or with +steady once the bench opens its steady window, and lasts
// +window_ns or until the first memory self-test starts, which ends the run,
// because the idle case runs its self-tests after its idle part.
module power_dump_node;

    rag_tb bench ();

    string vcd_file;
    real window_ns;

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "activity.vcd";
        if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = 40000.0;
        wait (!bench.core_in_reset);
        if ($test$plusargs("steady")) wait (bench.steady);
        $display("POWER WINDOW from %0.1f ns", $realtime);
        $dumpfile(vcd_file);
        $dumpvars(2, bench.dut.u_node0);
        fork
            #(window_ns);
            @(posedge bench.dut.u_node0.mbist_start);
        join_any
        $dumpflush;
        if (bench.dut.u_node0.mbist_start) begin
            $display("POWER WINDOW to %0.1f ns, at the first self-test start", $realtime);
        end else begin
            $display("POWER WINDOW to %0.1f ns", $realtime);
        end
        $finish;
    end

endmodule

module power_dump_top;

    rag_tb bench ();

    string vcd_file;
    real window_ns;

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "activity.vcd";
        if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = 40000.0;
        wait (!bench.core_in_reset);
        if ($test$plusargs("steady")) wait (bench.steady);
        $display("POWER WINDOW from %0.1f ns", $realtime);
        $dumpfile(vcd_file);
        $dumpvars(2, bench.dut);
        fork
            #(window_ns);
            @(posedge bench.dut.u_node0.mbist_start);
        join_any
        $dumpflush;
        if (bench.dut.u_node0.mbist_start) begin
            $display("POWER WINDOW to %0.1f ns, at the first self-test start", $realtime);
        end else begin
            $display("POWER WINDOW to %0.1f ns", $realtime);
        end
        $finish;
    end

endmodule
