// Two-stage synchronizer
module rag_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule

// View of the other domain's reset. The first flop is cleared by that reset at
// once, so even a short pulse is seen, and its value reaches the output only
// through two more flops of this clock. Every register behind the view then
// sees the reset arrive and leave at the same edge.
module rag_reset_view (
    input  logic clk,
    input  logic other_reset_n,
    output logic alive
);

    logic seen;
    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge other_reset_n) begin
        if (!other_reset_n) begin
            seen <= 1'b0;
        end else begin
            seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        stage1 <= seen;
        stage2 <= stage1;
    end

    assign alive = stage2;

endmodule
