// The loop keeps the read position p (pairs, 16 fraction bits), the slot r of
// its frame and the rate step, and advances p on every release in the cycle of
// rd_en itself. Next to p it keeps the fetch position, the last buffer word
// taken, and each counting release takes the fetched words up to the last word
// of its pair f+2. The rows of the next release follow from the fetch position
// alone and are registered. A frame entry measures the phase and rate errors
// against the slot records and applies them to the advance of the second
// release after it. An entry into a frame that is not yet resolved waits for
// its record within the frame. The loop unlocks itself, to lock again at the
// next release with the rate it has learned, when it leaves a frame whose
// record it is still waiting for, or when an entry measures a phase error of
// 4 pairs or more.
module node_loop (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          enabled,
    input  logic          restart,
    input  logic          new_time_base,

    input  logic          rd_en,
    input  logic [15:0]   rd_time,
    input  logic          rd_sync,
    input  logic [2:0]    phase_shift,
    input  logic [2:0]    rate_shift,

    input  logic          has_reference,
    input  logic [9:0]    resolved_frame,
    input  logic [9:0]    last_frame,
    input  logic [4:0]    last_slot,
    input  logic [23:0]   last_timestamp,
    input  logic [20:0]   record_valid,
    input  logic [209:0]  record_frames,
    input  logic [671:0]  record_timestamps,

    input  logic          read_mark0,
    input  logic          read_mark1,
    output logic [8:0]    read_row0,
    output logic [8:0]    read_row1,
    output logic [7:0]    read_block0,
    output logic [7:0]    read_block1,
    output logic          bank_take0,
    output logic          bank_take1,

    output logic          entry_check,
    output logic [9:0]    entry_frame,
    output logic [4:0]    stale_slot,

    output logic          release_valid,
    output logic          release_void,
    output logic [9:0]    release_mu,
    output logic [1:0]    release_offset,
    output logic [1:0]    release_take,
    output logic          release_first,
    output logic          release_word_ok0,
    output logic          release_word_ok1,

    output logic          locked,
    output logic [15:0]   next_pair,
    output logic          busy
);

    localparam logic [17:0] UNIT_STEP = 18'h10000;

    logic [31:0]        position;
    logic [4:0]         read_slot;
    logic signed [11:0] step_offset;
    logic [9:0]         previous_frame;
    logic               locking;
    logic               void_pending;
    logic [1:0]         settle_count;
    logic [1:0]         countdown;
    logic [17:0]        corrected_increment;
    logic signed [11:0] corrected_offset;
    logic signed [18:0] rate;
    logic signed [18:0] corrected_rate;
    logic [15:0]        lock_base;
    logic [15:0]        lock_offset;
    logic [7:0]         lock_fraction;
    logic [4:0]         lock_slot_base;
    logic               entry_waiting;
    logic               keep_rate;

    // Fetch position, the last word taken
    logic [9:0]         fetch_frame;
    logic [4:0]         fetch_slot;
    logic [5:0]         fetch_word;

    // Frame entry registers
    logic               entry_pending;
    logic [31:0]        entry_base;
    logic               entry_has_record;
    logic               entry_rate_ok;
    logic signed [7:0]  entry_rate_error;

    // Slot arithmetic modulo 21
    function automatic logic [4:0] slot_after(input logic [4:0] slot);
        return (slot == 5'd20) ? 5'd0 : slot + 5'd1;
    endfunction

    function automatic logic [4:0] slot_before(input logic [4:0] slot);
        return (slot == 5'd0) ? 5'd20 : slot - 5'd1;
    endfunction

    // Word numbers within a slot: pair i covers bits 24i to 24i+23 of its 48 words
    function automatic logic [5:0] first_word_of(input logic [6:0] pair);
        logic [7:0] bits;
        bits = {1'b0, pair} + {pair, 1'b0};
        return 6'(bits >> 2);
    endfunction

    function automatic logic [5:0] last_word_of(input logic [5:0] pair);
        logic [7:0] bits;
        bits = {2'd0, pair} + {1'b0, pair, 1'b0} + 8'd2;
        return 6'(bits >> 2);
    endfunction

    // Unlock events
    logic hard_unlock;
    assign hard_unlock = restart | new_time_base;

    // Advance candidates
    logic [17:0] step_increment;
    logic [17:0] increment;
    logic [17:0] fraction_sum;
    logic [1:0]  delta;
    logic [31:0] advanced_position;
    logic        frame_step;

    assign step_increment = UNIT_STEP + {{6{step_offset[11]}}, step_offset};
    assign increment = (countdown == 2'd1) ? corrected_increment : step_increment;
    assign fraction_sum = {2'b00, position[15:0]} + increment;
    assign delta = fraction_sum[17:16];
    assign advanced_position = {position[31:16] + {14'd0, delta}, fraction_sum[15:0]};
    assign frame_step = ((position[21:16] == 6'd63) & (delta != 2'd0))
                      | ((position[21:16] == 6'd62) & (delta == 2'd2));

    // Position at lock. The lock registers follow the reference every cycle,
    // so the locking cycle sees the reference of the locking release. In pairs,
    // p is n_last << 6 plus rd_time less T_last / 256 rounded down, with the
    // fraction of -T_last.
    logic [15:0] lock_pairs;
    logic [15:0] lock_pairs_next;
    logic [31:0] lock_next_position;
    logic [9:0]  lock_frame;

    assign lock_pairs = lock_base + rd_time;
    assign lock_pairs_next = rd_en ? (lock_pairs + 16'd2) : (lock_pairs + 16'd1);
    assign lock_frame = lock_pairs[15:6];
    assign lock_next_position = {lock_pairs_next, lock_fraction, 8'd0};

    // Read slot at lock, s_last + (F - n_last) modulo 21. The 10-bit difference
    // is 64 h + l, and 64 is 1 modulo 21, so h + l + s_last + 21 (13 to 111) is
    // reduced by one parallel compare. The slot after it is reduced alongside,
    // for a lock whose next position lies in the next frame.
    function automatic logic [4:0] modulo_21(input logic [6:0] sum);
        if (sum >= 7'd105) begin
            return 5'(sum - 7'd105);
        end else if (sum >= 7'd84) begin
            return 5'(sum - 7'd84);
        end else if (sum >= 7'd63) begin
            return 5'(sum - 7'd63);
        end else if (sum >= 7'd42) begin
            return 5'(sum - 7'd42);
        end else if (sum >= 7'd21) begin
            return 5'(sum - 7'd21);
        end else begin
            return 5'(sum);
        end
    endfunction

    logic [15:0] lock_distance;
    logic [6:0]  slot_sum;
    logic [4:0]  lock_slot_here;
    logic [4:0]  lock_slot_next;
    logic        lock_crossing;
    logic [4:0]  lock_slot;

    assign lock_distance = lock_offset + rd_time;
    assign slot_sum = {{3{lock_distance[15]}}, lock_distance[15:12]} + {1'b0, lock_distance[11:6]}
                    + {2'd0, lock_slot_base} + 7'd21;
    assign lock_slot_here = modulo_21(slot_sum);
    assign lock_slot_next = modulo_21(slot_sum + 7'd1);
    assign lock_crossing = (lock_distance[5:0] == 6'd63) | (rd_en & (lock_distance[5:0] == 6'd62));
    assign lock_slot = lock_crossing ? lock_slot_next : lock_slot_here;

    // Release classification
    logic normal_release;
    logic lock_release;
    logic entering;
    logic first_count;

    assign lock_release = rd_en & enabled & (~locked | rd_sync) & ~locking & has_reference & ~hard_unlock;
    assign normal_release = rd_en & enabled & locked & ~locking & ~void_pending & ~rd_sync & ~hard_unlock;
    assign entering = normal_release & (position[31:22] != previous_frame);
    assign first_count = settle_count == 2'd0;

    // Frames resolved by the buffer: at or before its newest resolved frame,
    // compared as a 10-bit signed difference
    logic [9:0] entry_lead;
    logic [9:0] waiting_lead;
    logic       entry_resolved;
    logic       waiting_resolved;

    assign entry_lead = resolved_frame - position[31:22];
    assign waiting_lead = resolved_frame - previous_frame;
    assign entry_resolved = ~entry_lead[9];
    assign waiting_resolved = ~waiting_lead[9];

    // Slot records of frames F and F-1 for a frame entry
    logic [4:0]  before_slot;
    logic [9:0]  before_frame;
    logic        entry_recorded;
    logic        before_recorded;
    logic [31:0] entry_timestamp;
    logic [31:0] before_timestamp;
    logic signed [31:0] rate_difference;
    logic        rate_in_range;

    assign before_slot = slot_before(read_slot);
    assign before_frame = position[31:22] - 10'd1;
    assign entry_recorded = record_valid[read_slot] & (record_frames[read_slot * 10 +: 10] == position[31:22]);
    assign before_recorded = record_valid[before_slot] & (record_frames[before_slot * 10 +: 10] == before_frame);
    assign entry_timestamp = record_timestamps[read_slot * 32 +: 32];
    assign before_timestamp = record_timestamps[before_slot * 32 +: 32];
    assign rate_difference = 32'd16384 - entry_timestamp + before_timestamp;
    assign rate_in_range = (rate_difference >= -32'sd64) && (rate_difference <= 32'sd64);

    // An entry that finds no record of a frame that is still to be resolved
    // waits, and the first counting release of the same frame that finds the
    // record measures in its place. One that leaves the frame still waiting
    // unlocks the loop.
    logic waiting_measure;
    logic measuring;
    logic left_waiting;

    assign waiting_measure = normal_release & ~entering & entry_waiting & entry_recorded;
    assign measuring = entering | waiting_measure;
    assign left_waiting = entering & entry_waiting & ~waiting_resolved;

    // The entry also clears a stale record in slot r - 2
    assign entry_check = entering;
    assign entry_frame = position[31:22];
    assign stale_slot = slot_before(before_slot);

    // Phase correction, one cycle after the entry
    logic [31:0]        phase_error;
    logic               phase_in_range;
    logic signed [18:0] phase_short;
    logic signed [18:0] phase_shifted;
    logic signed [15:0] correction;

    assign phase_error = entry_base + {rd_time, 16'd0};
    assign phase_in_range = (phase_error[31:18] == 14'd0)
                          | ((phase_error[31:18] == 14'h3FFF) & (phase_error[17:0] != 18'd0));
    assign phase_short = phase_error[18:0];
    assign phase_shifted = phase_short >>> phase_shift;

    // A measured phase error of 4 pairs or more unlocks the loop, and the
    // release measured is void like the one in the cycle of the unlock
    logic far_off;
    logic loop_unlock;

    assign far_off = entry_pending & entry_has_record & ~phase_in_range;
    assign loop_unlock = far_off | left_waiting;

    always_comb begin
        if (!entry_has_record || !phase_in_range) begin
            correction = 16'sd0;
        end else if (phase_shifted > 19'sd32767) begin
            correction = 16'sh7FFF;
        end else if (phase_shifted < -19'sd32768) begin
            correction = 16'sh8000;
        end else begin
            correction = phase_shifted[15:0];
        end
    end

    // Rate update
    // The rate keeps 7 bits below the step's last bit, so that a shift of up
    // to 7 never leaves a step short of its target, and the step takes it
    // rounded.
    logic signed [19:0] rate_target;
    logic signed [18:0] rate_step;
    logic signed [18:0] updated_rate;
    logic signed [18:0] rounded_rate;
    logic signed [11:0] updated_offset;

    assign rate_target = {{3{entry_rate_error[7]}}, entry_rate_error, 9'd0} - {rate[18], rate};
    assign rate_step = 19'(rate_target >>> rate_shift);
    assign updated_rate = entry_rate_ok ? (rate + rate_step) : rate;
    assign rounded_rate = (updated_rate + 19'sd64) >>> 7;
    assign updated_offset = rounded_rate[11:0];

    // Words to take: those after the fetch position up to the last word of
    // pair f+2, so 0, 1 or 2. The fetch position lies in the frame of that word
    // or in the frame before it, which the low two frame bits tell apart.
    logic [6:0] far_pair;
    logic [5:0] far_word;
    logic [1:0] far_relation;
    logic [6:0] far_gap;
    logic [1:0] wanted;
    logic       level;
    logic [1:0] take;

    assign far_pair = {1'b0, position[21:16]} + 7'd2;
    assign far_word = last_word_of(far_pair[5:0]);
    assign far_relation = fetch_frame[1:0] - position[23:22] - {1'b0, far_pair[6]};
    assign far_gap = {1'b0, far_word} - {1'b0, fetch_word};

    always_comb begin
        if (far_relation == 2'd0) begin
            level = ~far_gap[6] & (far_gap <= 7'd2);
            if (far_gap[6] || far_gap == 7'd0) begin
                wanted = 2'd0;
            end else if (far_gap == 7'd1) begin
                wanted = 2'd1;
            end else begin
                wanted = 2'd2;
            end
        end else if (far_relation == 2'd3) begin
            // One frame behind: the distance is 48 + far_gap words
            level = far_gap[6] & (far_gap <= 7'h52);
            wanted = (far_gap == 7'h51) ? 2'd1 : 2'd2;
        end else begin
            level = 1'b0;
            wanted = 2'd0;
        end
    end

    assign take = first_count ? 2'd0 : wanted;

    // Fetch position one and two words on
    logic [5:0] word_one;
    logic [5:0] word_two;
    logic       wrap_one;
    logic       wrap_two;
    logic [9:0] fetch_frame_after;
    logic [4:0] fetch_slot_after;

    assign wrap_one = fetch_word == 6'd47;
    assign wrap_two = fetch_word >= 6'd46;
    assign word_one = wrap_one ? 6'd0 : fetch_word + 6'd1;
    assign word_two = wrap_two ? fetch_word - 6'd46 : fetch_word + 6'd2;
    assign fetch_frame_after = fetch_frame + 10'd1;
    assign fetch_slot_after = slot_after(fetch_slot);

    // Rows and blocks of the next words in each bank. A bank whose word is
    // taken moves on two words, one row, and into the next block from the last
    // two words of a block.
    logic       first_bank;
    logic [2:0] word_phase;
    logic       take0;
    logic       take1;
    logic       block_end0;
    logic       block_end1;
    logic [8:0] row_on0;
    logic [8:0] row_on1;
    logic [7:0] block_on0;
    logic [7:0] block_on1;

    assign first_bank = ~fetch_word[0];
    assign word_phase = 3'(fetch_word % 6'd6);
    assign take0 = first_bank ? (take == 2'd2) : (take != 2'd0);
    assign take1 = first_bank ? (take != 2'd0) : (take == 2'd2);
    assign block_end0 = first_bank ? ((word_phase == 3'd2) | (word_phase == 3'd3))
                                   : ((word_phase == 3'd3) | (word_phase == 3'd4));
    assign block_end1 = first_bank ? ((word_phase == 3'd3) | (word_phase == 3'd4))
                                   : ((word_phase == 3'd2) | (word_phase == 3'd3));
    assign row_on0 = (read_row0 == 9'd503) ? 9'd0 : read_row0 + 9'd1;
    assign row_on1 = (read_row1 == 9'd503) ? 9'd0 : read_row1 + 9'd1;
    assign block_on0 = (read_block0 == 8'd167) ? 8'd0 : read_block0 + 8'd1;
    assign block_on1 = (read_block1 == 8'd167) ? 8'd0 : read_block1 + 8'd1;

    // Fetch start at the first counting release after a lock: the first word
    // of pair f-1 of the third counting release, with word 48 standing for
    // word 0 of the next slot. The next two advances are both step, so that
    // pair lies 0, 1 or 2 pairs after f, as the fraction plus twice the step
    // offset falls below 0, within one pair, or past it.
    logic signed [17:0] start_fraction;
    logic [1:0] start_lead;
    logic [5:0] start_word;
    logic [5:0] start_even;
    logic [5:0] start_odd;
    logic [8:0] slot_row;
    logic [8:0] start_row0_sum;
    logic [8:0] start_row1_sum;
    logic [7:0] start_block0_sum;
    logic [7:0] start_block1_sum;
    logic [8:0] start_row0;
    logic [8:0] start_row1;
    logic [7:0] start_block0;
    logic [7:0] start_block1;

    assign start_fraction = $signed({2'b00, position[15:0]}) + $signed({{5{step_offset[11]}}, step_offset, 1'b0});
    assign start_lead = start_fraction[17] ? 2'd0 : (start_fraction[16] ? 2'd2 : 2'd1);
    assign start_word = first_word_of({1'b0, position[21:16]} + {5'd0, start_lead});
    assign start_even = start_word + {5'd0, start_word[0]};
    assign start_odd = start_word | 6'd1;
    assign slot_row = {read_slot, 4'd0} + {1'b0, read_slot, 3'd0};
    assign start_row0_sum = slot_row + {4'd0, start_even[5:1]};
    assign start_row1_sum = slot_row + {4'd0, start_odd[5:1]};
    assign start_block0_sum = {read_slot, 3'd0} + 8'(start_even / 6'd6);
    assign start_block1_sum = {read_slot, 3'd0} + 8'(start_odd / 6'd6);
    assign start_row0 = (start_row0_sum >= 9'd504) ? 9'd0 : start_row0_sum;
    assign start_row1 = (start_row1_sum >= 9'd504) ? 9'd0 : start_row1_sum;
    assign start_block0 = (start_block0_sum >= 8'd168) ? 8'd0 : start_block0_sum;
    assign start_block1 = (start_block1_sum >= 8'd168) ? 8'd0 : start_block1_sum;

    // Validity of the fetched words, from the marks and records as they stand
    // before any commit in this cycle. A word that is taken lies in frame F
    // (slot r) or F+1, except at the second counting release after a lock,
    // which can take the last word of frame F-1 when p has just entered F.
    // The records of slots r and r-1 serve the entry too, and one more is
    // looked up for slot r+1.
    logic [4:0] after_slot;
    logic [9:0] after_frame;
    logic       after_recorded;
    logic       word_ok0;
    logic       word_ok1;

    assign after_slot = slot_after(read_slot);
    assign after_frame = position[31:22] + 10'd1;
    assign after_recorded = record_valid[after_slot] & (record_frames[after_slot * 10 +: 10] == after_frame);
    assign word_ok0 = read_mark0 & ((read_block0[7:3] == read_slot) ? entry_recorded
                                  : (read_block0[7:3] == before_slot) ? before_recorded : after_recorded);
    assign word_ok1 = read_mark1 & ((read_block1[7:3] == read_slot) ? entry_recorded
                                  : (read_block1[7:3] == before_slot) ? before_recorded : after_recorded);

    // Loop state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            read_slot <= '0;
            step_offset <= '0;
            rate <= '0;
            previous_frame <= '0;
            locked <= 1'b0;
            locking <= 1'b0;
            void_pending <= 1'b0;
            settle_count <= '0;
            countdown <= '0;
            entry_waiting <= 1'b0;
            keep_rate <= 1'b0;
        end else if (hard_unlock) begin
            locked <= 1'b0;
            locking <= 1'b0;
            void_pending <= 1'b0;
            countdown <= '0;
            entry_waiting <= 1'b0;
            keep_rate <= 1'b0;
        end else if (locking) begin
            // The locking release has gone and rd_time now holds its time.
            // A lock after the loop unlocked itself keeps the learned rate.
            position <= lock_next_position;
            read_slot <= lock_slot;
            if (!keep_rate) begin
                step_offset <= '0;
                rate <= '0;
            end
            previous_frame <= lock_frame;
            locked <= 1'b1;
            locking <= 1'b0;
            void_pending <= ~rd_en;
            settle_count <= '0;
            countdown <= '0;
            entry_waiting <= 1'b0;
            keep_rate <= 1'b0;
        end else if (lock_release) begin
            locked <= 1'b0;
            locking <= 1'b1;
            countdown <= '0;
            entry_waiting <= 1'b0;
        end else if (rd_sync) begin
            locked <= 1'b0;
            void_pending <= 1'b0;
            countdown <= '0;
            entry_waiting <= 1'b0;
            keep_rate <= 1'b0;
        end else if (loop_unlock) begin
            locked <= 1'b0;
            void_pending <= 1'b0;
            countdown <= '0;
            entry_waiting <= 1'b0;
            keep_rate <= 1'b1;
        end else if (rd_en && enabled && locked) begin
            position <= advanced_position;
            if (frame_step) begin
                read_slot <= slot_after(read_slot);
            end
            void_pending <= 1'b0;
            if (normal_release && settle_count != 2'd2) begin
                settle_count <= settle_count + 2'd1;
            end
            // A correction measured at an entry goes into the advance of the second release after it
            if (entering) begin
                previous_frame <= position[31:22];
                countdown <= 2'd2;
                entry_waiting <= ~entry_recorded & ~entry_resolved;
            end else if (waiting_measure) begin
                countdown <= 2'd2;
                entry_waiting <= 1'b0;
            end else if (countdown != 2'd0) begin
                countdown <= countdown - 2'd1;
            end
            if (countdown == 2'd1) begin
                step_offset <= corrected_offset;
                rate <= corrected_rate;
            end
        end
    end

    // Fetch position and the rows and blocks of the next release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_frame <= '0;
            fetch_slot <= '0;
            fetch_word <= '0;
            read_row0 <= '0;
            read_row1 <= '0;
            read_block0 <= '0;
            read_block1 <= '0;
        end else if (normal_release && first_count) begin
            if (start_word == 6'd0) begin
                fetch_frame <= position[31:22] - 10'd1;
                fetch_slot <= before_slot;
                fetch_word <= 6'd47;
            end else begin
                fetch_frame <= position[31:22];
                fetch_slot <= read_slot;
                fetch_word <= start_word - 6'd1;
            end
            read_row0 <= start_row0;
            read_row1 <= start_row1;
            read_block0 <= start_block0;
            read_block1 <= start_block1;
        end else if (normal_release) begin
            if (take == 2'd1) begin
                fetch_word <= word_one;
                if (wrap_one) begin
                    fetch_frame <= fetch_frame_after;
                    fetch_slot <= fetch_slot_after;
                end
            end else if (take == 2'd2) begin
                fetch_word <= word_two;
                if (wrap_two) begin
                    fetch_frame <= fetch_frame_after;
                    fetch_slot <= fetch_slot_after;
                end
            end
            if (take0) begin
                read_row0 <= row_on0;
            end
            if (take1) begin
                read_row1 <= row_on1;
            end
            if (take0 && block_end0) begin
                read_block0 <= block_on0;
            end
            if (take1 && block_end1) begin
                read_block1 <= block_on1;
            end
        end
    end

    // Entry measurement
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_pending <= 1'b0;
            entry_base <= '0;
            entry_has_record <= 1'b0;
            entry_rate_ok <= 1'b0;
            entry_rate_error <= '0;
            corrected_increment <= UNIT_STEP;
            corrected_offset <= '0;
            corrected_rate <= '0;
            lock_base <= '0;
            lock_offset <= '0;
            lock_fraction <= '0;
            lock_slot_base <= '0;
        end else begin
            entry_pending <= measuring;
            lock_base <= {last_frame, 6'd0} + ~last_timestamp[23:8] + {15'd0, last_timestamp[7:0] == 8'd0};
            lock_offset <= ~last_timestamp[23:8] + {15'd0, last_timestamp[7:0] == 8'd0};
            lock_fraction <= 8'd0 - last_timestamp[7:0];
            lock_slot_base <= last_slot;
            if (measuring) begin
                entry_base <= 32'd0 - {10'd0, position[21:0]} - {entry_timestamp[23:0], 8'd0};
                entry_has_record <= entry_recorded;
                entry_rate_ok <= entry_recorded & before_recorded & rate_in_range;
                entry_rate_error <= rate_difference[7:0];
            end
            if (entry_pending) begin
                corrected_increment <= UNIT_STEP + {{6{updated_offset[11]}}, updated_offset}
                                     + {{2{correction[15]}}, correction};
                corrected_offset <= updated_offset;
                corrected_rate <= updated_rate;
            end
        end
    end

    // Release capture for the read pipeline. The first two counting releases
    // after a lock are zero like the void ones, which also drops the words
    // kept before them. The release whose entry measured a phase error that
    // unlocks the loop is made void in the cycle after it.
    logic release_void_taken;

    assign release_void = release_void_taken | far_off;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_void_taken <= 1'b0;
            release_mu <= '0;
            release_offset <= '0;
            release_take <= '0;
            release_first <= 1'b0;
            release_word_ok0 <= 1'b0;
            release_word_ok1 <= 1'b0;
        end else begin
            release_valid <= rd_en & enabled;
            if (rd_en && enabled) begin
                release_void_taken <= ~normal_release | (settle_count != 2'd2) | loop_unlock;
                release_mu <= position[15:6];
                release_offset <= position[17:16] - 2'd1;
                release_take <= normal_release ? take : 2'd0;
                release_first <= first_bank;
                release_word_ok0 <= word_ok0;
                release_word_ok1 <= word_ok1;
            end
        end
    end

    // Checks
    advance_bounded: assert property (@(posedge clk) disable iff (!rst_n)
        (rd_en && enabled && locked && !locking) |-> (delta != 2'd3));
    lock_takes_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
        locking |=> !locking);
    lock_slot_ready: assert property (@(posedge clk) disable iff (!rst_n)
        (locking && !hard_unlock) |=> (locked && settle_count == 2'd0 && read_slot <= 5'd20));
    take_bounded: assert property (@(posedge clk) disable iff (!rst_n)
        take <= 2'd2);
    fetch_not_ahead: assert property (@(posedge clk) disable iff (!rst_n)
        (normal_release && !first_count) |-> (far_relation == 2'd3 || (far_relation == 2'd0 && !far_gap[6])));
    taken_words_near: assert property (@(posedge clk) disable iff (!rst_n)
        (normal_release && !first_count)
        |-> ((!take0 || read_block0[7:3] == read_slot || read_block0[7:3] == after_slot
              || (settle_count == 2'd1 && read_block0[7:3] == before_slot))
             && (!take1 || read_block1[7:3] == read_slot || read_block1[7:3] == after_slot
              || (settle_count == 2'd1 && read_block1[7:3] == before_slot))));
    reader_start: assert property (@(posedge clk) disable iff (!rst_n)
        (normal_release && settle_count == 2'd1)
        |-> (({6'd0, fetch_frame} * 16'd48 + {10'd0, fetch_word} + 16'd1) % 16'd49152
             == ({6'd0, advanced_position[31:22] - {9'd0, advanced_position[21:16] == 6'd0}} * 16'd48
                 + {10'd0, first_word_of({1'b0, advanced_position[21:16] - 6'd1})}) % 16'd49152));
    reader_level: assert property (@(posedge clk) disable iff (!rst_n)
        (normal_release && settle_count == 2'd2) |-> level);
    slot_in_range: assert property (@(posedge clk) disable iff (!rst_n)
        read_slot <= 5'd20 && fetch_slot <= 5'd20 && fetch_word <= 6'd47);
    rows_in_range: assert property (@(posedge clk) disable iff (!rst_n)
        read_row0 < 9'd504 && read_row1 < 9'd504 && read_block0 < 8'd168 && read_block1 < 8'd168);
    rows_follow_fetch: assert property (@(posedge clk) disable iff (!rst_n)
        (locked && !first_count)
        |-> (read_row0 == 9'((({5'd0, fetch_slot} * 10'd48 + {4'd0, fetch_word} + 10'd2 - {9'd0, fetch_word[0]}) % 10'd1008) >> 1)
             && read_row1 == 9'((({5'd0, fetch_slot} * 10'd48 + {4'd0, fetch_word} + 10'd1 + {9'd0, fetch_word[0]}) % 10'd1008) >> 1)
             && {1'b0, read_block0} == 9'(read_row0 / 9'd3)
             && {1'b0, read_block1} == 9'(read_row1 / 9'd3)));

    assign bank_take0 = take0;
    assign bank_take1 = take1;
    assign next_pair = position[31:16];
    assign busy = release_valid | locking | entry_pending;

endmodule
