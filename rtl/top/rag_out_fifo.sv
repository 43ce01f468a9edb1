// Output buffer and the up_* valid/ready port.
// Framer words are written into the SRAM and read back in order, a read being
// issued only for words written in an earlier cycle. Read data lands in a
// three-entry stage (the read register and a two-entry skid) ahead of the
// output register, whose load enable is up_ready itself. Reads are issued on
// registered occupancy only, so up_ready never reaches the SRAM, and the
// stage can absorb every word in flight when up_ready falls.
module rag_out_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    input  logic        write_valid,
    input  logic [31:0] write_data,

    output logic [31:0] up_data,
    output logic        up_valid,
    output logic        up_sof,
    output logic        up_eof,
    input  logic        up_ready,

    output logic        transfer,
    output logic        frame_done,
    output logic        busy,

    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_data,
    output logic [31:0] bist_read_data
);

    localparam int STAGE_DEPTH = 3;
    localparam logic [6:0] LAST_WORD = 7'd66;

    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic [6:0]  read_word;
    logic        read_issue;
    logic        read_pending;
    logic        pending_sof;
    logic        pending_eof;
    logic [31:0] read_data;

    logic [33:0] stage [STAGE_DEPTH];
    logic [1:0]  stage_head;
    logic [1:0]  stage_tail;
    logic [1:0]  stage_count;
    logic        stage_push;
    logic        stage_pop;
    logic        output_load;
    logic [33:0] head_word;

    // Buffer memory
    rag_sram_2p u_buffer (
        .clk       (clk),
        .scan_mode (scan_mode),
        .wr_en     (write_valid),
        .wr_addr   (write_pointer),
        .wr_data   (write_data),
        .rd_en     (read_issue),
        .rd_addr   (read_pointer),
        .rd_data   (read_data),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data)
    );

    assign bist_read_data = read_data;

    // Write side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (write_valid) begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    // Read issue against registered occupancy
    assign read_issue = (read_pointer != write_pointer) && ({1'b0, stage_count} + {2'd0, read_pending} < 3'(STAGE_DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_word <= '0;
            read_pending <= 1'b0;
            pending_sof <= 1'b0;
            pending_eof <= 1'b0;
        end else begin
            read_pending <= read_issue;
            if (read_issue) begin
                read_pointer <= read_pointer + 9'd1;
                read_word <= read_word == LAST_WORD ? 7'd0 : read_word + 7'd1;
                pending_sof <= read_word == 7'd0;
                pending_eof <= read_word == LAST_WORD;
            end
        end
    end

    // Read register and skid
    // The SRAM read data goes straight into the stage registers. Its access
    // time at the slow corner takes most of the cycle, so no logic may be
    // added in front of them.
    assign output_load = up_ready | ~up_valid;
    assign stage_push = read_pending;
    assign stage_pop = output_load & (stage_count != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < STAGE_DEPTH; k++) begin
                stage[k] <= '0;
            end
            stage_head <= '0;
            stage_tail <= '0;
            stage_count <= '0;
        end else begin
            if (stage_push) begin
                stage[stage_tail] <= {pending_sof, pending_eof, read_data};
                stage_tail <= stage_tail == 2'd2 ? 2'd0 : stage_tail + 2'd1;
            end
            if (stage_pop) begin
                stage_head <= stage_head == 2'd2 ? 2'd0 : stage_head + 2'd1;
            end
            if (stage_push && !stage_pop) begin
                stage_count <= stage_count + 2'd1;
            end else if (!stage_push && stage_pop) begin
                stage_count <= stage_count - 2'd1;
            end
        end
    end

    always_comb begin
        case (stage_head)
            2'd0: head_word = stage[0];
            2'd1: head_word = stage[1];
            default: head_word = stage[2];
        endcase
    end

    // Output register, loaded by up_ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up_valid <= 1'b0;
            up_sof <= 1'b0;
            up_eof <= 1'b0;
            up_data <= '0;
        end else if (output_load) begin
            up_valid <= stage_count != 2'd0;
            up_sof <= head_word[33] & (stage_count != 2'd0);
            up_eof <= head_word[32] & (stage_count != 2'd0);
            up_data <= head_word[31:0];
        end
    end

    assign transfer = up_valid & up_ready;
    assign frame_done = transfer & up_eof;
    assign busy = (read_pointer != write_pointer) | read_pending | (stage_count != 2'd0) | up_valid;

endmodule
