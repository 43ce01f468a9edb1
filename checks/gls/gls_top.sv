// Gate-level run of rag_top with its four partitions: a full staggered shift, one capture and an unload
`timescale 1ns/1ps

module gls_top;

    import flush_chains::*;
    import flush_pattern::*;

    localparam real TEST_PERIOD = 8.0;
    localparam real SCAN_SAMPLE_NS = 30.0;
    localparam int GROUPS = 5;
    localparam int LONGEST = max_length();
    localparam int SHIFTS = LONGEST + CHECKED_BITS;
    localparam int TOP_CHAIN = 16;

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
    // While clock_held is set the clock stays low, as a tester leaves out the pulses of the idle frame.
    logic test_clk = 1'b0;
    bit clock_on = 1'b0;
    bit clock_held = 1'b0;

    initial begin
        wait (clock_on);
        forever begin
            #(TEST_PERIOD / 2.0);
            if (test_clk || !clock_held) test_clk = ~test_clk;
        end
    end

    // Functional inputs, idle until the capture
    logic [31:0] node_data [4] = '{default: 32'd0};
    logic [3:0]  node_valid = 4'd0;
    logic [3:0]  node_sof = 4'd0;
    logic        up_ready = 1'b1;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'd0;
    logic [1:0]  ahb_htrans = 2'd0;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = 32'd0;
    logic        ahb_hready = 1'b1;

    // DUT in the test modes, functional clocks stopped and time_ref held
    logic        rst_core_n = 1'b1;
    logic        hresetn = 1'b1;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [19:0] scan_in = 20'd0;
    wire  [19:0] scan_out;

    rag_top dut (
        .clk_core      (1'b0),
        .rst_core_n    (rst_core_n),
        .node0_data    (node_data[0]),
        .node0_valid   (node_valid[0]),
        .node0_sof     (node_sof[0]),
        .node1_data    (node_data[1]),
        .node1_valid   (node_valid[1]),
        .node1_sof     (node_sof[1]),
        .node2_data    (node_data[2]),
        .node2_valid   (node_valid[2]),
        .node2_sof     (node_sof[2]),
        .node3_data    (node_data[3]),
        .node3_valid   (node_valid[3]),
        .node3_sof     (node_sof[3]),
        .up_data       (),
        .up_valid      (),
        .up_sof        (),
        .up_eof        (),
        .up_ready      (up_ready),
        .hclk          (1'b0),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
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

    // Capture and unload
    // The capture edge pulses every group at once. Every functional input except time_ref takes a capture
    // value (INPUT_CAPTURE) before the edge and its complement at the top group's reference latency after
    // it, which is the earliest that the ports' budgets allow, so every input path into a flop is checked
    // for hold. The unload writes what every chain flop captured, as in the partition's run.
    // Fields in the order of apply_inputs
    localparam logic [188:0] INPUT_CAPTURE = {
        32'h6C1E_A553, 32'h93B4_0F2D, 32'h2D78_C19A, 32'hB0E5_6A37,
        4'b1010, 4'b0110, 1'b1,
        1'b1, 12'hA5C, 2'b10, 1'b1, 3'b010, 32'h5AC3_3CA5, 1'b1
    };

    int trace;
    string trace_name;
    realtime capture_edge = 0.0;

    task automatic apply_inputs(logic [188:0] value);
        {node_data[0], node_data[1], node_data[2], node_data[3], node_valid, node_sof, up_ready,
         ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready} = value;
    endtask

    task automatic unload_group(int group, int count);
        fork
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                automatic int target = chain;
                if (group_of(chain) != group) continue;
                fork
                    drive_scan_in(target, pattern_bit(target, count), input_reference[target] + scan_in_offset);
                join_none
            end
            begin
                #(SCAN_SAMPLE_NS);
                for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                    if (group_of(chain) != group || count >= CHAIN_LENGTH[chain]) continue;
                    $fdisplay(trace, "C %0d %0d %b", chain, CHAIN_LENGTH[chain] - count, scan_out[chain]);
                end
            end
        join
    endtask

    // Clock and data arrival at the watched flops in the capture frame
    // The first change of D after the capture edge is the one that the flop's hold check sees.
`include "gls_watch.svh"

    bit watching = 1'b0;
    real watch_clock_time [WATCH_COUNT];
    real watch_data_time [WATCH_COUNT];
    logic watch_data_value [WATCH_COUNT];

    for (genvar watch = 0; watch < WATCH_COUNT; watch++) begin : g_watch
        always @(posedge watch_clock[watch]) begin
            if (watching && $realtime >= capture_edge && watch_clock_time[watch] < 0.0) begin
                watch_clock_time[watch] = $realtime - capture_edge;
            end
        end
        always @(watch_data[watch]) begin
            if (watching && $realtime >= capture_edge && watch_data_time[watch] < 0.0) begin
                watch_data_time[watch] = $realtime - capture_edge;
                watch_data_value[watch] = watch_data[watch];
            end
        end
    end

    initial begin
        int failed;
        int group;
        realtime last_edge;

        if (!$value$plusargs("trace=%s", trace_name)) begin
            $display("GLS rag_top FAIL: no +trace file given");
            $finish;
        end
        trace = $fopen(trace_name, "w");
        if (trace == 0) begin
            $display("GLS rag_top FAIL: cannot write %s", trace_name);
            $finish;
        end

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
        last_edge = $realtime;

        // Capture
        // scan_en falls and the inputs take their capture values at the top group's reference latency
        // after its last shift edge. The five pulses of the next frame are left out, and the first edge
        // of the frame after it captures.
        clock_held = 1'b1;
        #(input_reference[TOP_CHAIN]);
        scan_en = 1'b0;
        apply_inputs(INPUT_CAPTURE);
        wait fork;
        #(last_edge + (GROUPS + 0.75) * TEST_PERIOD - $realtime);
        foreach (watch_clock_time[watch]) begin
            watch_clock_time[watch] = -1.0;
            watch_data_time[watch] = -1.0;
        end
        capture_edge = last_edge + (GROUPS + 1) * TEST_PERIOD;
        watching = 1'b1;
        clock_held = 1'b0;
        @(posedge test_clk);
        if ($realtime != capture_edge) begin
            $display("GLS rag_top FAIL: capture edge at %.3f ns, %.3f ns expected", $realtime, capture_edge);
            $finish;
        end
        #(input_reference[TOP_CHAIN]);
        apply_inputs(~INPUT_CAPTURE);

        // Watched arrivals, and the last flop of every chain
        #(SCAN_SAMPLE_NS - input_reference[TOP_CHAIN]);
        watching = 1'b0;
        $display("capture edge at %.3f ns, inputs changed %.4f ns after it", capture_edge, input_reference[TOP_CHAIN]);
        for (int watch = 0; watch < WATCH_COUNT; watch++) begin
            if (watch_data_time[watch] < 0.0) begin
                $display("watch %s: clock %.4f ns, data unchanged", WATCH_NAME[watch], watch_clock_time[watch]);
            end else begin
                $display("watch %s: clock %.4f ns, data %.4f ns %s", WATCH_NAME[watch], watch_clock_time[watch],
                         watch_data_time[watch], watch_data_value[watch] === 1'b1 ? "rise" : "fall");
            end
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $fdisplay(trace, "C %0d %0d %b", chain, CHAIN_LENGTH[chain], scan_out[chain]);
        end

        // The other four edges of the capture frame pulse nothing. scan_en rises after the last of them,
        // and the unload starts with the next frame.
        #((GROUPS - 1) * TEST_PERIOD + input_reference[TOP_CHAIN] - SCAN_SAMPLE_NS);
        scan_en = 1'b1;
        // A forked task reads its arguments only when it starts, after the loop has moved on, so the group
        // and count are copied first.
        for (int edge_count = GROUPS; edge_count < GROUPS * LONGEST; edge_count++) begin
            automatic int unload_group_number = edge_count % GROUPS;
            automatic int unload_count = edge_count / GROUPS;
            @(posedge test_clk);
            fork
                unload_group(unload_group_number, unload_count);
            join_none
        end
        #(SCAN_SAMPLE_NS + TEST_PERIOD);
        $fclose(trace);
        $display("capture: %0d chain flops unloaded", PROBE_COUNT);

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
