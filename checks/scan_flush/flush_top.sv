// Scan chain flush of the rag_top netlist with its four partitions
`timescale 1ns/1ps

module flush_top;

    import flush_chains::*;
    import flush_pattern::*;

    localparam real TEST_PERIOD = 8.0;
    localparam int GROUPS = 5;
    localparam int LONGEST = max_length();
    localparam int SHIFTS = LONGEST + CHECKED_BITS;

    function automatic int max_length();
        int longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end
        return longest;
    endfunction

    // Group g is node g for g below 4 and the top for g = 4
    function automatic int group_of(int chain);
        return chain / 4;
    endfunction

    // Test clock
    logic test_clk = 1'b0;
    logic clock_on = 1'b0;

    initial begin
        wait (clock_on);
        forever begin
            #(TEST_PERIOD / 2.0);
            test_clk = ~test_clk;
        end
    end

    // DUT in shift mode, functional clocks stopped and inputs idle
    logic        rst_core_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [19:0] scan_in = 20'd0;
    wire  [19:0] scan_out;

    rag_top dut (
        .clk_core    (1'b0),
        .rst_core_n  (rst_core_n),
        .node0_data  (32'd0),
        .node0_valid (1'b0),
        .node0_sof   (1'b0),
        .node1_data  (32'd0),
        .node1_valid (1'b0),
        .node1_sof   (1'b0),
        .node2_data  (32'd0),
        .node2_valid (1'b0),
        .node2_sof   (1'b0),
        .node3_data  (32'd0),
        .node3_valid (1'b0),
        .node3_sof   (1'b0),
        .up_data     (),
        .up_valid    (),
        .up_sof      (),
        .up_eof      (),
        .up_ready    (1'b1),
        .hclk        (1'b0),
        .hresetn     (hresetn),
        .ahb_hsel    (1'b0),
        .ahb_haddr   (12'd0),
        .ahb_htrans  (2'd0),
        .ahb_hwrite  (1'b0),
        .ahb_hsize   (3'd2),
        .ahb_hwdata  (32'd0),
        .ahb_hready  (1'b1),
        .ahb_hrdata  (),
        .ahb_hreadyout (),
        .ahb_hresp   (),
        .time_ref    (1'b0),
        .test_clk    (test_clk),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Shift and compare
    // The scan control's phase ring is reset to node0's phase while scan_mode
    // rises, so test clock edge n shifts group (n - 1) mod 5. A chain's input
    // changes and its output is sampled on the falling edge after its group's
    // shift edge.
    int shifts [CHAIN_COUNT];
    int delivered [CHAIN_COUNT];
    int wrong [CHAIN_COUNT];
    int first_wrong [CHAIN_COUNT];

    initial begin
        int failed;
        int group;

        if (CHAIN_COUNT != 20) begin
            $display("SCAN FLUSH rag_top FAIL: %0d chains in the chain files, the top has 20", CHAIN_COUNT);
            $finish;
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            shifts[chain] = 0;
            delivered[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
            scan_in[chain] = pattern_bit(chain, 0);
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
        #5;
        clock_on = 1'b1;

        for (int edge_count = 1; edge_count <= GROUPS * SHIFTS; edge_count++) begin
            @(posedge test_clk);
            @(negedge test_clk);
            group = (edge_count - 1) % GROUPS;
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (group_of(chain) != group) continue;
                shifts[chain]++;
                if (shifts[chain] >= CHAIN_LENGTH[chain]) begin
                    delivered[chain]++;
                    if (scan_out[chain] !== pattern_bit(chain, shifts[chain] - CHAIN_LENGTH[chain])) begin
                        wrong[chain]++;
                        if (first_wrong[chain] < 0) first_wrong[chain] = shifts[chain];
                    end
                end
                scan_in[chain] = pattern_bit(chain, shifts[chain]);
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
            $display("SCAN FLUSH rag_top PASS: %0d chains of %0d flops at most, %0d shifts a group",
                     CHAIN_COUNT, LONGEST, SHIFTS);
        end else begin
            $display("SCAN FLUSH rag_top FAIL: %0d of %0d chains wrong", failed, CHAIN_COUNT);
        end
        $finish;
    end

endmodule
