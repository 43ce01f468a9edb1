// Gate-level run of rag_top with its four partitions: a full staggered shift through every chain
`timescale 1ns/1ps

module gls_top;

    import flush_chains::*;
    import flush_pattern::*;

    localparam real TEST_PERIOD = 8.0;
    localparam real SCAN_SAMPLE_NS = 30.0;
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
    bit clock_on = 1'b0;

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

    // Clock arrival at the chain flops of each group
    // The mean arrival after the group's test clock edge is the reference of the scan port budgets.
`include "gls_probes.svh"

    realtime group_edge [GROUPS];
    bit measuring = 1'b0;
    bit probe_seen [PROBE_COUNT];
    real arrival_sum [GROUPS];
    int arrival_count [GROUPS];
    real arrival [GROUPS];

    function automatic int probe_group(int probe);
        for (int group = 0; group < GROUPS; group++) begin
            if (probe < PROBE_START[group + 1]) return group;
        end
        return GROUPS - 1;
    endfunction

    for (genvar probe = 0; probe < PROBE_COUNT; probe++) begin : g_probe
        localparam int GROUP = probe_group(probe);
        always @(posedge probe_clock[probe]) begin
            if (measuring && !probe_seen[probe]) begin
                probe_seen[probe] = 1'b1;
                arrival_sum[GROUP] += $realtime - group_edge[GROUP];
                arrival_count[GROUP]++;
            end
        end
    end

    // Shift and compare
    // The scan control's phase ring is reset to node0's phase while scan_mode rises, so test clock edge n
    // shifts group (n - 1) mod 5. A chain's input changes at the latency that the shift constraints take
    // as reference of its port (the earliest that the port budget allows), read from +scan_in_reference,
    // plus +scan_in_offset_ns. Without the file it changes at the group's measured mean arrival. Its
    // output is taken SCAN_SAMPLE_NS after the edge, before the group's next edge 40 ns later.
    real scan_in_offset = 0.0;
    real input_reference [CHAIN_COUNT];
    int shifts [CHAIN_COUNT];
    int delivered [CHAIN_COUNT];
    int wrong [CHAIN_COUNT];
    int first_wrong [CHAIN_COUNT];

    task automatic drive_scan_in(int chain, logic value, real delay);
        #(delay);
        scan_in[chain] = value;
    endtask

    // Port reference latencies, one line a scan input: scan_in[N] NS
    task automatic read_references(ref real reference [CHAIN_COUNT]);
        string name;
        int file;
        int chain;
        real latency;
        int count = 0;
        if (!$value$plusargs("scan_in_reference=%s", name)) return;
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("GLS rag_top FAIL: cannot read %s", name);
            $finish;
        end
        while ($fscanf(file, "scan_in[%d] %f\n", chain, latency) == 2) begin
            if (chain >= 0 && chain < CHAIN_COUNT) begin
                reference[chain] = latency;
                count++;
            end
        end
        $fclose(file);
        if (count != CHAIN_COUNT) begin
            $display("GLS rag_top FAIL: %0d scan input latencies in %s, %0d expected", count, name, CHAIN_COUNT);
            $finish;
        end
        $display("scan_in reference latency %.3f to %.3f ns", reference.min()[0], reference.max()[0]);
    endtask

    task automatic shift_group(int group);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (group_of(chain) == group) shifts[chain]++;
        end
        fork
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                automatic int target = chain;
                automatic logic value = pattern_bit(chain, shifts[chain]);
                if (group_of(chain) != group) continue;
                fork
                    drive_scan_in(target, value, input_reference[target] + scan_in_offset);
                join_none
            end
            begin
                #(SCAN_SAMPLE_NS);
                for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                    if (group_of(chain) != group || shifts[chain] < CHAIN_LENGTH[chain]) continue;
                    delivered[chain]++;
                    if (scan_out[chain] !== pattern_bit(chain, shifts[chain] - CHAIN_LENGTH[chain])) begin
                        wrong[chain]++;
                        if (first_wrong[chain] < 0) first_wrong[chain] = shifts[chain];
                    end
                end
            end
        join
    endtask

    initial begin
        int failed;
        int group;

        if (CHAIN_COUNT != 20) begin
            $display("GLS rag_top FAIL: %0d chains in the chain files, the top has 20", CHAIN_COUNT);
            $finish;
        end
        if ($value$plusargs("scan_in_offset_ns=%f", scan_in_offset)) begin
            $display("scan_in moves %.3f ns from the mean clock arrival", scan_in_offset);
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            shifts[chain] = 0;
            delivered[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
        end
        foreach (arrival_sum[group]) begin
            arrival_sum[group] = 0.0;
            arrival_count[group] = 0;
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

        // One round of the ring to measure each group's clock arrival. What it shifts in leaves the chains
        // before the first compared bit.
        measuring = 1'b1;
        clock_on = 1'b1;
        for (int edge_count = 1; edge_count <= GROUPS; edge_count++) begin
            @(posedge test_clk);
            group_edge[(edge_count - 1) % GROUPS] = $realtime;
        end
        @(negedge test_clk);
        measuring = 1'b0;
        for (int group = 0; group < GROUPS; group++) begin
            if (arrival_count[group] != PROBE_START[group + 1] - PROBE_START[group]) begin
                $display("GLS rag_top FAIL: the clock of group %0d reached %0d of %0d chain flops", group,
                         arrival_count[group], PROBE_START[group + 1] - PROBE_START[group]);
                $finish;
            end
            arrival[group] = arrival_sum[group] / arrival_count[group];
        end
        $display("mean clock arrival %.3f %.3f %.3f %.3f %.3f ns (node0 to node3, top)",
                 arrival[0], arrival[1], arrival[2], arrival[3], arrival[4]);
        foreach (input_reference[chain]) input_reference[chain] = arrival[group_of(chain)];
        read_references(input_reference);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            scan_in[chain] = pattern_bit(chain, 0);
        end

        // The edge after the measuring round is edge 6, which shifts node0 again.
        for (int edge_count = 1; edge_count <= GROUPS * SHIFTS; edge_count++) begin
            @(posedge test_clk);
            group = (edge_count - 1) % GROUPS;
            fork
                shift_group(group);
            join_none
        end
        #(SCAN_SAMPLE_NS + TEST_PERIOD);

        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong%s", chain, CHAIN_LENGTH[chain],
                     delivered[chain], wrong[chain],
                     first_wrong[chain] < 0 ? "" : $sformatf(", first after shift %0d", first_wrong[chain]));
            if (wrong[chain] != 0 || delivered[chain] < CHECKED_BITS) failed++;
        end
        if (failed == 0) begin
            $display("GLS rag_top SHIFT PASS: %0d chains of %0d flops at most, %0d shifts a group",
                     CHAIN_COUNT, LONGEST, SHIFTS);
        end else begin
            $display("GLS rag_top SHIFT FAIL: %0d of %0d chains wrong", failed, CHAIN_COUNT);
        end
        $display("GLS rag_top DONE");
        $finish;
    end

endmodule
