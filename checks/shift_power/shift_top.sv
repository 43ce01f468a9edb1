// Shift and capture activity of the rag_top netlist with pseudo-random fill
`timescale 1ns/1ps

module shift_top;

    import flush_chains::*;
    import scan_fill::*;

    localparam real TEST_PERIOD = 8.0;
    localparam int GROUPS = 5;
    localparam int PATTERNS = 3;
    localparam int LONGEST = max_length();

    function automatic int max_length();
        int longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end
        return longest;
    endfunction

    // Test clock
    // The tester stops it for the idle frame before each capture. The enable
    // changes only while the clock is low.
    logic tick = 1'b0;
    logic pulse_enable = 1'b0;
    wire  test_clk = tick & pulse_enable;

    initial begin
        forever begin
            #(TEST_PERIOD / 2.0);
            tick = ~tick;
        end
    end

    // DUT in test mode, functional clocks stopped and inputs idle
    logic        rst_core_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [19:0] scan_in = 20'd0;
    wire  [19:0] scan_out;

    rag_top dut (
        .clk_core      (1'b0),
        .rst_core_n    (rst_core_n),
        .node0_data    (32'd0),
        .node0_valid   (1'b0),
        .node0_sof     (1'b0),
        .node1_data    (32'd0),
        .node1_valid   (1'b0),
        .node1_sof     (1'b0),
        .node2_data    (32'd0),
        .node2_valid   (1'b0),
        .node2_sof     (1'b0),
        .node3_data    (32'd0),
        .node3_valid   (1'b0),
        .node3_sof     (1'b0),
        .up_data       (),
        .up_valid      (),
        .up_sof        (),
        .up_eof        (),
        .up_ready      (1'b1),
        .hclk          (1'b0),
        .hresetn       (hresetn),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .time_ref      (1'b0),
        .test_clk      (test_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Dump window
    // +window=shift takes every shift edge of the second pattern, which
    // unloads the first pattern's pseudo-random fill, and +window=capture the
    // 40 ns capture frame that follows it. A window runs from one falling
    // edge to another.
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
    localparam int SRAM_MACROS = 9;
    always @(scan_mode) rag_sram_monitor_pkg::scan_mode = scan_mode;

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
    // Test clock edge n shifts group (n - 1) mod 5, as in the flush check. A
    // group's inputs change on the falling edge before its shift edge.
    logic [31:0] lfsr [CHAIN_COUNT];

    initial begin
        int group;

        if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "shift.vcd";
        if (!$value$plusargs("window=%s", window)) window = "shift";
        if (window != "shift" && window != "capture") begin
            $display("ERROR: unknown window %s", window);
            $finish;
        end

        // Reset in scan mode, then release
        #5;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        #5;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        #5;
        rst_core_n = 1'b1;
        hresetn = 1'b1;
        @(negedge tick);
        pulse_enable = 1'b1;

        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                lfsr[chain] = seed_of(pattern, chain);
            end

            for (int count = 0; count < GROUPS * LONGEST; count++) begin
                if (count > 0) @(negedge tick);
                if (pattern == 1 && count == 0) open_window("shift");
                scan_en = 1'b1;
                group = count % GROUPS;
                for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                    if (chain / 4 != group) continue;
                    scan_in[chain] = lfsr[chain][31];
                    lfsr[chain] = lfsr_next(lfsr[chain]);
                end
            end
            @(negedge tick);
            if (pattern == 1) close_window("shift", GROUPS * LONGEST);

            // Idle frame with the clock stopped, then five edges in which the
            // ring's phase 0 opens every group's gate once
            scan_en = 1'b0;
            pulse_enable = 1'b0;
            repeat (GROUPS) @(negedge tick);
            pulse_enable = 1'b1;
            if (pattern == 1) open_window("capture");
            repeat (GROUPS) @(negedge tick);
            if (pattern == 1) close_window("capture", 1);
        end
        $display("ERROR: window %s never closed", window);
        $finish;
    end

endmodule
