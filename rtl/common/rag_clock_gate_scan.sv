// Latch-based clock gate with a test enable, for register groups below a root gate
module rag_clock_gate_scan (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    sg13g2_slgcp_1 u_icg (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
