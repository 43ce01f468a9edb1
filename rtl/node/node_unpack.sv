// The unpacker numbers the payload words for the buffer. Payload word k goes
// to bank k[0] at row k >> 1 of its slot, still packed as the link carries it.
// Header and CRC words pass through, with the CRC result on word 50. The first
// word of every block of 6 words (8 pairs) is flagged.
module node_unpack (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [5:0]  in_index,
    input  logic [31:0] in_data,
    input  logic        in_cut,
    input  logic        in_header_ok,
    input  logic        in_crc_pass,

    output logic        out_valid,
    output logic [5:0]  out_index,
    output logic [31:0] out_data,
    output logic        out_cut,
    output logic        out_header_ok,
    output logic        out_crc_pass,
    output logic        out_block_start,
    output logic [2:0]  out_block,
    output logic        out_write0,
    output logic        out_write1,
    output logic [4:0]  out_row,
    output logic        busy
);

    logic [1:0] position;
    logic [3:0] group;
    logic       payload;
    logic [4:0] row;

    assign payload = (in_index >= 6'd2) && (in_index <= 6'd49);
    assign row = in_index[5:1] - 5'd1;

    // Group position, three words a group
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            group <= '0;
        end else if (in_valid) begin
            if (!payload) begin
                position <= '0;
                group <= '0;
            end else if (position == 2'd2) begin
                position <= '0;
                group <= group + 4'd1;
            end else begin
                position <= position + 2'd1;
            end
        end
    end

    // Word stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_index <= '0;
            out_data <= '0;
            out_cut <= 1'b0;
            out_header_ok <= 1'b0;
            out_crc_pass <= 1'b0;
            out_block_start <= 1'b0;
            out_block <= '0;
            out_write0 <= 1'b0;
            out_write1 <= 1'b0;
            out_row <= '0;
        end else begin
            out_valid <= in_valid;
            out_write0 <= in_valid & payload & ~in_index[0];
            out_write1 <= in_valid & payload & in_index[0];
            out_block_start <= in_valid & payload & (position == 2'd0) & ~group[0];
            if (in_valid) begin
                out_index <= in_index;
                out_data <= in_data;
                out_cut <= in_cut;
                out_header_ok <= in_header_ok;
                out_crc_pass <= in_crc_pass;
                out_block <= group[3:1];
                out_row <= row;
            end
        end
    end

    assign busy = out_valid;

endmodule
