// Shift clock selection below a root gate
module rag_clock_mux (
    input  logic func_clk,
    input  logic shift_clk,
    input  logic scan_mode,
    output logic clk_out
);

    sg13g2_mux2_2 u_mux (
        .A0 (func_clk),
        .A1 (shift_clk),
        .S  (scan_mode),
        .X  (clk_out)
    );

endmodule
