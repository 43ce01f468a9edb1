// Overflow discards of rag_node alone, with rd_sync relocks placed around block starts
`timescale 1ns/1ps

module overflow_relock_node #(
    parameter int FARROW_ORDER = 3
);

    localparam real CORE_PERIOD = 8.5106;
    localparam int MAX_FRAMES = 1200;
    localparam int MAX_SYNCS = 800;
    localparam int FRAME_WORDS = 51;

    // Buffer frame state while a frame's blocks are written
    localparam logic [2:0] FRAME_WRITE = 3'd2;

    // Generated inputs
    logic [31:0] frame_words [MAX_FRAMES * FRAME_WORDS];
    logic [31:0] params [9];
    logic [31:0] sync_plan [MAX_SYNCS];

    int      frames;
    longint  hub_start;
    longint  hub_step;
    longint  read_delay;
    int      first_time;
    int      syncs;

    initial begin
        $readmemh("frames.hex", frame_words);
        $readmemh("params.hex", params);
        $readmemh("syncs.hex", sync_plan);
        frames = params[0];
        hub_start = params[1];
        hub_step = params[2];
        read_delay = params[3];
        first_time = params[4];
        syncs = params[8];
        if (frames < 2 || frames > MAX_FRAMES || $isunknown(frame_words[frames * FRAME_WORDS - 1])
            || $isunknown(params[8]) || syncs < 1 || syncs > MAX_SYNCS || $isunknown(sync_plan[syncs - 1])) begin
            $display("HARNESS bad inputs: %0d frames, %0d syncs", frames, syncs);
            $finish;
        end
    end

    // Clock, reset and hub time (1/256 periods)
    logic   clk_core = 1'b0;
    logic   rst_core_n = 1'b0;
    int     cycle = 0;
    longint hub_time;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    assign hub_time = hub_start + hub_step * cycle;

    // Word 0 of frame n is driven in the first cycle whose hub time reaches its timestamp
    function automatic int start_cycle(int n);
        longint stamp;
        stamp = longint'(frame_words[n * FRAME_WORDS + 1]);
        return int'((stamp - hub_start + hub_step - 1) / hub_step);
    endfunction

    // Planned pulse i: {frame, word, signed offset in cycles}
    function automatic int sync_cycle(int i);
        return start_cycle(int'(sync_plan[i][31:16])) + int'(sync_plan[i][15:8]) + int'($signed(sync_plan[i][7:0]));
    endfunction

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
        .cfg_phase_shift (params[5][2:0]),
        .cfg_rate_shift  (params[6][2:0]),
        .cfg_gain        (params[7][15:0]),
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

    // Link, 51 words a frame without a gap. Inputs change 1 ns after the edge,
    // when cycle already holds the number of the cycle they are driven in.
    bit link_done = 1'b0;

    initial begin
        wait (frames != 0);
        @(posedge clk_core);
        #1;
        for (int n = 0; n < frames; n++) begin
            if (cycle > start_cycle(n)) begin
                $display("HARNESS frame %0d late at cycle %0d", n, cycle);
            end
            while (cycle < start_cycle(n)) begin
                @(posedge clk_core);
                #1;
            end
            $display("LINK %0d %0d", n, cycle);
            for (int w = 0; w < FRAME_WORDS; w++) begin
                node_data = frame_words[n * FRAME_WORDS + w];
                node_valid = 1'b1;
                node_sof = w == 0;
                @(posedge clk_core);
                #1;
            end
            node_valid = 1'b0;
            node_sof = 1'b0;
        end
        link_done = 1'b1;
    end

    // Releases, one a cycle at most: rd_time t is due once hub time reaches
    // t + read_delay. The first release follows the locking rd_sync, and the
    // planned pulses come on top of the releases.
    int next_time;
    int sync_index = 0;
    bit done = 1'b0;

    initial begin
        wait (frames != 0);
        repeat (10) @(posedge clk_core);
        #1 rst_core_n = 1'b1;

        next_time = first_time;
        while (hub_time < 256 * (longint'(next_time) + read_delay)) begin
            @(posedge clk_core);
            #1;
        end
        rd_time = 24'(next_time);
        rd_sync = 1'b1;
        @(posedge clk_core);
        #1 rd_sync = 1'b0;

        while (!link_done) begin
            bit due;
            due = hub_time >= 256 * (longint'(next_time) + read_delay);
            rd_en = due;
            rd_time = 24'(next_time);
            rd_sync = 1'b0;
            if (sync_index < syncs) begin
                if (cycle > sync_cycle(sync_index)) begin
                    $display("HARNESS sync %0d missed at cycle %0d", sync_index, cycle);
                    sync_index++;
                end else if (cycle == sync_cycle(sync_index)) begin
                    rd_sync = 1'b1;
                    sync_index++;
                end
            end
            @(posedge clk_core);
            #1;
            if (due) begin
                next_time++;
            end
            rd_time = 24'(next_time);
        end
        rd_en = 1'b0;
        rd_sync = 1'b0;
        repeat (40) @(posedge clk_core);
        done = 1'b1;
    end

    // Monitor, mid-cycle. The ports give the status pulses, the lock and the
    // pulses sent. The buffer is probed at every first payload word of a block
    // and at the later words of a block whose first word it took while the
    // loop was unlocked, for the coverage count.
    int  commits = 0;
    int  bad_frames = 0;
    int  discards = 0;
    int  sent_syncs = 0;
    int  cases = 0;
    bit  was_locked = 1'b0;
    bit  open_block = 1'b0;
    bit  counted = 1'b0;
    int  open_index;

    always @(negedge clk_core) begin
        if (rst_core_n) begin
            if (rd_sync === 1'b1) begin
                sent_syncs++;
                $display("SYNC %0d", cycle);
            end
            if (st_locked !== was_locked) begin
                $display("LOCKED %0d %b", cycle, st_locked);
            end
            was_locked = st_locked === 1'b1;
            if (st_commit !== 1'b0) begin
                commits++;
                $display("STATUS %0d commit %b", cycle, st_commit);
            end
            if (st_bad !== 1'b0) begin
                bad_frames++;
                $display("STATUS %0d bad %b", cycle, st_bad);
            end
            if (st_discard !== 1'b0) begin
                discards++;
                $display("STATUS %0d discard %b", cycle, st_discard);
            end

            if (dut.u_buffer.word_valid === 1'b1 && dut.u_buffer.word_index >= 6'd2
                && dut.u_buffer.word_index <= 6'd49) begin
                int index;
                index = dut.u_buffer.word_index;
                if ((index - 2) % 6 == 0) begin
                    $display("BLOCK %0d %0d %0d %b %0d", cycle, index, dut.u_buffer.frame_state,
                             dut.u_buffer.locked, dut.u_buffer.overflow_margin);
                    open_block = dut.u_buffer.frame_state == FRAME_WRITE && dut.u_buffer.locked === 1'b0;
                    open_index = index;
                    counted = 1'b0;
                end else if (open_block && !counted && index < open_index + 6 && dut.u_buffer.locked === 1'b1
                             && dut.u_buffer.overflow_margin >= 0) begin
                    cases++;
                    counted = 1'b1;
                    $display("CASE %0d %0d %0d %0d", cycle, open_index, index, dut.u_buffer.overflow_margin);
                end
            end else if (dut.u_buffer.word_valid === 1'b1) begin
                open_block = 1'b0;
            end
        end
    end

    initial begin
        wait (done);
        $display("HARNESS frames %0d syncs %0d of %0d commits %0d bad %0d discards %0d cases %0d",
                 frames, sent_syncs, syncs + 1, commits, bad_frames, discards, cases);
        if (sync_index == syncs && sent_syncs == syncs + 1) begin
            $display("HARNESS END");
        end else begin
            $display("HARNESS INCOMPLETE");
        end
        $finish;
    end

    // Bound on the run
    initial begin
        wait (frames != 0);
        #(CORE_PERIOD * (100 * frames + 5000));
        $display("HARNESS TIMEOUT at cycle %0d", cycle);
        $finish;
    end

endmodule

module overflow_relock_order2;
    overflow_relock_node #(.FARROW_ORDER(2)) bench ();
endmodule

module overflow_relock_order3;
    overflow_relock_node #(.FARROW_ORDER(3)) bench ();
endmodule
