// Samples of rag_node alone around relocks that keep the learned rate
`timescale 1ns/1ps

module relock_fetch_node #(
    parameter int FARROW_ORDER = 3
);

    localparam real CORE_PERIOD = 8.5106;
    localparam int MAX_FRAMES = 400;
    localparam int FRAME_WORDS = 51;

    // Generated inputs
    logic [31:0] frame_words [MAX_FRAMES * FRAME_WORDS];
    logic [31:0] params [8];

    int      frames;
    longint  hub_start;
    longint  hub_step;
    longint  read_delay;
    int      first_time;

    initial begin
        $readmemh("frames.hex", frame_words);
        $readmemh("params.hex", params);
        frames = params[0];
        hub_start = params[1];
        hub_step = params[2];
        read_delay = params[3];
        first_time = params[4];
        if (frames < 2 || frames > MAX_FRAMES || $isunknown(frame_words[frames * FRAME_WORDS - 1])
            || $isunknown(params[7])) begin
            $display("HARNESS bad inputs: %0d frames", frames);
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

    // Link: frame n starts once hub time reaches its timestamp
    initial begin
        wait (frames != 0);
        for (int n = 0; n < frames; n++) begin
            while (hub_time < longint'(frame_words[n * FRAME_WORDS + 1])) begin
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

    // Releases, one a cycle at most: rd_time t is due once hub time reaches
    // t + read_delay, so the reader stays read_delay periods behind the link.
    int next_time;
    int last_time;
    bit done = 1'b0;

    initial begin
        wait (frames != 0);
        last_time = frame_words[(frames - 1) * FRAME_WORDS + 1] / 256 - 8;
        repeat (10) @(posedge clk_core);
        #1 rst_core_n = 1'b1;

        next_time = first_time;
        while (hub_time < 256 * (longint'(next_time) + read_delay)) begin
            @(posedge clk_core);
        end
        #1;
        rd_time = 24'(next_time);
        rd_sync = 1'b1;
        @(posedge clk_core);
        #1 rd_sync = 1'b0;

        while (next_time <= last_time) begin
            bit due;
            due = hub_time >= 256 * (longint'(next_time) + read_delay);
            rd_en = due;
            rd_time = 24'(next_time);
            @(posedge clk_core);
            #1;
            if (due) begin
                next_time++;
            end
            rd_time = 24'(next_time);
        end
        rd_en = 1'b0;
        repeat (40) @(posedge clk_core);
        done = 1'b1;
    end

    // Monitor, mid-cycle. No port shows the read position or the rate, so
    // the loop's position, rate and step offset are probed in each release's
    // rd_en cycle and printed with the sample that comes back 14 cycles later.
    string release_lines [$];
    int commits = 0;
    int bad_frames = 0;
    int releases = 0;
    int samples = 0;
    bit was_locked = 1'b0;

    always @(negedge clk_core) begin
        if (rst_core_n) begin
            if (st_commit === 1'b1) begin
                commits++;
            end
            if (st_bad === 1'b1 || st_discard === 1'b1) begin
                bad_frames++;
            end
            if (st_locked !== was_locked) begin
                $display("LOCKED %0d %b", cycle, st_locked);
            end
            was_locked = st_locked === 1'b1;
            if (rd_en) begin
                releases++;
                release_lines.push_back($sformatf("%0d %0d %h %h %0d %0d %b", next_time, cycle,
                                                  dut.u_loop.position, st_ts, $signed(dut.u_loop.rate),
                                                  $signed(dut.u_loop.step_offset), st_locked));
            end
            if (smp_valid === 1'b1) begin
                samples++;
                if (release_lines.size() == 0) begin
                    $display("HARNESS sample without a release at cycle %0d", cycle);
                end else begin
                    $display("SAMPLE %s %h %h", release_lines.pop_front(), smp_i, smp_q);
                end
            end
        end
    end

    initial begin
        wait (done);
        $display("HARNESS frames %0d commits %0d bad %0d releases %0d samples %0d pending %0d",
                 frames, commits, bad_frames, releases, samples, release_lines.size());
        if (commits == frames && bad_frames == 0 && samples == releases) begin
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

module relock_fetch_order2;
    relock_fetch_node #(.FARROW_ORDER(2)) bench ();
endmodule

module relock_fetch_order3;
    relock_fetch_node #(.FARROW_ORDER(3)) bench ();
endmodule
