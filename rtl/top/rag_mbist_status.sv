// Start and status of the memory self-test of the whole block. A request is
// accepted only while the output datapath is idle and no test runs. It then
// starts the top's own controller and sends a start pulse to the four
// partitions, and the test runs until each of the five levels reports done,
// when its fail bits and first failing row are taken.
module rag_mbist_status (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         request,
    input  logic         datapath_idle,
    output logic         active,
    output logic         node_start,
    output logic         top_start,

    input  logic [3:0]   node_done,
    input  logic [7:0]   node_fail,
    input  logic [35:0]  node_fail_row,
    input  logic [3:0]   node_fail_bank,
    input  logic         top_done,
    input  logic         top_fail,
    input  logic [8:0]   top_fail_row,

    output logic [31:0]  status,
    output logic [31:0]  rows01,
    output logic [31:0]  rows23,
    output logic [31:0]  rows_buffer
);

    logic       accept;
    logic       refused;
    logic [3:0] node_done_seen;
    logic [4:0] level_done;
    logic [4:0] level_started;
    logic [4:0] level_finished;
    logic [8:0] fail;
    logic [9:0] first_fail [4];
    logic [8:0] buffer_first_fail;

    assign accept = request & datapath_idle & ~active;

    // Test flag and start pulses on the free clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            node_start <= 1'b0;
            top_start <= 1'b0;
        end else begin
            node_start <= accept;
            top_start <= accept;
            if (accept) begin
                active <= 1'b1;
            end else if (&level_done) begin
                active <= 1'b0;
            end
        end
    end

    // Status clock
    logic status_enable;
    logic status_clock;

    // Open in reset too, so that the status takes its reset at a clock edge
    // in a simulation whose reset starts low
    assign status_enable = request | active | ~rst_n;

    rag_clock_gate_scan u_gate_status (
        .clk         (clk),
        .enable      (status_enable),
        .test_enable (scan_en),
        .gclk        (status_clock)
    );

    // A level has started once its done has fallen after the start, and has
    // finished when done rises again.
    assign level_finished = ~level_started & ~level_done & {top_done, node_done_seen};

    always_ff @(posedge status_clock or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
            node_done_seen <= '0;
            level_started <= '0;
            level_done <= '0;
            fail <= '0;
            for (int n = 0; n < 4; n++) begin
                first_fail[n] <= '0;
            end
            buffer_first_fail <= '0;
        end else begin
            node_done_seen <= node_done;
            if (accept) begin
                refused <= 1'b0;
                level_started <= '1;
                level_done <= '0;
                fail <= '0;
                for (int n = 0; n < 4; n++) begin
                    first_fail[n] <= '0;
                end
                buffer_first_fail <= '0;
            end else begin
                if (request) begin
                    refused <= 1'b1;
                end
                level_started <= level_started & {top_done, node_done_seen};
                level_done <= level_done | level_finished;
                for (int n = 0; n < 4; n++) begin
                    if (level_finished[n]) begin
                        fail[2*n +: 2] <= node_fail[2*n +: 2];
                        first_fail[n] <= {node_fail_bank[n], node_fail_row[9*n +: 9]};
                    end
                end
                if (level_finished[4]) begin
                    fail[8] <= top_fail;
                    buffer_first_fail <= top_fail_row;
                end
            end
        end
    end

    assign status = {7'd0, fail, 6'd0, refused, active, 3'd0, level_done};
    assign rows01 = {6'd0, first_fail[1], 6'd0, first_fail[0]};
    assign rows23 = {6'd0, first_fail[3], 6'd0, first_fail[2]};
    assign rows_buffer = {23'd0, buffer_first_fail};

endmodule
