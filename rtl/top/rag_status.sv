// Status counters and the status read multiplexer
module rag_status (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  commit,
    input  logic [3:0]  bad,
    input  logic [3:0]  discard,
    input  logic [3:0]  drop,
    input  logic        resync,
    input  logic        frame_done,

    input  logic [3:0]  joined,
    input  logic [3:0]  locked,
    input  logic [3:0]  late,
    input  logic        hub_valid,
    input  logic        active,
    input  logic [31:0] hub_time,
    input  logic [31:0] test_status,
    input  logic [31:0] test_rows01,
    input  logic [31:0] test_rows23,
    input  logic [31:0] test_rows_buffer,

    input  logic [4:0]  index,
    output logic [31:0] value
);

    logic [15:0] frames_ok [4];
    logic [15:0] frames_bad [4];
    logic [15:0] discards [4];
    logic [15:0] drops [4];
    logic [15:0] out_frames;
    logic [15:0] resyncs;
    logic [1:0]  stream;

    // Counter clock
    logic count_enable;
    logic count_clock;

    // Open in reset too, so that the counters take their reset at a clock edge
    // in a simulation whose reset starts low
    assign count_enable = (|commit) | (|bad) | (|discard) | (|drop) | resync | frame_done | ~rst_n;

    rag_clock_gate_scan u_gate_counters (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gclk        (count_clock)
    );

    // Counters
    always_ff @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                frames_ok[s] <= '0;
                frames_bad[s] <= '0;
                discards[s] <= '0;
                drops[s] <= '0;
            end
            out_frames <= '0;
            resyncs <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (commit[s]) begin
                    frames_ok[s] <= frames_ok[s] + 16'd1;
                end
                if (bad[s]) begin
                    frames_bad[s] <= frames_bad[s] + 16'd1;
                end
                if (discard[s]) begin
                    discards[s] <= discards[s] + 16'd1;
                end
                if (drop[s]) begin
                    drops[s] <= drops[s] + 16'd1;
                end
            end
            if (frame_done) begin
                out_frames <= out_frames + 16'd1;
            end
            if (resync) begin
                resyncs <= resyncs + 16'd1;
            end
        end
    end

    counts_gated: assert property (@(posedge clk) disable iff (!rst_n)
        (|{commit, bad, discard, drop, resync, frame_done}) |-> count_enable);

    // Read multiplexer, stream counters at 16 + 4 * stream + kind
    assign stream = index[3:2];

    always_comb begin
        if (index[4]) begin
            case (index[1:0])
                2'd0: value = {16'd0, frames_ok[stream]};
                2'd1: value = {16'd0, frames_bad[stream]};
                2'd2: value = {16'd0, discards[stream]};
                default: value = {16'd0, drops[stream]};
            endcase
        end else if (index[2]) begin
            case (index[1:0])
                2'd0: value = test_status;
                2'd1: value = test_rows01;
                2'd2: value = test_rows23;
                default: value = test_rows_buffer;
            endcase
        end else begin
            case (index[1:0])
                2'd0: value = {14'd0, active, hub_valid, 4'd0, late, locked, joined};
                2'd1: value = hub_time;
                2'd2: value = {16'd0, out_frames};
                default: value = {16'd0, resyncs};
            endcase
        end
    end

endmodule
