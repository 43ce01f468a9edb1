// The unpacker turns each group of three payload words into four 24-bit pairs
// and presents them as bank writes, pair 4g and 4g+2 to bank 0 and 4g+1 and
// 4g+3 to bank 1. Header and CRC words pass through for the buffer, with the
// CRC result on word 50. The first word of every block of 8 pairs is flagged.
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
    output logic [23:0] out_pair0,
    output logic [23:0] out_pair1,
    output logic        busy
);

    logic [1:0]  position;
    logic [3:0]  group;
    logic [15:0] carry;
    logic        payload;

    assign payload = (in_index >= 6'd2) && (in_index <= 6'd49);

    // Group position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            group <= '0;
            carry <= '0;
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
            if (payload && position == 2'd0) begin
                carry <= {8'd0, in_data[31:24]};
            end else if (payload && position == 2'd1) begin
                carry <= in_data[31:16];
            end
        end
    end

    // Pair stage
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
            out_pair0 <= '0;
            out_pair1 <= '0;
        end else begin
            out_valid <= in_valid;
            out_write0 <= in_valid & payload & (position != 2'd1);
            out_write1 <= in_valid & payload & (position != 2'd0);
            out_block_start <= in_valid & payload & (position == 2'd0) & ~group[0];
            if (in_valid) begin
                out_index <= in_index;
                out_data <= in_data;
                out_cut <= in_cut;
                out_header_ok <= in_header_ok;
                out_crc_pass <= in_crc_pass;
                out_block <= group[3:1];
                out_row <= {group, (position == 2'd2)};
                case (position)
                    2'd0: begin
                        out_pair0 <= in_data[23:0];
                    end
                    2'd1: begin
                        out_pair1 <= {in_data[15:0], carry[7:0]};
                    end
                    default: begin
                        out_pair0 <= {in_data[7:0], carry};
                        out_pair1 <= in_data[31:8];
                    end
                endcase
            end
        end
    end

    assign busy = out_valid;

endmodule
