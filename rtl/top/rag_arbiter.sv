// Release arbiter. Output frames of 67 tokens (two header words, 64 samples,
// the trailer) are issued at most one a cycle, and only while fewer than 22
// issued tokens wait for the output port. A sample token is a release to every
// partition and goes out once its sample is due and every joined stream holds,
// or once the streams that do not hold have been dropped after the drop wait.
// When the output falls too far behind hub time, or runs too far ahead of it
// after hub time was loaded back, we finish the frame with empty samples and
// resynchronize.
module rag_arbiter (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  enable,
    input  logic [10:0] out_delay,
    input  logic [7:0]  drop_wait,
    input  logic [23:0] hub_index,
    input  logic        hub_valid,
    input  logic [3:0]  hold,
    input  logic [3:0]  locked,
    input  logic        transfer,

    output logic        rd_en,
    output logic [23:0] rd_time,
    output logic        rd_sync,

    output logic        token_valid,
    output logic [1:0]  token_kind,
    output logic [3:0]  token_mask,
    output logic [3:0]  frame_mask,
    output logic [23:0] frame_time,

    output logic [3:0]  joined,
    output logic [3:0]  late,
    output logic [3:0]  drop,
    output logic        resync,
    output logic [4:0]  outstanding,
    output logic        busy
);

    localparam logic [1:0] KIND_HEADER0 = 2'd0;
    localparam logic [1:0] KIND_HEADER1 = 2'd1;
    localparam logic [1:0] KIND_SAMPLE = 2'd2;
    localparam logic [1:0] KIND_TRAILER = 2'd3;

    localparam logic [4:0] OUTSTANDING_LIMIT = 5'd22;
    localparam logic [6:0] LAST_SAMPLE = 7'd65;
    localparam logic [6:0] TRAILER = 7'd66;
    localparam logic [22:0] BEHIND_LIMIT = 23'd64;
    // Lag of -64 in 24 bits, the least lag that is not ahead
    localparam logic [22:0] AHEAD_LIMIT = 23'h7FFFC0;

    logic [3:0]  hold_reg;
    logic        hub_ok;
    logic [23:0] next_time;
    logic [23:0] hub_due;
    logic [23:0] lag;
    logic [23:0] lag_hold;
    logic [23:0] lag_step;
    logic        time_reload;
    logic        due;
    logic        behind;
    logic        ahead;
    logic        running;
    logic [6:0]  position;
    logic        resync_pending;
    logic [7:0]  wait_count;

    logic        room;
    logic        any_enabled;
    logic [3:0]  joined_live;
    logic [3:0]  joining;
    logic        all_hold;
    logic        expired;
    logic        at_sample;
    logic        flush;
    logic        issue;
    logic [1:0]  kind;
    logic [3:0]  mask;

    // Input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_reg <= '0;
            hub_ok <= 1'b0;
        end else begin
            hold_reg <= hold;
            hub_ok <= hub_valid;
        end
    end

    // Lag of the next release behind hub time
    // The lag (hub time less the output delay, less next_time) is kept in a
    // register and updated with the same choice that updates next_time, so the
    // due test at the head of the token decision is a register bit and not a
    // subtraction.
    assign hub_due = hub_index - {13'd0, out_delay};
    assign lag_hold = hub_due - next_time;
    assign lag_step = hub_due + ~next_time;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag <= '0;
        end else if (time_reload) begin
            lag <= '0;
        end else if (issue && kind == KIND_SAMPLE) begin
            lag <= lag_step;
        end else begin
            lag <= lag_hold;
        end
    end

    assign due = hub_ok & ~lag[23];
    assign behind = due & (lag[22:0] > BEHIND_LIMIT);
    assign ahead = hub_ok & lag[23] & (lag[22:0] < AHEAD_LIMIT);

    // Token decision
    assign room = outstanding < OUTSTANDING_LIMIT;
    assign any_enabled = |enable;
    assign joined_live = joined & enable;
    assign joining = enable & locked & hold_reg;
    assign all_hold = (joined_live & ~hold_reg) == 4'd0;
    assign expired = wait_count >= drop_wait;
    assign at_sample = position >= 7'd2 && position <= LAST_SAMPLE;
    assign flush = resync_pending | behind | ahead;
    assign time_reload = running ? (position == 7'd0 && any_enabled && flush) : (any_enabled && hub_valid);

    always_comb begin
        issue = 1'b0;
        kind = KIND_SAMPLE;
        mask = 4'd0;
        if (running && room) begin
            // Header 0 waits until sample 0 is due, so the joined set that it
            // carries is the set that sample 0 is released with.
            if (position == 7'd0) begin
                issue = any_enabled & due & ~flush;
                kind = KIND_HEADER0;
            end else if (position == 7'd1) begin
                issue = 1'b1;
                kind = KIND_HEADER1;
            end else if (position == TRAILER) begin
                issue = 1'b1;
                kind = KIND_TRAILER;
            end else if (flush) begin
                issue = 1'b1;
            end else begin
                issue = due & (all_hold | expired);
                mask = joined_live & hold_reg;
            end
        end
    end

    // Frame sequence and release timing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            position <= '0;
            next_time <= '0;
            resync_pending <= 1'b0;
            wait_count <= '0;
            joined <= '0;
            late <= '0;
            frame_mask <= '0;
            frame_time <= '0;
            rd_sync <= 1'b0;
            resync <= 1'b0;
            drop <= '0;
        end else begin
            rd_sync <= 1'b0;
            resync <= 1'b0;
            drop <= '0;
            joined <= joined_live;

            if (issue) begin
                position <= position == TRAILER ? 7'd0 : position + 7'd1;
            end

            // A restart takes hub time from the input and not from the
            // registers of this tree, which held still while its clock was off.
            if (!running) begin
                if (any_enabled && hub_valid) begin
                    running <= 1'b1;
                    position <= '0;
                    next_time <= hub_due;
                    rd_sync <= 1'b1;
                    joined <= '0;
                    resync_pending <= 1'b0;
                end
            end else if (position == 7'd0) begin
                if (!any_enabled) begin
                    running <= 1'b0;
                    resync_pending <= 1'b0;
                end else if (flush) begin
                    next_time <= hub_due;
                    rd_sync <= 1'b1;
                    resync <= 1'b1;
                    resync_pending <= 1'b0;
                    joined <= '0;
                end else if (issue) begin
                    joined <= joining;
                    frame_mask <= joining;
                    late <= enable & locked & ~hold_reg;
                    frame_time <= next_time;
                end
            end else if (at_sample) begin
                if (flush) begin
                    resync_pending <= 1'b1;
                    joined <= '0;
                end
                if (issue) begin
                    next_time <= next_time + 24'd1;
                    wait_count <= '0;
                    if (!flush) begin
                        drop <= joined_live & ~hold_reg;
                        joined <= joined_live & hold_reg;
                    end
                end else if (room && due && !flush) begin
                    wait_count <= wait_count + 8'd1;
                end
            end
        end
    end

    // Partition and token registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_time <= '0;
            token_valid <= 1'b0;
            token_kind <= KIND_HEADER0;
            token_mask <= '0;
        end else begin
            rd_en <= issue & (kind == KIND_SAMPLE);
            rd_time <= next_time;
            token_valid <= issue;
            token_kind <= kind;
            token_mask <= mask;
        end
    end

    // Tokens whose words the port has not yet taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
        end else if (issue && !transfer) begin
            outstanding <= outstanding + 5'd1;
        end else if (!issue && transfer) begin
            outstanding <= outstanding - 5'd1;
        end
    end

    assign busy = running | (outstanding != 5'd0);

endmodule
