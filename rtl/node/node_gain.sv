// Gain, rounding and saturation of one interpolated sample pair
module node_gain (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                in_valid,
    input  logic signed [17:0]  in_i,
    input  logic signed [17:0]  in_q,
    input  logic signed [15:0]  gain,
    output logic                out_valid,
    output logic signed [15:0]  out_i,
    output logic signed [15:0]  out_q,
    output logic                busy
);

    // 2731 / 2^24 is 16 / (6 * 2^14) to within 0.02 %
    localparam logic signed [12:0] SCALE = 13'sd2731;
    localparam logic signed [45:0] ROUNDING = 46'sd8388608;

    logic [2:0]         valid;
    logic signed [33:0] gained_i;
    logic signed [33:0] gained_q;
    logic signed [21:0] scaled_i;
    logic signed [21:0] scaled_q;

    logic signed [45:0] rounded_i;
    logic signed [45:0] rounded_q;

    assign rounded_i = gained_i * SCALE + ROUNDING;
    assign rounded_q = gained_q * SCALE + ROUNDING;

    function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
        if (value > 22'sd32767) begin
            return 16'sh7FFF;
        end else if (value < -22'sd32768) begin
            return 16'sh8000;
        end else begin
            return value[15:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            gained_i <= '0;
            gained_q <= '0;
            scaled_i <= '0;
            scaled_q <= '0;
            out_i <= '0;
            out_q <= '0;
        end else begin
            valid <= {valid[1:0], in_valid};
            gained_i <= in_i * gain;
            gained_q <= in_q * gain;
            scaled_i <= 22'(rounded_i >>> 24);
            scaled_q <= 22'(rounded_q >>> 24);
            out_i <= saturate(scaled_i);
            out_q <= saturate(scaled_q);
        end
    end

    assign out_valid = valid[2];
    assign busy = |valid;

endmodule
