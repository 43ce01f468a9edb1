// Additive descrambler, x^15 + x^14 + 1, reseeded from word 0 of every frame
module node_descrambler (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [5:0]  in_index,
    input  logic [31:0] in_data,
    input  logic        in_cut,
    input  logic        in_header_ok,

    output logic        out_valid,
    output logic [5:0]  out_index,
    output logic [31:0] out_data,
    output logic        out_cut,
    output logic        out_header_ok,
    output logic        busy
);

    logic [14:0] state;
    logic [31:0] key;
    logic [14:0] next_state;
    logic        payload;

    // Key bit j is s[14] ^ s[13] after j shifts, bit 0 first
    always_comb begin
        logic [14:0] shifter;
        shifter = state;
        for (int j = 0; j < 32; j++) begin
            key[j] = shifter[14] ^ shifter[13];
            shifter = {shifter[13:0], key[j]};
        end
        next_state = shifter;
    end

    assign payload = (in_index >= 6'd2) && (in_index <= 6'd49);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= '0;
            out_valid <= 1'b0;
            out_index <= '0;
            out_data <= '0;
            out_cut <= 1'b0;
            out_header_ok <= 1'b0;
        end else begin
            out_valid <= in_valid;
            if (in_valid) begin
                out_index <= in_index;
                out_cut <= in_cut;
                out_header_ok <= in_header_ok;
                out_data <= payload ? (in_data ^ key) : in_data;
                if (in_index == 6'd0) begin
                    state <= in_data[14:0];
                end else if (payload) begin
                    state <= next_state;
                end
            end
        end
    end

    assign busy = out_valid;

endmodule
