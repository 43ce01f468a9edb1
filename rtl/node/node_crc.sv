// CRC-32 of link words 0 to 49, checked against word 50
module node_crc (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [5:0]  in_index,
    input  logic [31:0] in_data,

    output logic        crc_pass
);

    logic [31:0] remainder;
    logic [31:0] folded;
    logic [31:0] next_remainder;

    // Reflected polynomial 0xEDB88320, one word a cycle, least significant byte first
    assign folded = ((in_index == 6'd0) ? 32'hFFFF_FFFF : remainder) ^ in_data;

    always_comb begin
        logic [31:0] value;
        value = folded;
        for (int j = 0; j < 32; j++) begin
            value = (value >> 1) ^ (value[0] ? 32'hEDB8_8320 : 32'h0000_0000);
        end
        next_remainder = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= '0;
            crc_pass <= 1'b0;
        end else if (in_valid) begin
            if (in_index != 6'd50) begin
                remainder <= next_remainder;
            end
            crc_pass <= (in_index == 6'd50) && (in_data == ~remainder);
        end
    end

endmodule
