// Memory self-test activity of the rag_node netlist
`timescale 1ns/1ps

module test_node;

    localparam real CORE_PERIOD = 8.5106;
    localparam int SRAM_MACROS = 2;
    localparam int TEST_ACCESSES = 10240;
    localparam int LONGEST = 10400;

    // Clock and reset
    // The reset falls just after time zero, so that the asynchronous clears
    // act before the first edge.
    logic clk_core = 1'b0;
    logic rst_core_n = 1'b1;

    initial begin
        real edge_time;
        edge_time = 0.0;
        forever begin
            edge_time += CORE_PERIOD / 2.0;
            #(edge_time - $realtime);
            clk_core = ~clk_core;
        end
    end

    longint cycle = 0;
    always @(posedge clk_core) cycle <= cycle + 1;

    // DUT with its stream disabled
    logic       mbist_start = 1'b0;
    wire        mbist_done;
    wire  [1:0] mbist_fail;
    wire  [8:0] mbist_fail_row;
    wire        mbist_fail_bank;
    wire  [3:0] scan_out;

    rag_node dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .shift_clk       (1'b0),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (4'd0),
        .scan_out        (scan_out),
        .node_data       (32'd0),
        .node_valid      (1'b0),
        .node_sof        (1'b0),
        .cfg_enable      (1'b0),
        .cfg_phase_shift (3'd2),
        .cfg_rate_shift  (3'd3),
        .cfg_gain        (16'h4000),
        .rd_time         (24'd0),
        .rd_en           (1'b0),
        .rd_sync         (1'b0),
        .hold            (),
        .smp_valid       (),
        .smp_i           (),
        .smp_q           (),
        .st_commit       (),
        .st_ts           (),
        .st_bad          (),
        .st_discard      (),
        .st_locked       (),
        .mbist_start     (mbist_start),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .mbist_fail_row  (mbist_fail_row),
        .mbist_fail_bank (mbist_fail_bank)
    );

    // SRAM monitor
    // Every macro must make the whole test's accesses inside the window and
    // break no pin rule, so the dump is that of a complete test.
    initial rag_sram_monitor_pkg::scan_mode = 1'b0;

    task automatic report_macros();
        int macros = 0;
        foreach (rag_sram_monitor_pkg::test_accesses[name]) begin
            macros++;
            $display("SRAM %s: %0d test accesses, %0d rule violations", name,
                     rag_sram_monitor_pkg::test_accesses[name], rag_sram_monitor_pkg::violations[name]);
            if (rag_sram_monitor_pkg::violations[name] != 0) $display("ERROR: SRAM %s broke a pin rule", name);
            if (rag_sram_monitor_pkg::test_accesses[name] != TEST_ACCESSES) begin
                $display("ERROR: SRAM %s made %0d test accesses, %0d expected", name,
                         rag_sram_monitor_pkg::test_accesses[name], TEST_ACCESSES);
            end
        end
        if (macros != SRAM_MACROS) $display("ERROR: %0d SRAM monitors found, %0d expected", macros, SRAM_MACROS);
    endtask

    // Sequence
    // The window runs from the falling edge where mbist_start rises to the
    // falling edge after mbist_done rises, so it holds whole cycles.
    string   vcd_file;
    longint  first_cycle;
    realtime first_time;

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "test.vcd";

        #0.1;
        rst_core_n = 1'b0;
        repeat (8) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_core);
        rag_sram_monitor_pkg::power_up = 1'b0;
        repeat (32) @(negedge clk_core);
        if (mbist_done !== 1'b0) $display("ERROR: mbist_done is %b after the reset", mbist_done);

        // Start pulse, one cycle wide
        // +no_start leaves it out, which gives the dump of a run where the
        // test never starts for the check's failing case.
        rag_sram_monitor_pkg::test_window = 1'b1;
        first_cycle = cycle;
        first_time = $realtime;
        $display("POWER WINDOW from %0.1f ns", $realtime);
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
        mbist_start = !$test$plusargs("no_start");
        @(negedge clk_core);
        mbist_start = 1'b0;

        fork
            @(posedge mbist_done);
            begin
                wait (cycle >= first_cycle + LONGEST);
                $display("ERROR: mbist_done did not rise within %0d cycles of the start", LONGEST);
            end
        join_any
        disable fork;
        @(negedge clk_core);
        $dumpflush;
        $dumpoff;
        rag_sram_monitor_pkg::test_window = 1'b0;

        if (mbist_fail !== 2'b00) begin
            $display("ERROR: self-test failed: mbist_fail %b, row %0d, bank %b", mbist_fail, mbist_fail_row,
                     mbist_fail_bank);
        end
        report_macros();
        $display("POWER WINDOW to %0.1f ns, %0d cycles", $realtime, cycle - first_cycle);
        $finish;
    end

endmodule
