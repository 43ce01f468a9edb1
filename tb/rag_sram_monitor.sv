`timescale 1ns/1ps
// Pin rules of the two-port SRAM macro, checked at every macro of the design.
//
// The monitor is bound to the macro by its module name, so the same source
// checks the RTL (where the wrapper rag_sram_2p instantiates the macro) and
// the netlists (where the macro stands alone). It reads only the macro's
// pins, except for the model's read register, whose complement it forces
// onto B_DOUT after a read that meets a write of its address on the same
// edge. The rules are those of doc/specification.rst, section "Memories",
// with the BIST pins of the memory self-test ("RM_IHPSG13_2P_512x32_c2_bm_bist
// datasheet", Operation Tables):
//
// - With scan_mode high, neither MEN pin nor BIST_MEN pin nor BIST_EN is high
//   at a rising clock edge.
// - BIST_EN is high only inside a self-test window, which the bench opens
//   before a start that it expects to be accepted and closes once RUNNING
//   reads 0 (or at the first edge of a core reset). Before the first core
//   reset has ended the flop behind it has no defined value, so the rule waits.
// - At the edges on both sides of a change of a port's BIST_EN, neither its
//   MEN nor its BIST_MEN is high (the datasheet's note: one cycle before and
//   after a change of BIST_EN no read, write or write-through).
// - A_DLY and B_DLY are 1, A_REN, B_WEN, A_BIST_REN, B_BIST_WEN, B_BIST_DIN and
//   B_BIST_BM are 0, A_BM and A_BIST_BM are all ones, A_BIST_EN equals
//   B_BIST_EN, and the four clock pins are one clock.
// - A port B read of the address that port A writes on the same edge has no
//   defined result ("RM_IHPSG13_2P_512x32_c2_bm_bist" datasheet,
//   Introduction: no conflict handling), on whichever pins BIST_EN selects.
//   The kit's model returns the old word, so the monitor returns, for that
//   read alone, a word that differs from both the old and the written word,
//   and any use of it fails the bench's end-to-end checks. +sram_corrupt=0
//   turns the corruption off (the count stays), and +sram_show prints each
//   such read.
//
// The bench sets scan_mode, power_up and test_window here, and prints the
// counts of every macro before its verdict; a rule violation counts as a
// bench error. The fault model (tb/rag_sram_fault.sv) takes its settings from
// this package too.
package rag_sram_monitor_pkg;
    bit scan_mode;
    bit power_up = 1'b1;
    bit test_window = 1'b0;
    bit corrupt_enable = 1'b1;
    int unsigned same_edge_reads [string];
    int unsigned scan_edges [string];
    int unsigned read_edges [string];
    int unsigned test_accesses [string];
    int unsigned violations [string];

    // Array fault
    localparam int FAULT_NONE = 0;
    localparam int FAULT_STUCK = 1;
    localparam int FAULT_TRANSITION = 2;
    localparam int FAULT_ALIAS = 3;
    localparam int FAULT_COUPLING = 4;
    int    fault_kind = FAULT_NONE;
    string fault_macro = "";
    int    fault_row = 0;
    int    fault_bit = 0;
    bit    fault_value = 1'b0;
    int unsigned fault_hits = 0;
    bit    fault_macros [string];

    // Whether a fault model's macro name answers the bench's name. Both are
    // paths below the design, split at dots and compared from the end. The
    // gate-level runs flatten a netlist level into escaped names and prefix
    // them (u_u_node1.u_bank0 in the top's netlist, u_node1.u_u_bank0 in the
    // partition's), so each part of the bench's name must end the macro's
    // part, and a * part stands for any.
    function automatic bit fault_name_matches(input string macro, input string name);
        string macro_parts [$];
        string name_parts [$];
        split_path(macro, macro_parts);
        split_path(name, name_parts);
        if (name_parts.size() == 0 || name_parts.size() > macro_parts.size()) return 1'b0;
        for (int i = 1; i <= name_parts.size(); i++) begin
            string part;
            string wanted;
            part = macro_parts[macro_parts.size() - i];
            wanted = name_parts[name_parts.size() - i];
            if (wanted == "*") continue;
            if (part.len() < wanted.len()) return 1'b0;
            if (part.substr(part.len() - wanted.len(), part.len() - 1) != wanted) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void split_path(input string path, output string parts [$]);
        string part;
        parts = {};
        part = "";
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] == ".") begin
                parts.push_back(part);
                part = "";
            end else begin
                part = {part, string'(path[i])};
            end
        end
        parts.push_back(part);
    endfunction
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
        test_accesses[macro_name] = 0;
        violations[macro_name] = 0;
    end

    function automatic void violation(input string rule);
        violations[macro_name]++;
        if (reported < 5) begin
            $display("ERROR @%0.3f ns: SRAM %s: %s", $realtime, macro_name, rule);
        end
        reported++;
    endfunction

    // BIST_EN and the enables of each port at the last edge
    logic       previous_a_select = 1'b0;
    logic       previous_b_select = 1'b0;
    bit         previous_a_enable = 1'b0;
    bit         previous_b_enable = 1'b0;

    always @(posedge B_CLK) begin
        bit same_edge;
        bit a_enable;
        bit b_enable;
        bit write_selected;
        bit read_selected;
        logic [8:0] write_row;
        logic [8:0] read_row;
        logic [31:0] write_word;
        if (A_CLK !== B_CLK || A_BIST_CLK !== B_CLK || B_BIST_CLK !== B_CLK) begin
            violation("A_CLK, A_BIST_CLK, B_CLK and B_BIST_CLK differ at a B_CLK edge");
        end
        if (A_DLY !== 1'b1 || B_DLY !== 1'b1) violation("A_DLY or B_DLY not tied to 1");
        if (A_REN !== 1'b0 || B_WEN !== 1'b0) violation("port A read enable or port B write enable not tied to 0");
        if (A_BIST_REN !== 1'b0 || B_BIST_WEN !== 1'b0) begin
            violation("A_BIST_REN or B_BIST_WEN not tied to 0");
        end
        if (A_BM !== '1 || A_BIST_BM !== '1) violation("A_BM or A_BIST_BM not tied to all ones");
        if (B_BIST_DIN !== '0 || B_BIST_BM !== '0) violation("B_BIST_DIN or B_BIST_BM not tied to 0");
        if (A_BIST_EN !== B_BIST_EN) violation($sformatf("A_BIST_EN %b and B_BIST_EN %b differ", A_BIST_EN, B_BIST_EN));

        a_enable = A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0;
        b_enable = B_MEN !== 1'b0 || B_BIST_MEN !== 1'b0;
        if (!power_up) begin
            if ((A_BIST_EN !== 1'b0 || B_BIST_EN !== 1'b0) && !test_window) begin
                violation("BIST_EN high outside a self-test");
            end
            if (A_BIST_EN !== previous_a_select && (a_enable || previous_a_enable)) begin
                violation($sformatf("A_BIST_EN changes from %b to %b with an enable of port A high at either edge",
                                    previous_a_select, A_BIST_EN));
            end
            if (B_BIST_EN !== previous_b_select && (b_enable || previous_b_enable)) begin
                violation($sformatf("B_BIST_EN changes from %b to %b with an enable of port B high at either edge",
                                    previous_b_select, B_BIST_EN));
            end
        end
        previous_a_select = A_BIST_EN;
        previous_b_select = B_BIST_EN;
        previous_a_enable = a_enable;
        previous_b_enable = b_enable;

        if (scan_mode === 1'b1) begin
            scan_edges[macro_name]++;
            if (A_MEN !== 1'b0 || B_MEN !== 1'b0) begin
                violation($sformatf("MEN high in scan mode (A_MEN %b, B_MEN %b)", A_MEN, B_MEN));
            end
            if ({A_BIST_EN, B_BIST_EN, A_BIST_MEN, B_BIST_MEN} !== 4'd0) begin
                violation($sformatf("BIST_EN or BIST_MEN high in scan mode (A %b %b, B %b %b)",
                                    A_BIST_EN, A_BIST_MEN, B_BIST_EN, B_BIST_MEN));
            end
        end

        if (A_BIST_EN === 1'b1) begin
            write_selected = A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1;
            write_row = A_BIST_ADDR;
            write_word = A_BIST_DIN;
        end else begin
            write_selected = A_MEN === 1'b1 && A_WEN === 1'b1;
            write_row = A_ADDR;
            write_word = A_DIN;
        end
        if (B_BIST_EN === 1'b1) begin
            read_selected = B_BIST_MEN === 1'b1 && B_BIST_REN === 1'b1;
            read_row = B_BIST_ADDR;
        end else begin
            read_selected = B_MEN === 1'b1 && B_REN === 1'b1;
            read_row = B_ADDR;
            if (read_selected) read_edges[macro_name]++;
        end
        if ((A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) || (B_BIST_EN === 1'b1 && B_BIST_MEN === 1'b1)) begin
            test_accesses[macro_name]++;
        end

        // A read at this edge ends the corruption of the last one, unless it
        // meets a write of its own address too.
        if (read_selected) begin
            same_edge = write_selected && write_row === read_row;
            if (same_edge) begin
                same_edge_reads[macro_name]++;
                if (show_reads) $display("SRAM %s: same-edge read of row %0d at %0.3f ns", macro_name, read_row, $realtime);
                written_word <= write_word;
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
