// Output framer: builds the words of each output frame and their CRC-32.
// Tokens arrive in order with the sum, one a cycle at most. The header words
// take the sequence number, the joined mask and the time of sample 0 from
// the arbiter, which holds them for the whole frame. The trailer carries the
// inverted CRC of the 66 words before it.
module rag_framer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        token_valid,
    input  logic [1:0]  token_kind,
    input  logic [15:0] sum_i,
    input  logic [15:0] sum_q,
    input  logic [3:0]  frame_mask,
    input  logic [23:0] frame_time,

    output logic        write_valid,
    output logic [31:0] write_data
);

    localparam logic [1:0] KIND_HEADER0 = 2'd0;
    localparam logic [1:0] KIND_HEADER1 = 2'd1;
    localparam logic [1:0] KIND_SAMPLE = 2'd2;
    localparam logic [1:0] KIND_TRAILER = 2'd3;
    localparam logic [15:0] FRAME_MARKER = 16'h5247;

    logic [7:0]  sequence_number;
    logic [31:0] crc;
    logic [31:0] word;
    logic [31:0] crc_start;

    // Word of this token
    always_comb begin
        case (token_kind)
            KIND_HEADER0: word = {FRAME_MARKER, sequence_number, frame_mask, 4'd0};
            KIND_HEADER1: word = {frame_time, 8'd0};
            KIND_SAMPLE: word = {sum_i, sum_q};
            default: word = ~crc;
        endcase
    end

    assign crc_start = token_kind == KIND_HEADER0 ? 32'hFFFF_FFFF : crc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_number <= '0;
            crc <= '1;
            write_valid <= 1'b0;
            write_data <= '0;
        end else begin
            write_valid <= token_valid;
            if (token_valid) begin
                write_data <= word;
                crc <= crc_word(crc_start, word);
                if (token_kind == KIND_TRAILER) begin
                    sequence_number <= sequence_number + 8'd1;
                end
            end
        end
    end

    // Reflected CRC-32, bit 0 of the word first
    function automatic logic [31:0] crc_word(input logic [31:0] state, input logic [31:0] data);
        logic [31:0] value;
        value = state;
        for (int b = 0; b < 32; b++) begin
            if (value[0] ^ data[b]) begin
                value = (value >> 1) ^ 32'hEDB8_8320;
            end else begin
                value = value >> 1;
            end
        end
        return value;
    endfunction

endmodule
