// Lock slot of node_loop against (s_last + difference) modulo 21
module slot_reduction (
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
    input  logic [4:0]    last_slot,
    input  logic [23:0]   last_timestamp,
    input  logic [20:0]   record_valid,
    input  logic [209:0]  record_frames,
    input  logic [671:0]  record_timestamps,
    input  logic          read_mark0,
    input  logic          read_mark1,

    // Registers cut by the proof script, driven freely here
    input  logic [15:0]   lock_offset,
    input  logic [4:0]    lock_slot_base
);

    logic [4:0] lock_slot;
    logic [4:0] lock_slot_here;
    logic [4:0] lock_slot_next;

    node_loop loop (
        .clk(clk),
        .rst_n(rst_n),
        .enabled(enabled),
        .restart(restart),
        .new_time_base(new_time_base),
        .rd_en(rd_en),
        .rd_time(rd_time),
        .rd_sync(rd_sync),
        .phase_shift(phase_shift),
        .rate_shift(rate_shift),
        .has_reference(has_reference),
        .last_frame(last_frame),
        .last_slot(last_slot),
        .last_timestamp(last_timestamp),
        .record_valid(record_valid),
        .record_frames(record_frames),
        .record_timestamps(record_timestamps),
        .read_mark0(read_mark0),
        .read_mark1(read_mark1),
        .read_row0(),
        .read_row1(),
        .read_block0(),
        .read_block1(),
        .entry_check(),
        .entry_frame(),
        .stale_slot(),
        .release_valid(),
        .release_void(),
        .release_mu(),
        .release_offset(),
        .release_take(),
        .release_first(),
        .release_word_ok0(),
        .release_word_ok1(),
        .locked(),
        .next_pair(),
        .busy(),
        .lock_offset(lock_offset),
        .lock_slot_base(lock_slot_base),
        .lock_slot(lock_slot),
        .lock_slot_here(lock_slot_here),
        .lock_slot_next(lock_slot_next)
    );

    // Reference slot. Adding 525 (25 times 21) keeps the sum positive.
    function automatic logic [4:0] slot_of(input logic [4:0] slot, input logic signed [9:0] difference,
                                           input logic step);
        logic [10:0] sum;
        sum = 11'd525 + {6'd0, slot} + 11'(difference) + {10'd0, step};
        return 5'(sum % 11'd21);
    endfunction

    // Frame difference and crossing. The position after the lock lies one
    // pair on, or two with a release in the locking cycle.
    logic [15:0]        distance;
    logic signed [9:0]  difference;
    logic [6:0]         next_position;
    logic               crossing;

    assign distance = lock_offset + rd_time;
    assign difference = distance[15:6];
    assign next_position = {1'b0, distance[5:0]} + (rd_en ? 7'd2 : 7'd1);
    assign crossing = next_position[6];

    // Expected slots
    logic [4:0] expected_here;
    logic [4:0] expected_next;
    logic [4:0] expected_slot;

    assign expected_here = slot_of(lock_slot_base, difference, 1'b0);
    assign expected_next = slot_of(lock_slot_base, difference, 1'b1);
    assign expected_slot = slot_of(lock_slot_base, difference, crossing);

    // Checks, for every slot that a record can hold
    always_comb begin
        if (lock_slot_base <= 5'd20) begin
            slot_here: assert (lock_slot_here == expected_here);
            slot_next: assert (lock_slot_next == expected_next);
            slot_at_lock: assert (lock_slot == expected_slot);
        end
    end

endmodule
