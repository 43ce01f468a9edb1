// Gate-level run of one rag_node: reset, scan shift and capture, a functional run, then two memory self-tests
`timescale 1ns/1ps

module gls_node;

`ifndef GLS_RTL
    import flush_chains::*;
    import flush_pattern::*;
`endif

    localparam real CORE_PERIOD = 8.5106;
    localparam real SHIFT_PERIOD = 40.0;
    localparam real SCAN_SAMPLE_NS = 30.0;
    localparam real INPUT_NS = 2.0;
    localparam real OUTPUT_NS = 6.0;
    localparam int RESET_CYCLES = 8;
    localparam int FUNCTIONAL_CYCLES = 2400;
    localparam int SYNC_CYCLE = 700;
    localparam int LINK_DEPTH = 65536;

    localparam logic [3:0] LINK_IDLE = 4'h0;
    localparam logic [3:0] LINK_WORD = 4'h1;
    localparam logic [3:0] LINK_SOF = 4'h3;
    localparam logic [3:0] LINK_WAIT = 4'h8;

    // Ports
    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        shift_clk = 1'b0;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [3:0]  scan_in = 4'd0;
    wire  [3:0]  scan_out;
    logic [31:0] node_data = 32'd0;
    logic        node_valid = 1'b0;
    logic        node_sof = 1'b0;
    logic        cfg_enable = 1'b0;
    logic [23:0] rd_time = 24'd0;
    logic        rd_en = 1'b0;
    logic        rd_sync = 1'b0;
    wire         hold;
    wire         smp_valid;
    wire  [15:0] smp_i;
    wire  [15:0] smp_q;
    wire         st_commit;
    wire  [31:0] st_ts;
    wire         st_bad;
    wire         st_discard;
    wire         st_locked;
    logic        mbist_start = 1'b0;
    wire         mbist_done;
    wire  [1:0]  mbist_fail;
    wire  [8:0]  mbist_fail_row;
    wire         mbist_fail_bank;

    rag_node dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .shift_clk       (shift_clk),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .node_data       (node_data),
        .node_valid      (node_valid),
        .node_sof        (node_sof),
        .cfg_enable      (cfg_enable),
        .cfg_phase_shift (3'd2),
        .cfg_rate_shift  (3'd3),
        .cfg_gain        (16'h4000),
        .rd_time         (rd_time),
        .rd_en           (rd_en),
        .rd_sync         (rd_sync),
        .hold            (hold),
        .smp_valid       (smp_valid),
        .smp_i           (smp_i),
        .smp_q           (smp_q),
        .st_commit       (st_commit),
        .st_ts           (st_ts),
        .st_bad          (st_bad),
        .st_discard      (st_discard),
        .st_locked       (st_locked),
        .mbist_start     (mbist_start),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .mbist_fail_row  (mbist_fail_row),
        .mbist_fail_bank (mbist_fail_bank)
    );

    int trace;
    string trace_name;

    // Clock arrival at the chain flops
    // The mean arrival after a clock edge at the pin is the reference of the port budgets, so scan_in and
    // the functional inputs change relative to it.
    realtime edge_time = 0.0;
    bit measuring = 1'b0;
    real arrival_sum = 0.0;
    int arrival_count = 0;
    real core_arrival = 0.0;
    real shift_arrival = 0.0;

`ifndef GLS_RTL
`include "gls_probes.svh"

    bit probe_seen [PROBE_COUNT];

    for (genvar probe = 0; probe < PROBE_COUNT; probe++) begin : g_probe
        always @(posedge probe_clock[probe]) begin
            if (measuring && !probe_seen[probe]) begin
                probe_seen[probe] = 1'b1;
                arrival_sum += $realtime - edge_time;
                arrival_count++;
            end
        end
    end

    task automatic measure_arrival(ref logic clock, input real period, output real mean);
        foreach (probe_seen[probe]) probe_seen[probe] = 1'b0;
        arrival_sum = 0.0;
        arrival_count = 0;
        measuring = 1'b1;
        #(period / 2.0);
        clock = 1'b1;
        edge_time = $realtime;
        #(period / 2.0);
        clock = 1'b0;
        measuring = 1'b0;
        if (arrival_count != PROBE_COUNT) begin
            $display("GLS rag_node FAIL: the clock reached %0d of %0d chain flops", arrival_count, PROBE_COUNT);
            $finish;
        end
        mean = arrival_sum / arrival_count;
    endtask
`endif

    // Core clock
    bit core_running = 1'b0;
    longint cycle = 0;

    initial begin
        forever begin
            wait (core_running);
            #(CORE_PERIOD / 2.0);
            clk_core = 1'b1;
            #(CORE_PERIOD / 2.0);
            clk_core = 1'b0;
        end
    end

    // Link words of the generator's workload run, stream 0, with its waits counted from the functional start
    logic [35:0] records [LINK_DEPTH];
    int pointer = 0;
    bit link_open = 1'b0;
    logic [23:0] first_timestamp;

    initial begin
        for (int i = 0; i < LINK_DEPTH; i++) records[i] = {4'hF, 32'd0};
        $readmemh("tests/cases/workload.link0.hex", records);
        first_timestamp = 24'd0;
        for (int i = 1; i < LINK_DEPTH; i++) begin
            if (records[i - 1][35:32] == LINK_SOF) begin
                first_timestamp = records[i][31:8];
                break;
            end
        end
    end

    task automatic link_step();
        logic [35:0] record;
        record = records[pointer];
        while (record[35:32] == LINK_WAIT && cycle >= longint'(record[31:0])) begin
            pointer++;
            record = records[pointer];
        end
        if (link_open && (record[35:32] == LINK_WORD || record[35:32] == LINK_SOF)) begin
            node_data = record[31:0];
            node_valid = 1'b1;
            node_sof = record[33];
            pointer++;
        end else begin
            node_data = 32'd0;
            node_valid = 1'b0;
            node_sof = 1'b0;
            if (link_open && record[35:32] == LINK_IDLE) pointer++;
        end
    endtask

    // Releases
    // After the first frames are in, the loop is locked once on the second frame's first pair, then five of
    // every six cycles release the next hub sample, a little slower than the link delivers.
    task automatic release_step();
        rd_sync = 1'b0;
        rd_en = 1'b0;
        if (cycle == SYNC_CYCLE) begin
            rd_sync = 1'b1;
            rd_time = first_timestamp + 24'd64;
        end else if (cycle > SYNC_CYCLE && cycle % 6 != 5) begin
            rd_en = 1'b1;
            rd_time = rd_time + 24'd1;
        end
    endtask

    // Functional run
    // Inputs change INPUT_NS after the mean clock arrival, and outputs are taken OUTPUT_NS after it, before
    // the next edge can move them. Every output is written every cycle and compared with the RTL's run.
    int commits = 0;
    int samples = 0;

    task automatic functional_run();
        link_open = 1'b1;
        cfg_enable = 1'b1;
        cycle = 0;
        for (int count = 0; count < FUNCTIONAL_CYCLES; count++) begin
            @(posedge clk_core);
            fork
                begin
                    #(core_arrival + INPUT_NS);
                    link_step();
                    release_step();
                end
                begin
                    #(core_arrival + OUTPUT_NS);
                    $fdisplay(trace, "F %0d %b %b %h %h %b %h %b %b %b", cycle, hold, smp_valid, smp_i, smp_q,
                              st_commit, st_ts, st_bad, st_discard, st_locked);
                    if (st_commit === 1'b1) commits++;
                    if (smp_valid === 1'b1) samples++;
                end
            join
            cycle++;
        end
    endtask

    task automatic core_reset();
        rst_core_n = 1'b0;
        core_running = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD / 4.0);
        rst_core_n = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD / 4.0);
    endtask

    // SRAM pin rules and array faults (tb/rag_sram_monitor.sv, tb/rag_sram_fault.sv)
    always @(scan_mode) rag_sram_monitor_pkg::scan_mode = scan_mode;

    function automatic int bank_of(string name);
        for (int i = 0; i + 7 <= name.len(); i++) begin
            if (name.substr(i, i + 5) == "u_bank" && (name[i + 6] == "0" || name[i + 6] == "1")) begin
                return name[i + 6] - "0";
            end
        end
        return -1;
    endfunction

    // Memory self-test
    // The stream stays disabled. The first test runs on sound banks right after a reset, and the second
    // with one bit of bank 1 stuck, so that mbist_done is also seen to fall. The outputs are written in
    // every cycle until a few after mbist_done rises.
    localparam int MBIST_ACCESSES = 10240;
    localparam int MBIST_CYCLES = MBIST_ACCESSES + 64;
    localparam int MBIST_FALL_CYCLES = 4;
    localparam int MBIST_HOLD_CYCLES = 4;
    localparam int FAULT_BANK = 1;
    localparam int FAULT_ROW = 421;
    localparam int FAULT_BIT = 29;

    int mbist_failures = 0;
    int mbist_rise [2];

    task automatic mbist_fail_test(int test, string reason);
        $display("self-test %0d: %s", test, reason);
        mbist_failures++;
    endtask

    task automatic mbist_test(int test, logic [1:0] expected_fail, logic [8:0] expected_row, logic expected_bank);
        int unsigned accesses_before [2];
        logic        done_before;
        logic [11:0] result;
        int fall = -1;
        int rise = -1;
        int count;
        accesses_before = '{0, 0};
        foreach (rag_sram_monitor_pkg::test_accesses[name]) begin
            if (bank_of(name) >= 0) accesses_before[bank_of(name)] = rag_sram_monitor_pkg::test_accesses[name];
        end
        rag_sram_monitor_pkg::test_window = 1'b1;
        for (count = 0; count <= MBIST_CYCLES; count++) begin
            @(posedge clk_core);
            fork
                begin
                    #(core_arrival + INPUT_NS);
                    mbist_start = count == 0;
                end
                begin
                    #(core_arrival + OUTPUT_NS);
                    $fdisplay(trace, "M %0d %0d %b %b %h %b %b %b %b %b %b %b", test, count, mbist_done, mbist_fail,
                              mbist_fail_row, mbist_fail_bank, hold, smp_valid, st_commit, st_bad, st_discard,
                              st_locked);
                    if (count == 0) done_before = mbist_done;
                    if (fall < 0 && mbist_done === 1'b0) fall = count;
                    if (fall >= 0 && rise < 0 && mbist_done === 1'b1) begin
                        rise = count;
                        result = {mbist_fail, mbist_fail_row, mbist_fail_bank};
                    end
                    if (rise >= 0 && {mbist_done, mbist_fail, mbist_fail_row, mbist_fail_bank} !== {1'b1, result}) begin
                        mbist_fail_test(test, $sformatf("outputs changed %0d cycles after mbist_done rose", count - rise));
                    end
                end
            join
            if (rise >= 0 && count == rise + MBIST_HOLD_CYCLES) break;
        end
        rag_sram_monitor_pkg::test_window = 1'b0;
        mbist_rise[test] = rise;

        if (done_before === 1'b1 && (fall < 0 || fall > MBIST_FALL_CYCLES)) begin
            mbist_fail_test(test, $sformatf("mbist_done did not fall within %0d cycles of mbist_start", MBIST_FALL_CYCLES));
        end
        if (done_before !== 1'b1 && fall != 0) begin
            mbist_fail_test(test, $sformatf("mbist_done %b before the start", done_before));
        end
        if (rise < 0) begin
            mbist_fail_test(test, $sformatf("mbist_done did not rise within %0d cycles of mbist_start", MBIST_CYCLES));
        end else begin
            $display("self-test %0d: mbist_done fell %0d and rose %0d cycles after mbist_start, fail %b, row %0d, bank %b",
                     test, fall, rise, result[11:10], result[9:1], result[0]);
            if (result !== {expected_fail, expected_row, expected_bank}) begin
                mbist_fail_test(test, $sformatf("fail %b, row %0d, bank %b expected", expected_fail, expected_row,
                                                expected_bank));
            end
        end

        // Test accesses: edges at which a BIST_MEN was high with BIST_EN
        foreach (rag_sram_monitor_pkg::test_accesses[name]) begin
            int bank;
            int unsigned made;
            bank = bank_of(name);
            if (bank < 0) continue;
            made = rag_sram_monitor_pkg::test_accesses[name] - accesses_before[bank];
            $fdisplay(trace, "A %0d %0d %0d", test, bank, made);
            $display("self-test %0d: bank %0d made %0d test accesses", test, bank, made);
            if (made != MBIST_ACCESSES) begin
                mbist_fail_test(test, $sformatf("bank %0d made %0d test accesses, %0d expected", bank, made,
                                                MBIST_ACCESSES));
            end
        end
    endtask

    task automatic mbist_run();
        string faulty;
        @(posedge clk_core);
        #(core_arrival + INPUT_NS);
        link_open = 1'b0;
        cfg_enable = 1'b0;
        node_data = 32'd0;
        node_valid = 1'b0;
        node_sof = 1'b0;
        rd_en = 1'b0;
        rd_sync = 1'b0;

        // The reset falls just after the clock arrives, so that the cleared status registers reach the loop's
        // flops well ahead of the next edge. The flops' models judge setup on D while RESET_B is low, and a
        // reset that falls later in the cycle made them report setup violations on flops held in reset.
        @(posedge clk_core);
        #(core_arrival);
        core_reset();
        repeat (4) @(posedge clk_core);
        mbist_test(0, 2'b00, 9'd0, 1'b0);

        // Stuck at 1, so the first read of the row (element 1, solid background) fails
        foreach (rag_sram_monitor_pkg::fault_macros[name]) begin
            if (bank_of(name) == FAULT_BANK) faulty = name;
        end
        if (rag_sram_monitor_pkg::fault_macros.num() != 2 || faulty == "") begin
            mbist_fail_test(1, $sformatf("%0d fault models, none at bank %0d", rag_sram_monitor_pkg::fault_macros.num(),
                                         FAULT_BANK));
            return;
        end
        rag_sram_monitor_pkg::fault_macro = faulty;
        rag_sram_monitor_pkg::fault_row = FAULT_ROW;
        rag_sram_monitor_pkg::fault_bit = FAULT_BIT;
        rag_sram_monitor_pkg::fault_value = 1'b1;
        rag_sram_monitor_pkg::fault_hits = 0;
        rag_sram_monitor_pkg::fault_kind = rag_sram_monitor_pkg::FAULT_STUCK;
        mbist_test(1, 2'b10, 9'(FAULT_ROW), 1'b1);
        rag_sram_monitor_pkg::fault_kind = rag_sram_monitor_pkg::FAULT_NONE;
        $display("self-test 1: the fault at %s acted %0d times", faulty, rag_sram_monitor_pkg::fault_hits);
        if (rag_sram_monitor_pkg::fault_hits == 0) mbist_fail_test(1, "the fault never acted");
    endtask

    // Pin rule violations over the whole run, which run.sh judges in the runs without delays
    task automatic sram_report();
        foreach (rag_sram_monitor_pkg::violations[name]) begin
            $display("SRAM bank %0d: %0d reads, %0d scan mode edges, %0d test accesses, %0d rule violations",
                     bank_of(name), rag_sram_monitor_pkg::read_edges[name], rag_sram_monitor_pkg::scan_edges[name],
                     rag_sram_monitor_pkg::test_accesses[name], rag_sram_monitor_pkg::violations[name]);
        end
        if (rag_sram_monitor_pkg::violations.num() != 2) begin
            $display("%0d SRAM monitors found, 2 expected", rag_sram_monitor_pkg::violations.num());
            mbist_failures++;
        end
    endtask

`ifndef GLS_RTL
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
            $display("GLS rag_node FAIL: cannot read %s", name);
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
            $display("GLS rag_node FAIL: %0d scan input latencies in %s, %0d expected", count, name, CHAIN_COUNT);
            $finish;
        end
        $display("scan_in reference latency %.3f to %.3f ns", reference.min()[0], reference.max()[0]);
    endtask

    // Scan shift and capture
    // scan_in changes at the latency that the shift constraints take as reference of the port (the
    // earliest that its budget allows), read from +scan_in_reference, plus +scan_in_offset_ns. Without
    // the file it changes at the measured mean arrival. scan_out is taken SCAN_SAMPLE_NS after the edge.
    localparam int LONGEST = max_length();
    localparam int SHIFTS = LONGEST + CHECKED_BITS;

    function automatic int max_length();
        int longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end
        return longest;
    endfunction

    real scan_in_offset = 0.0;
    real input_reference [CHAIN_COUNT];
    int delivered [CHAIN_COUNT];
    int wrong [CHAIN_COUNT];
    int first_wrong [CHAIN_COUNT];
    int shift_failures = 0;

    task automatic drive_scan_in(int chain, logic value, real delay);
        #(delay);
        scan_in[chain] = value;
    endtask

    task automatic shift_pulse();
        shift_clk = 1'b1;
        #(SHIFT_PERIOD / 2.0);
        shift_clk = 1'b0;
        #(SHIFT_PERIOD / 2.0);
    endtask

    task automatic scan_shift();
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            delivered[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
            scan_in[chain] = pattern_bit(chain, 0);
        end
        #(SHIFT_PERIOD / 2.0);
        for (int count = 1; count <= SHIFTS; count++) begin
            fork
                shift_pulse();
                for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                    automatic int target = chain;
                    automatic logic value = pattern_bit(chain, count);
                    fork
                        drive_scan_in(target, value, input_reference[target] + scan_in_offset);
                    join_none
                end
                begin
                    #(SCAN_SAMPLE_NS);
                    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                        if (count < CHAIN_LENGTH[chain]) continue;
                        delivered[chain]++;
                        if (scan_out[chain] !== pattern_bit(chain, count - CHAIN_LENGTH[chain])) begin
                            wrong[chain]++;
                            if (first_wrong[chain] < 0) first_wrong[chain] = count;
                        end
                    end
                end
            join
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong%s", chain, CHAIN_LENGTH[chain],
                     delivered[chain], wrong[chain],
                     first_wrong[chain] < 0 ? "" : $sformatf(", first after shift %0d", first_wrong[chain]));
            if (wrong[chain] != 0 || delivered[chain] < CHECKED_BITS) shift_failures++;
        end
    endtask

    // One capture edge with scan_en low, which changes half a period away from the edges, then an unload
    // that writes what every chain flop captured.
    task automatic scan_capture();
        scan_en = 1'b0;
        #(SHIFT_PERIOD / 2.0);
        fork
            shift_pulse();
            begin
                #(SHIFT_PERIOD / 2.0);
                scan_en = 1'b1;
            end
        join
        for (int count = 0; count < LONGEST; count++) begin
            fork
                if (count > 0) shift_pulse();
                begin
                    #(SCAN_SAMPLE_NS);
                    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                        if (count < CHAIN_LENGTH[chain]) begin
                            $fdisplay(trace, "C %0d %0d %b", chain, CHAIN_LENGTH[chain] - count, scan_out[chain]);
                        end
                    end
                end
            join
            if (count == 0) #(SHIFT_PERIOD - SCAN_SAMPLE_NS);
        end
    endtask
`endif

    initial begin
        if (!$value$plusargs("trace=%s", trace_name)) begin
            $display("GLS rag_node FAIL: no +trace file given");
            $finish;
        end
        trace = $fopen(trace_name, "w");
        if (trace == 0) begin
            $display("GLS rag_node FAIL: cannot write %s", trace_name);
            $finish;
        end

        // Reset, with the core clock arrival measured while the root gate is open. The first edge waits
        // until the logic has settled from the reset, so that no check fires on the start-up values.
        #5;
        rst_core_n = 1'b0;
        #(10 * CORE_PERIOD);
`ifndef GLS_RTL
        measure_arrival(clk_core, CORE_PERIOD, core_arrival);
`endif
        core_reset();
        rag_sram_monitor_pkg::power_up = 1'b0;

`ifndef GLS_RTL
        core_running = 1'b0;
        // Shift through every chain, then one capture pulse, with the core clock stopped
        if ($value$plusargs("scan_in_offset_ns=%f", scan_in_offset)) begin
            $display("scan_in moves %.3f ns from the mean clock arrival", scan_in_offset);
        end
        #(SHIFT_PERIOD);
        scan_mode = 1'b1;
        scan_en = 1'b1;
        #(SHIFT_PERIOD);
        measure_arrival(shift_clk, SHIFT_PERIOD, shift_arrival);
        $display("mean clock arrival %.3f ns core, %.3f ns shift", core_arrival, shift_arrival);
        foreach (input_reference[chain]) input_reference[chain] = shift_arrival;
        read_references(input_reference);
        scan_shift();
        scan_capture();
        scan_en = 1'b0;
        #(SHIFT_PERIOD);
        // The BIST_EN flop holds a shifted bit until the reset's first clock edge, as at power-up
        rag_sram_monitor_pkg::power_up = 1'b1;
        scan_mode = 1'b0;
        #(SHIFT_PERIOD);

        // Functional mode again, from a fresh reset
        rst_core_n = 1'b0;
        #(CORE_PERIOD);
        core_reset();
        rag_sram_monitor_pkg::power_up = 1'b0;
`endif

        functional_run();
        $display("functional run: %0d cycles, %0d commits, %0d samples", FUNCTIONAL_CYCLES, commits, samples);
        mbist_run();
        sram_report();
        $fclose(trace);
        if (mbist_failures == 0) begin
            $display("GLS rag_node MBIST PASS: %0d test accesses a bank, mbist_done after %0d cycles, fault found at row %0d of bank %0d",
                     MBIST_ACCESSES, mbist_rise[0], FAULT_ROW, FAULT_BANK);
        end else begin
            $display("GLS rag_node MBIST FAIL: %0d problems", mbist_failures);
        end
`ifndef GLS_RTL
        if (shift_failures == 0) begin
            $display("GLS rag_node SHIFT PASS: %0d chains of %0d flops at most, %0d shifts", CHAIN_COUNT, LONGEST, SHIFTS);
        end else begin
            $display("GLS rag_node SHIFT FAIL: %0d of %0d chains wrong", shift_failures, CHAIN_COUNT);
        end
`endif
        $display("GLS rag_node DONE");
        $finish;
    end

endmodule
