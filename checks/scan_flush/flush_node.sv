// Scan chain flush of the rag_node netlist
`timescale 1ns/1ps

module flush_node;

    import flush_chains::*;
    import flush_pattern::*;

    localparam real SHIFT_PERIOD = 40.0;
    localparam int LONGEST = max_length();
    localparam int SHIFTS = LONGEST + CHECKED_BITS;

    function automatic int max_length();
        int longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end
        return longest;
    endfunction

    // Shift clock
    logic shift_clk = 1'b0;
    logic clock_on = 1'b0;

    initial begin
        wait (clock_on);
        forever begin
            #(SHIFT_PERIOD / 2.0);
            shift_clk = ~shift_clk;
        end
    end

    // DUT in shift mode, functional inputs idle
    logic       scan_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [3:0] scan_in = 4'd0;
    wire  [3:0] scan_out;

    rag_node dut (
        .clk_core        (1'b0),
        .rst_core_n      (1'b1),
        .shift_clk       (shift_clk),
        .scan_mode       (scan_mode),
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

    // Shift and compare
    // scan_in changes and scan_out is sampled on the falling edge, half a
    // period away from the shift edge.
    int delivered [CHAIN_COUNT];
    int wrong [CHAIN_COUNT];
    int first_wrong [CHAIN_COUNT];

    initial begin
        int failed;

        if (CHAIN_COUNT != 4) begin
            $display("SCAN FLUSH rag_node FAIL: %0d chains in the chain file, the partition has 4", CHAIN_COUNT);
            $finish;
        end
        foreach (delivered[chain]) begin
            delivered[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
        end

        #5;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            scan_in[chain] = pattern_bit(chain, 0);
        end
        #5;
        clock_on = 1'b1;

        for (int count = 1; count <= SHIFTS; count++) begin
            @(posedge shift_clk);
            @(negedge shift_clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (count >= CHAIN_LENGTH[chain]) begin
                    delivered[chain]++;
                    if (scan_out[chain] !== pattern_bit(chain, count - CHAIN_LENGTH[chain])) begin
                        wrong[chain]++;
                        if (first_wrong[chain] < 0) first_wrong[chain] = count;
                    end
                end
                scan_in[chain] = pattern_bit(chain, count);
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong%s", chain, CHAIN_LENGTH[chain],
                     delivered[chain], wrong[chain],
                     first_wrong[chain] < 0 ? "" : $sformatf(", first after shift %0d", first_wrong[chain]));
            if (wrong[chain] != 0 || delivered[chain] < CHECKED_BITS) failed++;
        end
        if (failed == 0) begin
            $display("SCAN FLUSH rag_node PASS: %0d chains of %0d flops at most, %0d shifts", CHAIN_COUNT, LONGEST, SHIFTS);
        end else begin
            $display("SCAN FLUSH rag_node FAIL: %0d of %0d chains wrong", failed, CHAIN_COUNT);
        end
        $finish;
    end

endmodule
