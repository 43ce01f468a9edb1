// Releases of rag_node alone that reach the frame still arriving
`timescale 1ns/1ps

module stale_pair_node #(
    parameter int FARROW_ORDER = 2
);

    localparam real CORE_PERIOD = 8.5106;
    localparam int MAX_FRAMES = 128;
    localparam int FRAME_WORDS = 51;

    // Generated inputs
    logic [31:0] frame_words [MAX_FRAMES * FRAME_WORDS];
    logic [31:0] schedule [MAX_FRAMES * 3];
    logic [31:0] params [4];

    int frames;
    int first_time;
    int pair_offset;
    int start_cycle [MAX_FRAMES];
    int stop_pair [MAX_FRAMES];
    int stop_cycle [MAX_FRAMES];

    // Payload word holding the last bit of a pair of the frame
    function automatic int last_word(int pair);
        return (3 * pair + 2) / 4;
    endfunction

    initial begin
        $readmemh("frames.hex", frame_words);
        $readmemh("schedule.hex", schedule);
        $readmemh("params.hex", params);
        frames = params[0];
        first_time = params[1];
        pair_offset = params[2];
        if (frames < 2 || frames > MAX_FRAMES || $isunknown(schedule[3 * frames - 1])) begin
            $display("HARNESS bad inputs: %0d frames", frames);
            $finish;
        end
        for (int n = 0; n < frames; n++) begin
            start_cycle[n] = schedule[3 * n];
            stop_pair[n] = schedule[3 * n + 1];
            stop_cycle[n] = start_cycle[n] + 2 + last_word(stop_pair[n]) + schedule[3 * n + 2];
        end
    end

    // Clock and reset
    logic clk_core = 1'b0;
    logic rst_core_n = 1'b0;
    int   cycle = 0;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // DUT
    logic [31:0] node_data = '0;
    logic        node_valid = 1'b0;
    logic        node_sof = 1'b0;
    logic [23:0] rd_time = '0;
    logic        rd_en = 1'b0;
    logic        rd_sync = 1'b0;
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

    rag_node #(
        .FARROW_ORDER (FARROW_ORDER)
    ) dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .shift_clk       (1'b0),
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (4'd0),
        .scan_out        (scan_out),
        .node_data       (node_data),
        .node_valid      (node_valid),
        .node_sof        (node_sof),
        .cfg_enable      (1'b1),
        .cfg_phase_shift (3'd2),
        .cfg_rate_shift  (3'd3),
        .cfg_gain        (params[3][15:0]),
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
        .mbist_start     (1'b0),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .mbist_fail_row  (mbist_fail_row),
        .mbist_fail_bank (mbist_fail_bank)
    );

    // Counts seen mid-cycle
    int commits = 0;
    int payload_writes = 0;
    int bad_frames = 0;
    int releases = 0;
    int samples = 0;

    // Link: frame n from its start cycle, 51 words without a gap
    initial begin
        wait (frames != 0);
        for (int n = 0; n < frames; n++) begin
            while (cycle < start_cycle[n]) begin
                @(posedge clk_core);
            end
            for (int w = 0; w < FRAME_WORDS; w++) begin
                #1;
                node_data = frame_words[n * FRAME_WORDS + w];
                node_valid = 1'b1;
                node_sof = w == 0;
                @(posedge clk_core);
            end
            #1;
            node_valid = 1'b0;
            node_sof = 1'b0;
        end
    end

    // Releases, as the arbiter issues them: one a cycle at most, rd_time one on
    // after each. Pair f+2 of the release of rd_time t is t - pair_offset. The
    // reader follows a line that reaches the stop pair of the first frame not
    // yet committed a few cycles after the link word holding that pair's last
    // bit, so the release there takes a word that is still on its way to the
    // bank. It then waits for st_commit, as when another joined stream does
    // not hold.
    int  next_time;
    int  last_pair;
    bit  releasing = 1'b0;
    bit  done = 1'b0;
    int  stop_frame = -1;

    initial begin
        wait (frames != 0);
        last_pair = 64 * frames - 1;
        repeat (10) @(posedge clk_core);
        #1 rst_core_n = 1'b1;

        // Start after the first commit
        while (commits == 0) begin
            @(posedge clk_core);
        end
        #1;
        next_time = first_time;
        rd_time = 24'(next_time);
        rd_sync = 1'b1;
        @(posedge clk_core);
        #1 rd_sync = 1'b0;

        while (next_time - pair_offset <= last_pair) begin
            int  pair;
            int  frame;
            int  limit;
            bit  allowed;

            pair = next_time - pair_offset;
            frame = commits;
            if (frame >= frames) begin
                allowed = 1'b1;
                limit = last_pair;
            end else begin
                limit = 64 * frame + stop_pair[frame];
                allowed = pair <= limit && cycle >= stop_cycle[frame] - (limit - pair);
            end
            rd_en = allowed;
            rd_time = 24'(next_time);
            stop_frame = (allowed && pair == limit && frame < frames) ? frame : -1;
            @(posedge clk_core);
            #1;
            if (allowed) begin
                next_time++;
            end
            rd_time = 24'(next_time);
        end
        rd_en = 1'b0;
        stop_frame = -1;
        repeat (40) @(posedge clk_core);
        done = 1'b1;
    end

    // Monitor, mid-cycle. The loop's position register is the read position of
    // a release in its rd_en cycle and no port shows it, so it is probed here.
    int          release_times [$];
    int          release_cycles [$];
    logic [31:0] release_positions [$];

    always @(negedge clk_core) begin
        if (rst_core_n) begin
            if (st_commit === 1'b1) begin
                commits++;
            end
            if (st_bad === 1'b1 || st_discard === 1'b1) begin
                bad_frames++;
            end
            if (rd_en) begin
                releases++;
                release_times.push_back(next_time);
                release_cycles.push_back(cycle);
                release_positions.push_back(dut.u_loop.position);
                if (stop_frame >= 0) begin
                    int word;
                    word = 48 * stop_frame + last_word(stop_pair[stop_frame]);
                    $display("STOP %0d pair %0d cycle %0d word %0d written %0d %s", stop_frame,
                             stop_pair[stop_frame], cycle, word, payload_writes,
                             payload_writes > word ? "written"
                             : (payload_writes == word && (dut.bank_write0 || dut.bank_write1)) ? "same_edge"
                             : "unwritten");
                end
            end
            if (dut.bank_write0 === 1'b1 || dut.bank_write1 === 1'b1) begin
                payload_writes++;
            end
            if (smp_valid === 1'b1) begin
                samples++;
                if (release_times.size() == 0) begin
                    $display("HARNESS sample without a release at cycle %0d", cycle);
                end else begin
                    $display("SAMPLE %0d %0d %h %h %h", release_times.pop_front(), release_cycles.pop_front(),
                             release_positions.pop_front(), smp_i, smp_q);
                end
            end
        end
    end

    initial begin
        wait (done);
        $display("HARNESS frames %0d commits %0d bad %0d releases %0d samples %0d pending %0d",
                 frames, commits, bad_frames, releases, samples, release_times.size());
        if (commits == frames && bad_frames == 0 && samples == releases) begin
            $display("HARNESS END");
        end else begin
            $display("HARNESS INCOMPLETE");
        end
        $finish;
    end

    // Bound on the run
    initial begin
        #(CORE_PERIOD * 200000);
        $display("HARNESS TIMEOUT at cycle %0d", cycle);
        $finish;
    end

endmodule

module stale_pair_order2;
    stale_pair_node #(.FARROW_ORDER(2)) bench ();
endmodule

module stale_pair_order3;
    stale_pair_node #(.FARROW_ORDER(3)) bench ();
endmodule
