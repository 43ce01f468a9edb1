// Horner evaluation of one Farrow polynomial at mu, two stages a step
module node_horner #(
    parameter int FARROW_ORDER = 3
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                in_valid,
    input  logic [9:0]          mu,
    input  logic signed [15:0]  a3,
    input  logic signed [15:0]  a2,
    input  logic signed [15:0]  a1,
    input  logic signed [15:0]  a0,
    output logic                out_valid,
    output logic signed [17:0]  result,
    output logic                busy
);

    // Delay lines for mu and the coefficients still to be added
    logic [5:0]         valid;
    logic [9:0]         mu_stage [4];
    logic signed [15:0] a1_stage [3];
    logic signed [15:0] a0_stage [5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            for (int i = 0; i < 4; i++) begin
                mu_stage[i] <= '0;
            end
            for (int i = 0; i < 3; i++) begin
                a1_stage[i] <= '0;
            end
            for (int i = 0; i < 5; i++) begin
                a0_stage[i] <= '0;
            end
        end else begin
            valid <= {valid[4:0], in_valid};
            mu_stage[0] <= mu;
            a1_stage[0] <= a1;
            a0_stage[0] <= a0;
            for (int i = 1; i < 4; i++) begin
                mu_stage[i] <= mu_stage[i-1];
            end
            for (int i = 1; i < 3; i++) begin
                a1_stage[i] <= a1_stage[i-1];
            end
            for (int i = 1; i < 5; i++) begin
                a0_stage[i] <= a0_stage[i-1];
            end
        end
    end

    logic signed [10:0] mu_first;
    logic signed [10:0] mu_second;

    assign mu_first = {1'b0, mu};
    assign mu_second = {1'b0, mu_stage[1]};

    logic signed [28:0] product_first;
    logic signed [17:0] partial_second;
    logic signed [28:0] product_second;
    logic signed [17:0] partial_third;

    generate
        if (FARROW_ORDER == 3) begin : g_cubic
            logic signed [15:0] a2_stage;
            logic signed [10:0] mu_third;
            logic signed [28:0] product_third;
            logic signed [17:0] partial_final;

            assign mu_third = {1'b0, mu_stage[3]};

            // h2 = a2 + a3 mu, h1 = a1 + h2 mu, h0 = a0 + h1 mu
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    a2_stage <= '0;
                    product_first <= '0;
                    partial_second <= '0;
                    product_second <= '0;
                    partial_third <= '0;
                    product_third <= '0;
                    partial_final <= '0;
                end else begin
                    a2_stage <= a2;
                    product_first <= a3 * mu_first;
                    partial_second <= 18'(a2_stage) + 18'(product_first >>> 10);
                    product_second <= partial_second * mu_second;
                    partial_third <= 18'(a1_stage[2]) + 18'(product_second >>> 10);
                    product_third <= partial_third * mu_third;
                    partial_final <= 18'(a0_stage[4]) + 18'(product_third >>> 10);
                end
            end

            assign result = partial_final;
        end else begin : g_quadratic
            logic signed [17:0] delayed_result [2];

            // h1 = a1 + a2 mu, h0 = a0 + h1 mu, then two stages to keep the latency
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_first <= '0;
                    partial_second <= '0;
                    product_second <= '0;
                    partial_third <= '0;
                    delayed_result[0] <= '0;
                    delayed_result[1] <= '0;
                end else begin
                    product_first <= a2 * mu_first;
                    partial_second <= 18'(a1_stage[0]) + 18'(product_first >>> 10);
                    product_second <= partial_second * mu_second;
                    partial_third <= 18'(a0_stage[2]) + 18'(product_second >>> 10);
                    delayed_result[0] <= partial_third;
                    delayed_result[1] <= delayed_result[0];
                end
            end

            assign result = delayed_result[1];
        end
    endgenerate

    assign out_valid = valid[5];
    assign busy = |valid;

endmodule
