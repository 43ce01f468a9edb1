// Shift and capture activity of the rag_node netlist with pseudo-random fill
`timescale 1ns/1ps

module shift_node;

    import flush_chains::*;
    import scan_fill::*;

    localparam real SHIFT_PERIOD = 40.0;
    localparam int PATTERNS = 3;
    localparam int LONGEST = max_length();

    function automatic int max_length();
        int longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end
        return longest;
    endfunction

    // Shift clock
    // The tester leaves out the pulse of the idle frame before each capture.
    // The enable changes only while the clock is low.
    logic tick = 1'b0;
    logic pulse_enable = 1'b1;
    wire  shift_clk = tick & pulse_enable;

    initial begin
        forever begin
            #(SHIFT_PERIOD / 2.0);
            tick = ~tick;
        end
    end

    // DUT in test mode, functional inputs idle
    logic       scan_en = 1'b1;
    logic [3:0] scan_in = 4'd0;
    wire  [3:0] scan_out;

    rag_node dut (
        .clk_core        (1'b0),
        .rst_core_n      (1'b1),
        .shift_clk       (shift_clk),
        .scan_mode       (1'b1),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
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
        .mbist_start     (1'b0),
        .mbist_done      (),
        .mbist_fail      (),
        .mbist_fail_row  (),
        .mbist_fail_bank ()
    );

    // Dump window
    // +window=shift takes every shift edge of the second pattern, which
    // unloads the first pattern's pseudo-random fill, and +window=capture the
    // capture edge that follows it. A window runs from one falling edge to
    // another, so each edge is counted with its falling half.
    string vcd_file;
    string window;

    task automatic open_window(string name);
        if (name != window) return;
        $display("POWER WINDOW from %0.1f ns", $realtime);
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
    endtask

    // The figures assume idle macros: both MEN pins of every macro low at
    // each of its clock edges in scan mode, checked by the bench's monitor
    // (tb/rag_sram_monitor.sv), which reports here before the run ends.
    localparam int SRAM_MACROS = 2;
    initial rag_sram_monitor_pkg::scan_mode = 1'b1;

    task automatic report_macros();
        int macros = 0;
        foreach (rag_sram_monitor_pkg::scan_edges[name]) begin
            macros++;
            $display("SRAM %s: %0d scan mode edges, %0d rule violations", name,
                     rag_sram_monitor_pkg::scan_edges[name], rag_sram_monitor_pkg::violations[name]);
            if (rag_sram_monitor_pkg::violations[name] != 0) $display("ERROR: SRAM %s broke a pin rule", name);
            if (rag_sram_monitor_pkg::scan_edges[name] == 0) $display("ERROR: SRAM %s saw no clock edge in scan mode", name);
        end
        if (macros != SRAM_MACROS) $display("ERROR: %0d SRAM monitors found, %0d expected", macros, SRAM_MACROS);
    endtask

    task automatic close_window(string name, int edges);
        if (name != window) return;
        $dumpflush;
        report_macros();
        $display("POWER WINDOW to %0.1f ns, %0d edges", $realtime, edges);
        $finish;
    endtask

    // Patterns
    // Inputs change on the falling edge of the shift clock.
    logic [31:0] lfsr [CHAIN_COUNT];

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "shift.vcd";
        if (!$value$plusargs("window=%s", window)) window = "shift";
        if (window != "shift" && window != "capture") begin
            $display("ERROR: unknown window %s", window);
            $finish;
        end

        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                lfsr[chain] = seed_of(pattern, chain);
            end

            for (int count = 0; count < LONGEST; count++) begin
                if (count > 0) @(negedge tick);
                if (pattern == 1 && count == 0) open_window("shift");
                scan_en = 1'b1;
                for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                    scan_in[chain] = lfsr[chain][31];
                    lfsr[chain] = lfsr_next(lfsr[chain]);
                end
            end
            @(negedge tick);
            if (pattern == 1) close_window("shift", LONGEST);

            // Idle frame without a pulse, then the capture pulse
            scan_en = 1'b0;
            pulse_enable = 1'b0;
            @(negedge tick);
            pulse_enable = 1'b1;
            if (pattern == 1) open_window("capture");
            @(negedge tick);
            if (pattern == 1) close_window("capture", 1);
        end
        $display("ERROR: window %s never closed", window);
        $finish;
    end

endmodule
