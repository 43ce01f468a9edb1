`timescale 1ns/1ps
// Pin rules of the two-port SRAM macro, checked at every macro of the design.
//
// The monitor is bound to the macro by its module name, so the same source
// checks the RTL (where the wrapper rag_sram_2p instantiates the macro) and
// the netlists (where the macro stands alone). It reads only the macro's
// pins, except for the model's read register, whose complement it forces
// onto B_DOUT after a read that meets a write of its address on the same
// edge. The rules are those of doc/specification.rst, section "Memories":
//
// - With scan_mode high, neither MEN pin is high at a rising clock edge.
// - A_DLY and B_DLY are 1, every BIST input is 0, A_REN and B_WEN are 0 and
//   A_BM is all ones at every rising edge, and both ports share one clock.
// - A port B read of the address that port A writes on the same edge has no
//   defined result ("RM_IHPSG13_2P_512x32_c2_bm_bist" datasheet,
//   Introduction: no conflict handling). The kit's model returns the old
//   word, so the monitor returns, for that read alone, a word that differs
//   from both the old and the written word, and any use of it fails the
//   bench's end-to-end checks. +sram_corrupt=0 turns the corruption off (the
//   count stays), and +sram_show prints each such read.
//
// The bench sets scan_mode here from its own scan_mode, and prints the
// counts of every macro before its verdict; a rule violation counts as a
// bench error.
package rag_sram_monitor_pkg;
    bit scan_mode;
    bit corrupt_enable = 1'b1;
    int unsigned same_edge_reads [string];
    int unsigned scan_edges [string];
    int unsigned read_edges [string];
    int unsigned violations [string];
endpackage

module rag_sram_monitor (
    input logic        A_CLK,
    input logic        A_MEN,
    input logic        A_WEN,
    input logic        A_REN,
    input logic [8:0]  A_ADDR,
    input logic [31:0] A_DIN,
    input logic [31:0] A_BM,
    input logic        A_DLY,
    input logic        A_BIST_CLK,
    input logic        A_BIST_EN,
    input logic        A_BIST_MEN,
    input logic        A_BIST_WEN,
    input logic        A_BIST_REN,
    input logic [8:0]  A_BIST_ADDR,
    input logic [31:0] A_BIST_DIN,
    input logic [31:0] A_BIST_BM,
    input logic        B_CLK,
    input logic        B_MEN,
    input logic        B_WEN,
    input logic        B_REN,
    input logic [8:0]  B_ADDR,
    input logic [31:0] B_DIN,
    input logic [31:0] B_BM,
    input logic        B_DLY,
    input logic        B_BIST_CLK,
    input logic        B_BIST_EN,
    input logic        B_BIST_MEN,
    input logic        B_BIST_WEN,
    input logic        B_BIST_REN,
    input logic [8:0]  B_BIST_ADDR,
    input logic [31:0] B_BIST_DIN,
    input logic [31:0] B_BIST_BM
);
    import rag_sram_monitor_pkg::*;

    string macro_name = $sformatf("%m");
    int    corrupt_arg;
    bit    show_reads = 1'b0;
    bit    corrupting = 1'b0;
    logic  [31:0] written_word = '0;
    logic  [31:0] old_word;
    logic  [31:0] bad_word;
    int unsigned  reported = 0;

    initial begin
        // The name of the macro instance, without this monitor's own
        if (macro_name.len() > 15 && macro_name.substr(macro_name.len() - 15, macro_name.len() - 1) == ".u_sram_monitor") begin
            macro_name = macro_name.substr(0, macro_name.len() - 16);
        end
        show_reads = $test$plusargs("sram_show");
        if ($value$plusargs("sram_corrupt=%d", corrupt_arg)) begin
            corrupt_enable = corrupt_arg != 0;
        end
        same_edge_reads[macro_name] = 0;
        scan_edges[macro_name] = 0;
        read_edges[macro_name] = 0;
        violations[macro_name] = 0;
    end

    function automatic void violation(input string rule);
        violations[macro_name]++;
        if (reported < 5) begin
            $display("ERROR @%0.3f ns: SRAM %s: %s", $realtime, macro_name, rule);
        end
        reported++;
    endfunction

    always @(posedge B_CLK) begin
        bit same_edge;
        if (A_CLK !== B_CLK) violation("A_CLK and B_CLK differ at a B_CLK edge");
        if (A_DLY !== 1'b1 || B_DLY !== 1'b1) violation("A_DLY or B_DLY not tied to 1");
        if ({A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN} !== 5'd0 ||
            {B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN} !== 5'd0 ||
            {A_BIST_ADDR, A_BIST_DIN, A_BIST_BM} !== '0 || {B_BIST_ADDR, B_BIST_DIN, B_BIST_BM} !== '0) begin
            violation("a BIST input not tied to 0");
        end
        if (A_REN !== 1'b0 || B_WEN !== 1'b0) violation("port A read enable or port B write enable not tied to 0");
        if (A_BM !== '1) violation("port A bit mask not tied to all ones");
        if (scan_mode === 1'b1) begin
            scan_edges[macro_name]++;
            if (A_MEN !== 1'b0 || B_MEN !== 1'b0) begin
                violation($sformatf("MEN high in scan mode (A_MEN %b, B_MEN %b)", A_MEN, B_MEN));
            end
        end
        // A read at this edge ends the corruption of the last one, unless it
        // meets a write of its own address too.
        if (B_MEN === 1'b1 && B_REN === 1'b1) begin
            read_edges[macro_name]++;
            same_edge = A_MEN === 1'b1 && A_WEN === 1'b1 && A_ADDR === B_ADDR;
            if (same_edge) begin
                same_edge_reads[macro_name]++;
                if (show_reads) $display("SRAM %s: same-edge read of row %0d at %0.3f ns", macro_name, B_ADDR, $realtime);
                written_word <= A_DIN;
            end
            corrupting <= same_edge && corrupt_enable;
        end
    end

    // The model's read register holds the old word after a same-edge read.
    // The returned word differs from it and from the written word.
    assign old_word = RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.dr_b_r;
    assign bad_word = (~old_word !== written_word) ? ~old_word : old_word ^ 32'd1;

    always @(corrupting) begin
        if (corrupting) begin
            force RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT = bad_word;
        end else begin
            release RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT;
        end
    end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist rag_sram_monitor u_sram_monitor (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_DLY       (A_DLY),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_DLY       (B_DLY),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
);
