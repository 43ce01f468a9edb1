// The buffer decides the fate of every link frame and drives the bank writes.
// A frame gets its number and its slot (a counter modulo 21) from its
// timestamp, and its blocks are written after an overflow check against the
// read window. A passing CRC word commits it (block marks set, slot record
// written, new reference), and every accepted frame that ends moves the
// resolved frame number that hold uses.
module node_buffer (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          restart,

    input  logic          word_valid,
    input  logic [5:0]    word_index,
    input  logic [31:0]   word_data,
    input  logic          word_cut,
    input  logic          word_header_ok,
    input  logic          word_crc_pass,
    input  logic          word_block_start,
    input  logic [2:0]    word_block,
    input  logic          word_write0,
    input  logic          word_write1,
    input  logic [4:0]    word_row,

    input  logic          locked,
    input  logic [15:0]   next_pair,
    input  logic [7:0]    read_block0,
    input  logic [7:0]    read_block1,
    output logic          read_mark0,
    output logic          read_mark1,
    input  logic          entry_check,
    input  logic [9:0]    entry_frame,
    input  logic [4:0]    stale_slot,

    output logic          bank_write0,
    output logic          bank_write1,
    output logic [8:0]    bank_row,
    output logic [31:0]   bank_data,

    output logic          has_reference,
    output logic [9:0]    last_frame,
    output logic [4:0]    last_slot,
    output logic [31:0]   last_timestamp,
    output logic [20:0]   record_valid,
    output logic [209:0]  record_frames,
    output logic [671:0]  record_timestamps,
    output logic          new_time_base,

    output logic [9:0]    resolved,
    output logic          hold,
    output logic          status_commit,
    output logic          status_bad,
    output logic          status_discard,
    output logic          busy
);

    typedef enum logic [2:0] {
        FRAME_IDLE,
        FRAME_HEAD,
        FRAME_WRITE,
        FRAME_TRACK,    // timestamp refused, CRC still checked for the time base rule
        FRAME_DROP
    } frame_state_t;

    frame_state_t frame_state;
    logic [9:0]   frame_number;
    logic [4:0]   frame_slot;
    logic [31:0]  frame_timestamp;
    logic [167:0] block_marks;
    logic         base_candidate;
    logic [31:0]  base_timestamp;
    logic [9:0]   resolved_frame;

    // Word kinds
    logic header_word;
    logic time_word;
    logic payload_word;
    logic crc_word;

    assign header_word = word_valid & (word_index == 6'd0);
    assign time_word = word_valid & (word_index == 6'd1) & (frame_state == FRAME_HEAD);
    assign payload_word = word_valid & (word_index >= 6'd2) & (word_index <= 6'd49);
    assign crc_word = word_valid & (word_index == 6'd50);

    // Timestamp check
    logic [31:0] distance;
    logic [17:0] multiple;
    logic [13:0] remainder;
    logic        time_ok;
    logic        accept;
    logic [9:0]  accepted_number;
    logic [5:0]  slot_sum;
    logic [4:0]  accepted_slot;

    assign distance = word_data - last_timestamp + 32'd8192;
    assign multiple = distance[31:14];
    assign remainder = distance[13:0];
    assign time_ok = (multiple >= 18'd1) && (multiple <= 18'd4)
                   && (remainder >= 14'd7936) && (remainder <= 14'd8448);
    assign accept = time_word & (~has_reference | time_ok);
    assign accepted_number = has_reference ? (last_frame + {7'd0, multiple[2:0]}) : 10'd0;
    assign slot_sum = {1'b0, last_slot} + {3'd0, multiple[2:0]};

    always_comb begin
        if (!has_reference) begin
            accepted_slot = 5'd0;
        end else if (slot_sum >= 6'd21) begin
            accepted_slot = 5'(slot_sum - 6'd21);
        end else begin
            accepted_slot = slot_sum[4:0];
        end
    end

    // Overflow check at the first word of a block
    logic [15:0]        previous_last_pair;
    logic [15:0]        lowest_pair;
    logic signed [15:0] overflow_margin;
    logic               overflow;

    // Pair numbers wrap at 2^16, so the old block (frame n - 21) is compared by the sign of the difference
    assign previous_last_pair = {frame_number - 10'd21, word_block, 3'b111};
    assign lowest_pair = next_pair - 16'd1;
    assign overflow_margin = previous_last_pair - lowest_pair;
    assign overflow = payload_word & word_block_start & (frame_state == FRAME_WRITE)
                    & locked & (overflow_margin >= 16'sd0);

    // Frame endings
    logic writing;
    logic commit;
    logic crc_fail;
    logic cut_bad;
    logic marker_fail;
    logic time_fail;
    logic base_match;
    logic rebase;
    logic signed [31:0] base_distance;

    assign writing = payload_word & (frame_state == FRAME_WRITE) & ~overflow;
    assign commit = crc_word & (frame_state == FRAME_WRITE) & word_crc_pass;
    assign crc_fail = crc_word & (frame_state == FRAME_WRITE) & ~word_crc_pass;
    assign cut_bad = header_word & word_cut & ((frame_state == FRAME_HEAD) | (frame_state == FRAME_WRITE));
    assign marker_fail = header_word & ~word_header_ok;
    assign time_fail = time_word & ~accept;
    assign base_distance = frame_timestamp - base_timestamp - 32'd16384;
    assign base_match = (base_distance >= -32'sd256) && (base_distance <= 32'sd256);
    assign rebase = crc_word & (frame_state == FRAME_TRACK) & word_crc_pass & base_candidate & base_match;

    // An accepted frame is resolved when it commits, fails, is cut short or overflows
    logic resolving;
    assign resolving = commit | crc_fail | overflow | (cut_bad & (frame_state == FRAME_WRITE));

    // A header that skips frame numbers resolves the skipped frames at once,
    // so a frame that never arrives costs no more than one that fails
    logic [9:0] skipped_last;
    logic [9:0] skip_lead;
    logic       skip_resolves;
    assign skipped_last = accepted_number - 10'd1;
    assign skip_lead = skipped_last - resolved_frame;
    assign skip_resolves = accept & has_reference & (skip_lead != 10'd0) & (skip_lead < 10'd512);

    // Frame state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= FRAME_IDLE;
            base_candidate <= 1'b0;
            base_timestamp <= '0;
        end else if (restart) begin
            frame_state <= FRAME_IDLE;
            base_candidate <= 1'b0;
        end else begin
            if (header_word) begin
                frame_state <= word_header_ok ? FRAME_HEAD : FRAME_DROP;
            end else if (time_word) begin
                frame_state <= accept ? FRAME_WRITE : FRAME_TRACK;
            end else if (overflow) begin
                frame_state <= FRAME_DROP;
            end else if (crc_word) begin
                frame_state <= FRAME_IDLE;
            end

            // A frame that passes its CRC but not the timestamp check is kept as
            // a candidate, and a second one a frame period later makes a new base.
            if (crc_word && frame_state == FRAME_TRACK && word_crc_pass && !rebase) begin
                base_candidate <= 1'b1;
                base_timestamp <= frame_timestamp;
            end else if (rebase || marker_fail || accept || overflow || (header_word && word_cut)
                         || (crc_word && frame_state != FRAME_TRACK)
                         || (crc_word && !word_crc_pass)) begin
                base_candidate <= 1'b0;
            end
        end
    end

    // Stale record of slot r - 2 at a frame entry into F
    // A record at or before F - 2 would read as valid again 21 x 1024 frames
    // later, so the entry clears it. A newer record (up to F + 19) stays.
    logic [9:0] stale_named;
    logic signed [9:0] stale_lead;
    logic       stale_clear;

    assign stale_named = record_frames[stale_slot * 10 +: 10];
    assign stale_lead = entry_frame - 10'd2 - stale_named;
    assign stale_clear = entry_check & (stale_lead >= 10'sd0);

    // Register group gates
    // Each enable is a coarse superset of its group's loads, which keep their
    // own conditions on D, so an edge without a load leaves the group as it
    // is. The record gate also opens on restart and rebase, where the records
    // hold. Every gate is open in reset, so that its registers take their reset
    // at a clock edge in a simulation whose reset starts low.
    logic record_enable;
    logic mark_enable;
    logic frame_enable;
    logic record_clock;
    logic mark_clock;
    logic frame_clock;

    assign record_enable = commit | restart | rebase | ~rst_n;
    assign mark_enable = restart | rebase | commit | (writing & word_block_start) | ~rst_n;
    assign frame_enable = time_word | restart | ~rst_n;

    rag_clock_gate_scan u_gate_records (
        .clk         (clk),
        .enable      (record_enable),
        .test_enable (scan_en),
        .gclk        (record_clock)
    );

    rag_clock_gate_scan u_gate_marks (
        .clk         (clk),
        .enable      (mark_enable),
        .test_enable (scan_en),
        .gclk        (mark_clock)
    );

    rag_clock_gate_scan u_gate_frame (
        .clk         (clk),
        .enable      (frame_enable),
        .test_enable (scan_en),
        .gclk        (frame_clock)
    );

    // Frame number, slot and timestamp
    always_ff @(posedge frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            frame_number <= '0;
            frame_slot <= '0;
            frame_timestamp <= '0;
        end else if (!restart) begin
            if (time_word) begin
                frame_timestamp <= word_data;
                if (accept) begin
                    frame_number <= accepted_number;
                    frame_slot <= accepted_slot;
                end
            end
        end
    end

    // Reference, slot records and marks
    logic [9:0]  record_frame [21];
    logic [31:0] record_timestamp [21];

    // last_timestamp drives the st_ts port, so it stays on the ungated tree
    // with the partition's other port registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_timestamp <= '0;
            resolved_frame <= '0;
        end else if (!restart && !rebase) begin
            if (resolving) begin
                resolved_frame <= frame_number;
            end else if (skip_resolves) begin
                resolved_frame <= skipped_last;
            end
            if (commit) begin
                last_timestamp <= frame_timestamp;
            end
        end
    end

    always_ff @(posedge record_clock or negedge rst_n) begin
        if (!rst_n) begin
            last_frame <= '0;
            last_slot <= '0;
            for (int s = 0; s < 21; s++) begin
                record_frame[s] <= '0;
                record_timestamp[s] <= '0;
            end
        end else if (!restart && !rebase) begin
            if (commit) begin
                last_frame <= frame_number;
                last_slot <= frame_slot;
                record_frame[frame_slot] <= frame_number;
                record_timestamp[frame_slot] <= frame_timestamp;
            end
        end
    end

    // Validity and reference, on the ungated clock: the stale record check
    // that clears a valid bit carries the unregistered read enable, which
    // would reach a gate at the root of the tree too late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            has_reference <= 1'b0;
            record_valid <= '0;
        end else if (restart || rebase) begin
            has_reference <= 1'b0;
            record_valid <= '0;
        end else begin
            if (stale_clear) begin
                record_valid[stale_slot] <= 1'b0;
            end
            // A commit into the slot that the entry clears wins
            if (commit) begin
                has_reference <= 1'b1;
                record_valid[frame_slot] <= 1'b1;
            end
        end
    end

    always_ff @(posedge mark_clock or negedge rst_n) begin
        if (!rst_n) begin
            block_marks <= '0;
        end else if (restart || rebase) begin
            block_marks <= '0;
        end else begin
            if (writing && word_block_start) begin
                block_marks[{frame_slot, word_block}] <= 1'b0;
            end
            if (commit) begin
                // Marks are set slot by slot at constant offsets, because Yosys turns a
                // part-select at frame_slot*8 into a select that Verilator reads as zero.
                for (int s = 0; s < 21; s++) begin
                    if (frame_slot == 5'(s)) begin
                        block_marks[s*8 +: 8] <= '1;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 21; s++) begin
            record_frames[s*10 +: 10] = record_frame[s];
            record_timestamps[s*32 +: 32] = record_timestamp[s];
        end
    end

    assign read_mark0 = block_marks[read_block0];
    assign read_mark1 = block_marks[read_block1];

    // Bank writes, row 24 s + (k >> 1) for payload word k of slot s
    logic [8:0] slot_row;
    assign slot_row = {frame_slot, 4'd0} + {1'b0, frame_slot, 3'd0} + {4'd0, word_row};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write0 <= 1'b0;
            bank_write1 <= 1'b0;
            bank_row <= '0;
            bank_data <= '0;
        end else begin
            bank_write0 <= writing & word_write0 & ~restart;
            bank_write1 <= writing & word_write1 & ~restart;
            if (writing) begin
                bank_row <= slot_row;
                bank_data <= word_data;
            end
        end
    end

    // Status and hold
    // The resolved frame must be at or past the frame of pair f + 10, modulo 1024
    logic [9:0] lookahead_frame;
    logic [9:0] frame_lead;

    assign lookahead_frame = 10'((next_pair + 16'd10) >> 6);
    assign frame_lead = resolved_frame - lookahead_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_commit <= 1'b0;
            status_bad <= 1'b0;
            status_discard <= 1'b0;
            new_time_base <= 1'b0;
            hold <= 1'b0;
        end else begin
            status_commit <= commit & ~restart;
            status_bad <= (crc_fail | cut_bad) & ~restart;
            status_discard <= (marker_fail | time_fail | overflow) & ~restart;
            new_time_base <= rebase & ~restart;
            hold <= locked & (frame_lead < 10'd512) & ~restart;
        end
    end

    assign resolved = resolved_frame;

    // Checks
    one_ending: assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0({commit, crc_fail, overflow, cut_bad}));
    reader_not_overwritten: assert property (@(posedge clk) disable iff (!rst_n)
        (overflow_margin >= 16'sd0 && payload_word && word_block_start && frame_state == FRAME_WRITE && locked)
        |-> !writing);
    slot_in_range: assert property (@(posedge clk) disable iff (!rst_n)
        frame_slot <= 5'd20 && last_slot <= 5'd20 && stale_slot <= 5'd20);
    rows_in_range: assert property (@(posedge clk) disable iff (!rst_n)
        (bank_write0 || bank_write1) |-> bank_row < 9'd504);
    read_blocks_in_range: assert property (@(posedge clk) disable iff (!rst_n)
        read_block0 < 8'd168 && read_block1 < 8'd168);
    one_bank_a_word: assert property (@(posedge clk) disable iff (!rst_n)
        !(bank_write0 && bank_write1));
    record_loads_gated: assert property (@(posedge clk) disable iff (!rst_n)
        (commit && !restart && !rebase) |-> record_enable);
    mark_loads_gated: assert property (@(posedge clk) disable iff (!rst_n)
        (restart || rebase || (writing && word_block_start) || commit) |-> mark_enable);
    frame_loads_gated: assert property (@(posedge clk) disable iff (!rst_n)
        (time_word && !restart) |-> frame_enable);
    stale_record_cleared: assert property (@(posedge clk) disable iff (!rst_n)
        (entry_check && !restart && !rebase && !(commit && frame_slot == stale_slot))
        |=> (!record_valid[$past(stale_slot)]
             || (10'($past(entry_frame) - 10'd2 - record_frame[$past(stale_slot)]) & 10'h200) != 10'd0));

    assign busy = bank_write0 | bank_write1 | status_commit | status_bad | status_discard | new_time_base;

endmodule
