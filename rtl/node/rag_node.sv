// The node partition deframes one link into its elastic buffer and answers
// every release of the top with an interpolated, scaled sample 14 cycles
// later. Its clock tree hangs below a root gate that stays open while the
// stream is enabled, any work is left in flight or a memory self-test is
// pending or running, and below the shift clock mux. Every input except rd_en
// is registered first, every output is a flop.
module rag_node #(
    parameter int FARROW_ORDER = 2
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        shift_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic [31:0] node_data,
    input  logic        node_valid,
    input  logic        node_sof,

    input  logic        cfg_enable,
    input  logic [2:0]  cfg_phase_shift,
    input  logic [2:0]  cfg_rate_shift,
    input  logic [15:0] cfg_gain,

    input  logic [23:0] rd_time,
    input  logic        rd_en,
    input  logic        rd_sync,
    output logic        hold,

    output logic        smp_valid,
    output logic [15:0] smp_i,
    output logic [15:0] smp_q,

    output logic        st_commit,
    output logic [31:0] st_ts,
    output logic        st_bad,
    output logic        st_discard,
    output logic        st_locked,

    input  logic        mbist_start,
    output logic        mbist_done,
    output logic [1:0]  mbist_fail,
    output logic [8:0]  mbist_fail_row,
    output logic        mbist_fail_bank
);

    // Chains are stitched in the flow
    assign scan_out = 4'b0000;

    // Reset, enable and self-test request on the free clock
    logic reset_n;
    logic enable_requested;
    logic test_requested;
    logic test_active;
    logic test_finish;

    rag_reset_sync u_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n_out (reset_n)
    );

    // An enable waits while a self-test is pending or running, and a start
    // that comes while one runs is ignored.
    always_ff @(posedge clk_core or negedge reset_n) begin
        if (!reset_n) begin
            enable_requested <= 1'b0;
            test_requested <= 1'b0;
            test_active <= 1'b0;
        end else begin
            enable_requested <= cfg_enable & ~test_active;
            test_requested <= mbist_start;
            if (test_active) begin
                test_active <= ~test_finish;
            end else begin
                test_active <= test_requested;
            end
        end
    end

    // Clock root
    logic gate_enable;
    logic gated_clock;
    logic clock;
    logic enabled;
    logic busy;

    // The gate also opens while the partition is held in reset, so that every
    // register behind it takes its reset at a clock edge in a simulation whose
    // synchronized reset starts low and so has no falling edge. In scan mode
    // the reset comes straight from its pin and the gate feeds only the
    // deselected input of the shift clock mux, so the term is cut there.
    assign gate_enable = enable_requested | enabled | busy | test_active | (~reset_n & ~scan_mode);

    rag_clock_gate u_root_gate (
        .clk    (clk_core),
        .enable (gate_enable),
        .gclk   (gated_clock)
    );

    rag_clock_mux u_shift_mux (
        .func_clk  (gated_clock),
        .shift_clk (shift_clk),
        .scan_mode (scan_mode),
        .clk_out   (clock)
    );

    // Input registers
    logic [31:0] link_data;
    logic        link_valid;
    logic        link_sof;
    logic [2:0]  phase_shift;
    logic [2:0]  rate_shift;
    logic [15:0] gain;
    logic [15:0] release_time;
    logic        release_sync;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            enabled <= 1'b0;
            link_data <= '0;
            link_valid <= 1'b0;
            link_sof <= 1'b0;
            phase_shift <= '0;
            rate_shift <= '0;
            gain <= '0;
            release_time <= '0;
            release_sync <= 1'b0;
        end else begin
            enabled <= enable_requested;
            link_data <= node_data;
            link_valid <= node_valid;
            link_sof <= node_sof;
            phase_shift <= cfg_phase_shift;
            rate_shift <= cfg_rate_shift;
            gain <= cfg_gain;
            release_time <= rd_time[15:0];
            release_sync <= rd_sync;
        end
    end

    // Either edge of the enable restarts the stream
    logic restart;
    assign restart = enable_requested ^ enabled;

    // Write path
    logic        frame_valid;
    logic [5:0]  frame_index;
    logic [31:0] frame_data;
    logic        frame_cut;
    logic        frame_header_ok;
    logic        deframer_busy;

    node_deframer u_deframer (
        .clk        (clock),
        .rst_n      (reset_n),
        .enabled    (enabled),
        .restart    (restart),
        .link_data  (link_data),
        .link_valid (link_valid),
        .link_sof   (link_sof),
        .word_valid (frame_valid),
        .word_index (frame_index),
        .word_data  (frame_data),
        .word_cut   (frame_cut),
        .header_ok  (frame_header_ok),
        .busy       (deframer_busy)
    );

    logic        clear_valid;
    logic [5:0]  clear_index;
    logic [31:0] clear_data;
    logic        clear_cut;
    logic        clear_header_ok;
    logic        descrambler_busy;
    logic        crc_pass;

    node_descrambler u_descrambler (
        .clk           (clock),
        .rst_n         (reset_n),
        .in_valid      (frame_valid),
        .in_index      (frame_index),
        .in_data       (frame_data),
        .in_cut        (frame_cut),
        .in_header_ok  (frame_header_ok),
        .out_valid     (clear_valid),
        .out_index     (clear_index),
        .out_data      (clear_data),
        .out_cut       (clear_cut),
        .out_header_ok (clear_header_ok),
        .busy          (descrambler_busy)
    );

    node_crc u_crc (
        .clk      (clock),
        .rst_n    (reset_n),
        .in_valid (frame_valid),
        .in_index (frame_index),
        .in_data  (frame_data),
        .crc_pass (crc_pass)
    );

    logic        pair_valid;
    logic [5:0]  pair_index;
    logic [31:0] pair_data;
    logic        pair_cut;
    logic        pair_header_ok;
    logic        pair_crc_pass;
    logic        pair_block_start;
    logic [2:0]  pair_block;
    logic        pair_write0;
    logic        pair_write1;
    logic [4:0]  pair_row;
    logic        unpack_busy;

    node_unpack u_unpack (
        .clk             (clock),
        .rst_n           (reset_n),
        .in_valid        (clear_valid),
        .in_index        (clear_index),
        .in_data         (clear_data),
        .in_cut          (clear_cut),
        .in_header_ok    (clear_header_ok),
        .in_crc_pass     (crc_pass),
        .out_valid       (pair_valid),
        .out_index       (pair_index),
        .out_data        (pair_data),
        .out_cut         (pair_cut),
        .out_header_ok   (pair_header_ok),
        .out_crc_pass    (pair_crc_pass),
        .out_block_start (pair_block_start),
        .out_block       (pair_block),
        .out_write0      (pair_write0),
        .out_write1      (pair_write1),
        .out_row         (pair_row),
        .busy            (unpack_busy)
    );

    // Buffer
    logic         locked;
    logic [15:0]  next_pair;
    logic [8:0]   read_row0;
    logic [8:0]   read_row1;
    logic [7:0]   read_block0;
    logic [7:0]   read_block1;
    logic         read_mark0;
    logic         read_mark1;
    logic         entry_check;
    logic [9:0]   entry_frame;
    logic [4:0]   stale_slot;
    logic         bank_write0;
    logic         bank_write1;
    logic [8:0]   bank_row;
    logic [31:0]  bank_data;
    logic         has_reference;
    logic [9:0]   last_frame;
    logic [9:0]   resolved_frame;
    logic [4:0]   last_slot;
    logic [20:0]  record_valid;
    logic [209:0] record_frames;
    logic [671:0] record_timestamps;
    logic         new_time_base;
    logic         buffer_busy;

    node_buffer u_buffer (
        .clk               (clock),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .restart           (restart),
        .word_valid        (pair_valid),
        .word_index        (pair_index),
        .word_data         (pair_data),
        .word_cut          (pair_cut),
        .word_header_ok    (pair_header_ok),
        .word_crc_pass     (pair_crc_pass),
        .word_block_start  (pair_block_start),
        .word_block        (pair_block),
        .word_write0       (pair_write0),
        .word_write1       (pair_write1),
        .word_row          (pair_row),
        .locked            (locked),
        .next_pair         (next_pair),
        .read_block0       (read_block0),
        .read_block1       (read_block1),
        .read_mark0        (read_mark0),
        .read_mark1        (read_mark1),
        .entry_check       (entry_check),
        .entry_frame       (entry_frame),
        .stale_slot        (stale_slot),
        .bank_write0       (bank_write0),
        .bank_write1       (bank_write1),
        .bank_row          (bank_row),
        .bank_data         (bank_data),
        .has_reference     (has_reference),
        .last_frame        (last_frame),
        .last_slot         (last_slot),
        .last_timestamp    (st_ts),
        .record_valid      (record_valid),
        .record_frames     (record_frames),
        .record_timestamps (record_timestamps),
        .new_time_base     (new_time_base),
        .resolved          (resolved_frame),
        .hold              (hold),
        .status_commit     (st_commit),
        .status_bad        (st_bad),
        .status_discard    (st_discard),
        .busy              (buffer_busy)
    );

    // Self-test access to the banks
    logic        test_start;
    logic        bist_enable;
    logic        bist_write;
    logic        bist_read;
    logic [8:0]  bist_addr;
    logic [31:0] bist_data;

    // Banks: even payload words in bank 0, odd in bank 1
    logic [31:0] bank0_word;
    logic [31:0] bank1_word;
    logic        bank_take0;
    logic        bank_take1;
    logic        bank_read0;
    logic        bank_read1;

    // A bank is read only in a release that takes a word from it. The take
    // comes from the loop in the cycle of rd_en itself, because a registered
    // one would lag by a release and leave the kept word unread.
    assign bank_read0 = rd_en & bank_take0;
    assign bank_read1 = rd_en & bank_take1;

    rag_sram_2p u_bank0 (
        .clk       (clock),
        .scan_mode (scan_mode),
        .wr_en     (bank_write0),
        .wr_addr   (bank_row),
        .wr_data   (bank_data),
        .rd_en     (bank_read0),
        .rd_addr   (read_row0),
        .rd_data   (bank0_word),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data)
    );

    rag_sram_2p u_bank1 (
        .clk       (clock),
        .scan_mode (scan_mode),
        .wr_en     (bank_write1),
        .wr_addr   (bank_row),
        .wr_data   (bank_data),
        .rd_en     (bank_read1),
        .rd_addr   (read_row1),
        .rd_data   (bank1_word),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data)
    );

    // Self-test of both banks
    // It begins once the stream is disabled and every pipeline has drained,
    // so no functional access is near the change of BIST_EN.
    assign test_start = test_active & ~enable_requested & ~enabled & ~busy;

    rag_mbist #(
        .BANKS (2)
    ) u_mbist (
        .clk         (clock),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .active      (test_active),
        .start       (test_start),
        .finish      (test_finish),
        .done        (mbist_done),
        .fail        (mbist_fail),
        .fail_row    (mbist_fail_row),
        .fail_bank   (mbist_fail_bank),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .read_data   ({bank1_word, bank0_word})
    );

    // Read path
    logic        release_valid;
    logic        release_void;
    logic [9:0]  release_mu;
    logic [1:0]  release_offset;
    logic [1:0]  release_take;
    logic        release_first;
    logic        release_word_ok0;
    logic        release_word_ok1;
    logic        loop_busy;

    node_loop u_loop (
        .clk               (clock),
        .rst_n             (reset_n),
        .enabled           (enabled),
        .restart           (restart),
        .new_time_base     (new_time_base),
        .rd_en             (rd_en),
        .rd_time           (release_time),
        .rd_sync           (release_sync),
        .phase_shift       (phase_shift),
        .rate_shift        (rate_shift),
        .has_reference     (has_reference),
        .resolved_frame    (resolved_frame),
        .last_frame        (last_frame),
        .last_slot         (last_slot),
        .last_timestamp    (st_ts[23:0]),
        .record_valid      (record_valid),
        .record_frames     (record_frames),
        .record_timestamps (record_timestamps),
        .read_mark0        (read_mark0),
        .read_mark1        (read_mark1),
        .read_row0         (read_row0),
        .read_row1         (read_row1),
        .read_block0       (read_block0),
        .read_block1       (read_block1),
        .bank_take0        (bank_take0),
        .bank_take1        (bank_take1),
        .entry_check       (entry_check),
        .entry_frame       (entry_frame),
        .stale_slot        (stale_slot),
        .release_valid     (release_valid),
        .release_void      (release_void),
        .release_mu        (release_mu),
        .release_offset    (release_offset),
        .release_take      (release_take),
        .release_first     (release_first),
        .release_word_ok0  (release_word_ok0),
        .release_word_ok1  (release_word_ok1),
        .locked            (locked),
        .next_pair         (next_pair),
        .busy              (loop_busy)
    );

    assign st_locked = locked;

    logic               interpolated_valid;
    logic signed [17:0] interpolated_i;
    logic signed [17:0] interpolated_q;
    logic               farrow_busy;

    node_farrow #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_farrow (
        .clk              (clock),
        .rst_n            (reset_n),
        .release_valid    (release_valid),
        .release_void     (release_void),
        .release_mu       (release_mu),
        .release_offset   (release_offset),
        .release_take     (release_take),
        .release_first    (release_first),
        .release_word_ok0 (release_word_ok0),
        .release_word_ok1 (release_word_ok1),
        .bank0_word       (bank0_word),
        .bank1_word       (bank1_word),
        .sample_valid     (interpolated_valid),
        .sample_i         (interpolated_i),
        .sample_q         (interpolated_q),
        .busy             (farrow_busy)
    );

    logic               scaled_valid;
    logic signed [15:0] scaled_i;
    logic signed [15:0] scaled_q;
    logic               gain_busy;

    node_gain u_gain (
        .clk       (clock),
        .rst_n     (reset_n),
        .in_valid  (interpolated_valid),
        .in_i      (interpolated_i),
        .in_q      (interpolated_q),
        .gain      (gain),
        .out_valid (scaled_valid),
        .out_i     (scaled_i),
        .out_q     (scaled_q),
        .busy      (gain_busy)
    );

    // Output register
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            smp_valid <= 1'b0;
            smp_i <= '0;
            smp_q <= '0;
        end else begin
            smp_valid <= scaled_valid;
            if (scaled_valid) begin
                smp_i <= scaled_i;
                smp_q <= scaled_q;
            end
        end
    end

    // The gate stays open until every pipeline and status pulse has drained
    assign busy = deframer_busy | descrambler_busy | unpack_busy | buffer_busy
                | loop_busy | farrow_busy | gain_busy | smp_valid;

    // Checks
    // The loop registers a release's take at the edge that reads the banks, so
    // the words that the interpolator keeps from a release were read one cycle
    // before its take shows here.
    taken_words_read: assert property (@(posedge clock) disable iff (!reset_n)
        (release_valid && release_take != 2'd0)
        |-> ((release_take == 2'd1 && release_first) || $past(bank_read0))
            && ((release_take == 2'd1 && !release_first) || $past(bank_read1)));

    // The top holds rd_en low while a self-test is pending or running
    no_release_in_test: assert property (@(posedge clk_core) disable iff (!reset_n)
        test_active |-> !rd_en);

endmodule
