// Latch-based clock gate
module rag_clock_gate (
    input  logic clk,
    input  logic enable,
    output logic gclk
);

    sg13g2_lgcp_1 u_icg (
        .CLK  (clk),
        .GATE (enable),
        .GCLK (gclk)
    );

endmodule
