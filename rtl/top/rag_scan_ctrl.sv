// Test clock phase ring and the five group shift clocks
module rag_scan_ctrl (
    input  logic       test_clk,
    input  logic       rst_n,
    input  logic       scan_mode,
    input  logic       scan_en,
    output logic [3:0] shift_clk_node,
    output logic       shift_clk_top
);

    logic [4:0] phase;
    logic [4:0] gate_enable;

    // Phase ring, not scanned
    // The ring rests in phase 0 outside scan mode, so group g shifts on test
    // clock edges 5k + g + 1 after scan_mode rises. Phase 0 is also entered
    // whenever phases 0 to 3 are all clear, so a corrupted state returns to a
    // single hot bit within five cycles.
    always_ff @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 5'b00001;
        end else if (!scan_mode) begin
            phase <= 5'b00001;
        end else begin
            phase <= {phase[3:0], ~|phase[3:0]};
        end
    end

    // Shift opens one group a phase, capture opens all in phase 0
    always_comb begin
        if (!scan_mode) begin
            gate_enable = 5'b00000;
        end else if (scan_en) begin
            gate_enable = phase;
        end else begin
            gate_enable = {5{phase[0]}};
        end
    end

    rag_clock_gate u_gate_node0 (
        .clk    (test_clk),
        .enable (gate_enable[0]),
        .gclk   (shift_clk_node[0])
    );

    rag_clock_gate u_gate_node1 (
        .clk    (test_clk),
        .enable (gate_enable[1]),
        .gclk   (shift_clk_node[1])
    );

    rag_clock_gate u_gate_node2 (
        .clk    (test_clk),
        .enable (gate_enable[2]),
        .gclk   (shift_clk_node[2])
    );

    rag_clock_gate u_gate_node3 (
        .clk    (test_clk),
        .enable (gate_enable[3]),
        .gclk   (shift_clk_node[3])
    );

    rag_clock_gate u_gate_top (
        .clk    (test_clk),
        .enable (gate_enable[4]),
        .gclk   (shift_clk_top)
    );

endmodule
