`timescale 1ns/1ps
// Array faults of the two-port SRAM macro, for the memory self-test runs.
//
// Bound to the macro by its module name beside the pin rule monitor, so the
// same fault acts on the RTL and on the netlists. The bench chooses one fault
// through rag_sram_monitor_pkg: the macro by its short name (u_node2.u_bank1,
// u_out_fifo.u_buffer, or u_node0.* for both banks of a partition), the kind,
// the row, the bit and the value. The fault
// edits the kit model's array by its instance names, after each write has
// landed: a port A write is seen at the rising edge on the pins that BIST_EN
// selects, and the array is corrected at the falling edge that follows, before
// any later read. Kinds, as model/rag_model.py (FaultyArray) predicts them:
//
// - stuck: the bit of the row always holds the value;
// - transition: the bit of the row cannot change to the value;
// - alias: the row and the row above share their cells, so a write to either
//   writes both;
// - coupling: a write that raises the bit of the row sets the same bit of
//   the row above to the value.
module rag_sram_fault (
    input logic        A_CLK,
    input logic        A_MEN,
    input logic        A_WEN,
    input logic [8:0]  A_ADDR,
    input logic        A_BIST_EN,
    input logic        A_BIST_MEN,
    input logic        A_BIST_WEN,
    input logic [8:0]  A_BIST_ADDR
);
    import rag_sram_monitor_pkg::*;

    string short_name;
    bit    written = 1'b0;
    logic  [8:0]  written_row;
    logic         old_bit;

    function automatic string strip(input string name, input string part, input bit front);
        int length;
        length = part.len();
        if (name.len() <= length) return name;
        if (front && name.substr(0, length - 1) == part) return name.substr(length, name.len() - 1);
        if (!front && name.substr(name.len() - length, name.len() - 1) == part) return name.substr(0, name.len() - length - 1);
        return name;
    endfunction

    // Instance path without the bench, the macro and this model, with the
    // escapes and separators that a netlist gives its flattened names
    string path;

    initial begin
        path = $sformatf("%m");
        short_name = "";
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] == "/") begin
                short_name = {short_name, "."};
            end else if (path[i] != "\\" && path[i] != " ") begin
                short_name = {short_name, string'(path[i])};
            end
        end
        short_name = strip(short_name, "rag_tb.dut.", 1'b1);
        short_name = strip(short_name, ".u_sram_fault", 1'b0);
        short_name = strip(short_name, ".u_macro", 1'b0);
        fault_macros[short_name] = 1'b1;
    end

    // Armed only while the bench names this macro, so that the edges of the
    // other macros and of runs without a fault cost one test of a bit. The
    // write of each rising edge is taken on the pins that the macro selects,
    // and the array is corrected at the falling edge after it.
    bit armed = 1'b0;

    always @(fault_kind or fault_macro) begin
        armed = fault_kind != FAULT_NONE && fault_name_matches(short_name, fault_macro);
    end

    always @(posedge A_CLK) begin
        if (armed) begin
            if (A_BIST_EN === 1'b1) begin
                written = A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1;
                written_row = A_BIST_ADDR;
            end else begin
                written = A_MEN === 1'b1 && A_WEN === 1'b1;
                written_row = A_ADDR;
            end
            old_bit = RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row][fault_bit];
        end
    end

    always @(negedge A_CLK) begin
        if (armed) begin
            case (fault_kind)
                FAULT_STUCK: begin
                    if (RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row][fault_bit] !== fault_value) begin
                        RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row][fault_bit] = fault_value;
                        fault_hits++;
                    end
                end
                FAULT_TRANSITION: begin
                    if (written && written_row == 9'(fault_row) && (old_bit === ~fault_value)
                        && RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row][fault_bit] === fault_value) begin
                        RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row][fault_bit] = old_bit;
                        fault_hits++;
                    end
                end
                FAULT_ALIAS: begin
                    if (written && written_row == 9'(fault_row)) begin
                        RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row + 1] =
                            RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row];
                        fault_hits++;
                    end else if (written && written_row == 9'(fault_row + 1)) begin
                        RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row] =
                            RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row + 1];
                        fault_hits++;
                    end
                end
                FAULT_COUPLING: begin
                    if (written && written_row == 9'(fault_row) && old_bit === 1'b0
                        && RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row][fault_bit] === 1'b1) begin
                        RM_IHPSG13_2P_512x32_c2_bm_bist.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_row + 1][fault_bit] = fault_value;
                        fault_hits++;
                    end
                end
                default: ;
            endcase
        end
    end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist rag_sram_fault u_sram_fault (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_ADDR      (A_ADDR),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_ADDR (A_BIST_ADDR)
);
