// The loop keeps the read position p (pairs, 16 fraction bits) and the rate
// step, and advances p on every release in the cycle of rd_en itself. The next
// read rows are chosen from three precomputed candidates by the integer carry,
// so the banks always see registered addresses. A frame entry measures the
// phase and rate errors against the slot timestamps and applies them to the
// advance of the second release after it.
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
    input  logic [9:0]    last_frame,
    input  logic [23:0]   last_timestamp,
    input  logic [15:0]   record_valid,
    input  logic [95:0]   record_frames,
    input  logic [511:0]  record_timestamps,

    input  logic          read_mark0,
    input  logic          read_mark1,
    output logic [8:0]    read_row0,
    output logic [8:0]    read_row1,

    output logic          release_valid,
    output logic          release_void,
    output logic [15:0]   release_pair,
    output logic [9:0]    release_mu,
    output logic [1:0]    release_delta,
    output logic          release_mark0,
    output logic          release_mark1,

    output logic          locked,
    output logic [15:0]   next_pair,
    output logic          busy
);

    localparam logic [17:0] UNIT_STEP = 18'h10000;

    logic [31:0]        position;
    logic signed [11:0] step_offset;
    logic [1:0]         last_delta;
    logic [9:0]         previous_frame;
    logic               locking;
    logic               void_pending;
    logic [1:0]         countdown;
    logic [17:0]        corrected_increment;
    logic signed [11:0] corrected_offset;
    logic [31:0]        lock_base;

    // Frame entry registers
    logic               entry_pending;
    logic [31:0]        entry_base;
    logic               entry_has_record;
    logic               entry_rate_ok;
    logic signed [7:0]  entry_rate_error;

    // Unlock events
    logic hard_unlock;
    assign hard_unlock = restart | new_time_base;

    // Advance candidates
    logic [17:0] step_increment;
    logic [17:0] increment;
    logic [17:0] fraction_sum;
    logic [1:0]  delta;
    logic [31:0] advanced_position;

    assign step_increment = UNIT_STEP + {{6{step_offset[11]}}, step_offset};
    assign increment = (countdown == 2'd1) ? corrected_increment : step_increment;
    assign fraction_sum = {2'b00, position[15:0]} + increment;
    assign delta = fraction_sum[17:16];
    assign advanced_position = {position[31:16] + {14'd0, delta}, fraction_sum[15:0]};

    // Rows of pairs f+1 to f+4, so that the carry only has to pick two of them
    logic [9:0] pair_address;
    logic [8:0] row_ahead_one;
    logic [8:0] row_ahead_two;
    logic [8:0] row_ahead_three;
    logic [8:0] row_ahead_four;
    logic [8:0] next_row0;
    logic [8:0] next_row1;

    assign pair_address = position[25:16];
    assign row_ahead_one = 9'((pair_address + 10'd1) >> 1);
    assign row_ahead_two = pair_address[9:1] + 9'd1;
    assign row_ahead_three = 9'((pair_address + 10'd3) >> 1);
    assign row_ahead_four = pair_address[9:1] + 9'd2;

    always_comb begin
        case (delta)
            2'd0: begin
                next_row0 = row_ahead_two;
                next_row1 = row_ahead_one;
            end
            2'd1: begin
                next_row0 = row_ahead_three;
                next_row1 = row_ahead_two;
            end
            default: begin
                next_row0 = row_ahead_four;
                next_row1 = row_ahead_three;
            end
        endcase
    end

    // Position at lock
    logic [31:0] lock_position;
    logic [31:0] lock_next_position;
    logic [9:0]  lock_pair_address;
    logic [8:0]  lock_row0;
    logic [8:0]  lock_row1;

    assign lock_position = lock_base + {rd_time, 16'd0};
    assign lock_next_position = lock_position + (rd_en ? 32'h0002_0000 : 32'h0001_0000);
    assign lock_pair_address = lock_next_position[25:16];
    assign lock_row0 = 9'((lock_pair_address + 10'd2) >> 1);
    assign lock_row1 = 9'((lock_pair_address + 10'd1) >> 1);

    // Release classification
    logic normal_release;
    logic lock_release;
    logic entering;

    assign lock_release = rd_en & enabled & (~locked | rd_sync) & ~locking & has_reference & ~hard_unlock;
    assign normal_release = rd_en & enabled & locked & ~locking & ~void_pending & ~rd_sync & ~hard_unlock;
    assign entering = normal_release & (position[31:22] != previous_frame);

    // Slot records of frames F and F-1 for a frame entry
    logic [3:0]  entry_slot;
    logic [3:0]  before_slot;
    logic [5:0]  before_frame;
    logic        entry_recorded;
    logic        before_recorded;
    logic [31:0] entry_timestamp;
    logic [31:0] before_timestamp;
    logic signed [31:0] rate_difference;
    logic        rate_in_range;

    assign entry_slot = position[25:22];
    assign before_slot = entry_slot - 4'd1;
    assign before_frame = 6'((position[31:22] - 10'd1) >> 4);
    assign entry_recorded = record_valid[entry_slot] & (record_frames[entry_slot * 6 +: 6] == position[31:26]);
    assign before_recorded = record_valid[before_slot] & (record_frames[before_slot * 6 +: 6] == before_frame);
    assign entry_timestamp = record_timestamps[entry_slot * 32 +: 32];
    assign before_timestamp = record_timestamps[before_slot * 32 +: 32];
    assign rate_difference = 32'd16384 - entry_timestamp + before_timestamp;
    assign rate_in_range = (rate_difference >= -32'sd64) && (rate_difference <= 32'sd64);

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
    logic signed [12:0] rate_target;
    logic signed [11:0] rate_step;
    logic signed [11:0] updated_offset;

    assign rate_target = {{3{entry_rate_error[7]}}, entry_rate_error, 2'b00} - {step_offset[11], step_offset};
    assign rate_step = 12'(rate_target >>> rate_shift);
    assign updated_offset = entry_rate_ok ? (step_offset + rate_step) : step_offset;

    // Loop state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            step_offset <= '0;
            last_delta <= '0;
            previous_frame <= '0;
            locked <= 1'b0;
            locking <= 1'b0;
            void_pending <= 1'b0;
            countdown <= '0;
            read_row0 <= '0;
            read_row1 <= '0;
        end else if (hard_unlock) begin
            locked <= 1'b0;
            locking <= 1'b0;
            void_pending <= 1'b0;
            countdown <= '0;
        end else if (locking) begin
            // The locking release has gone and rd_time now holds its time
            position <= lock_next_position;
            step_offset <= '0;
            last_delta <= rd_en ? 2'd1 : last_delta;
            previous_frame <= lock_position[31:22];
            locked <= 1'b1;
            locking <= 1'b0;
            void_pending <= ~rd_en;
            countdown <= '0;
            read_row0 <= lock_row0;
            read_row1 <= lock_row1;
        end else if (lock_release) begin
            locked <= 1'b0;
            locking <= 1'b1;
            countdown <= '0;
        end else if (rd_sync) begin
            locked <= 1'b0;
            void_pending <= 1'b0;
            countdown <= '0;
        end else if (rd_en && enabled && locked) begin
            position <= advanced_position;
            last_delta <= delta;
            read_row0 <= next_row0;
            read_row1 <= next_row1;
            void_pending <= 1'b0;
            // A correction measured at an entry goes into the advance of the second release after it
            if (entering) begin
                previous_frame <= position[31:22];
                countdown <= 2'd2;
            end else if (countdown != 2'd0) begin
                countdown <= countdown - 2'd1;
            end
            if (countdown == 2'd1) begin
                step_offset <= corrected_offset;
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
            lock_base <= '0;
        end else begin
            entry_pending <= entering;
            lock_base <= {last_frame, 22'd0} - {last_timestamp, 8'd0};
            if (entering) begin
                entry_base <= 32'd0 - {10'd0, position[21:0]} - {entry_timestamp[23:0], 8'd0};
                entry_has_record <= entry_recorded;
                entry_rate_ok <= entry_recorded & before_recorded & rate_in_range;
                entry_rate_error <= rate_difference[7:0];
            end
            if (entry_pending) begin
                corrected_increment <= UNIT_STEP + {{6{updated_offset[11]}}, updated_offset}
                                     + {{2{correction[15]}}, correction};
                corrected_offset <= updated_offset;
            end
        end
    end

    // Release capture for the read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_void <= 1'b0;
            release_pair <= '0;
            release_mu <= '0;
            release_delta <= '0;
            release_mark0 <= 1'b0;
            release_mark1 <= 1'b0;
        end else begin
            release_valid <= rd_en & enabled;
            if (rd_en && enabled) begin
                release_void <= ~normal_release;
                release_pair <= position[31:16];
                release_mu <= position[15:6];
                release_delta <= last_delta;
                release_mark0 <= read_mark0;
                release_mark1 <= read_mark1;
            end
        end
    end

    // Checks
    advance_bounded: assert property (@(posedge clk) disable iff (!rst_n)
        (rd_en && enabled && locked && !locking) |-> (delta != 2'd3));
    lock_takes_one_cycle: assert property (@(posedge clk) disable iff (!rst_n)
        locking |=> !locking);

    assign next_pair = position[31:16];
    assign busy = release_valid | locking | entry_pending;

endmodule
