// Reset check of rag_node alone from an unknown start state
`timescale 1ns/1ps

module xcheck_node;

    localparam real CORE_PERIOD = 8.5106;
    localparam int RESET_CYCLES = 20;
    localparam int IDLE_CYCLES = 400;

    // Clock and reset
    logic clk_core = 1'b0;
    logic rst_core_n = 1'b1;
    logic clock_on = 1'b0;

    initial begin
        real edge_time;
        wait (clock_on);
        edge_time = $realtime;
        forever begin
            edge_time += CORE_PERIOD / 2.0;
            #(edge_time - $realtime);
            clk_core = ~clk_core;
        end
    end

    // DUT
    // Inputs hold what the top drives after its own reset: stream disabled,
    // no release, and the reset values of the registers.
    logic        hold;
    logic        smp_valid;
    logic [15:0] smp_i;
    logic [15:0] smp_q;
    logic        st_commit;
    logic [31:0] st_ts;
    logic        st_bad;
    logic        st_discard;
    logic        st_locked;
    logic [3:0]  scan_out;
    logic        mbist_done;
    logic [1:0]  mbist_fail;
    logic [8:0]  mbist_fail_row;
    logic        mbist_fail_bank;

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
        .hold            (hold),
        .smp_valid       (smp_valid),
        .smp_i           (smp_i),
        .smp_q           (smp_q),
        .st_commit       (st_commit),
        .st_ts           (st_ts),
        .st_bad          (st_bad),
        .st_discard      (st_discard),
        .st_locked       (st_locked),
        .mbist_start     (1'b0),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .mbist_fail_row  (mbist_fail_row),
        .mbist_fail_bank (mbist_fail_bank)
    );

    // Probes
    localparam int HOLD = 0;
    localparam int SMP_VALID = 1;
    localparam int ST_COMMIT = 2;
    localparam int ST_BAD = 3;
    localparam int ST_DISCARD = 4;
    localparam int ST_LOCKED = 5;
    localparam int SCAN_OUT = 6;
    localparam int SMP_I = 7;
    localparam int SMP_Q = 8;
    localparam int ST_TS = 9;
    localparam int MBIST_DONE = 10;
    localparam int MBIST_FAIL = 11;
    localparam int MBIST_ROW = 12;
    localparam int PROBES = 13;

    string   probe_name [PROBES] = '{"hold", "smp_valid", "st_commit", "st_bad", "st_discard", "st_locked",
                                     "scan_out", "smp_i", "smp_q", "st_ts", "mbist_done", "mbist_fail",
                                     "mbist_fail_row"};
    string   probe_group [PROBES] = '{"control", "control", "control", "control", "control", "control",
                                      "test", "data", "data", "data", "control", "control", "data"};
    string   probe_rule [PROBES] = '{"always", "always", "always", "always", "always", "always",
                                     "always", "while smp_valid is high", "while smp_valid is high",
                                     "after a st_commit", "always", "always", "always"};
    int      samples [PROBES];
    int      unknown [PROBES];
    realtime first_unknown [PROBES];
    logic    watching = 1'b0;
    logic    committed = 1'b0;

    function automatic void sample(int probe, logic known);
        samples[probe]++;
        if (!known) begin
            if (unknown[probe] == 0) begin
                first_unknown[probe] = $realtime;
            end
            unknown[probe]++;
        end
    endfunction

    function automatic string pad(string text, int width);
        string padded = text;
        while (padded.len() < width) begin
            padded = {padded, " "};
        end
        return padded;
    endfunction

    always @(posedge clk_core) begin
        if (st_commit === 1'b1) begin
            committed <= 1'b1;
        end
    end

    // Outputs are sampled mid-cycle, away from the edges that change them
    always @(negedge clk_core) begin
        if (watching) begin
            sample(HOLD, !$isunknown(hold));
            sample(SMP_VALID, !$isunknown(smp_valid));
            sample(ST_COMMIT, !$isunknown(st_commit));
            sample(ST_BAD, !$isunknown(st_bad));
            sample(ST_DISCARD, !$isunknown(st_discard));
            sample(ST_LOCKED, !$isunknown(st_locked));
            sample(SCAN_OUT, !$isunknown(scan_out));
            sample(MBIST_DONE, !$isunknown(mbist_done));
            sample(MBIST_FAIL, !$isunknown(mbist_fail));
            sample(MBIST_ROW, !$isunknown({mbist_fail_bank, mbist_fail_row}));
            if (smp_valid === 1'b1) begin
                sample(SMP_I, !$isunknown(smp_i));
                sample(SMP_Q, !$isunknown(smp_q));
            end
            if (committed) begin
                sample(ST_TS, !$isunknown(st_ts));
            end
        end
    end

    // Sequence
    bit failed;

    initial begin
        #2;
        $display("start state: hold=%b smp_valid=%b st_locked=%b", hold, smp_valid, st_locked);
        failed = !($isunknown(hold) && $isunknown(smp_valid));

        #3;
        rst_core_n = 1'b0;
        #1;
        watching = 1'b1;
        clock_on = 1'b1;

        repeat (RESET_CYCLES) @(posedge clk_core);
        #1.7 rst_core_n = 1'b1;
        $display("reset released at %0.3f ns", $realtime);

        repeat (IDLE_CYCLES) @(posedge clk_core);
        #1;
        watching = 1'b0;

        // Report
        if (failed) begin
            $display("start state was not unknown, so the run proves nothing");
        end
        $display("%s%s%s%s%s%s", pad("group", 9), pad("output", 15), pad("checked", 25), pad("samples", 9),
                 pad("unknown", 9), "first unknown");
        for (int p = 0; p < PROBES; p++) begin
            $display("%s%s%s%s%s%s", pad(probe_group[p], 9), pad(probe_name[p], 15), pad(probe_rule[p], 25),
                     pad($sformatf("%0d", samples[p]), 9), pad($sformatf("%0d", unknown[p]), 9),
                     unknown[p] == 0 ? "-" : $sformatf("%0.3f ns", first_unknown[p]));
            if (unknown[p] != 0 || (probe_rule[p] == "always" && samples[p] == 0)) begin
                failed = 1'b1;
            end
        end
        $display("at the end: smp_i %h, smp_q %h, st_ts %h", smp_i, smp_q, st_ts);

        if (failed) begin
            $display("XCHECK rag_node FAIL");
            $error("unknown outputs after reset");
        end else begin
            $display("XCHECK rag_node PASS");
        end
        $finish;
    end

endmodule
