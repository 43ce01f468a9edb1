// The deframer numbers the words of each link frame from node_sof and passes
// words 0 to 50 on, one stage later. A node_sof inside an open frame starts a
// new frame and flags the old one as cut short. Until the first node_sof after
// a restart every word is ignored, and so is every word after word 50.
module node_deframer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enabled,
    input  logic        restart,

    input  logic [31:0] link_data,
    input  logic        link_valid,
    input  logic        link_sof,

    output logic        word_valid,
    output logic [5:0]  word_index,
    output logic [31:0] word_data,
    output logic        word_cut,
    output logic        header_ok,
    output logic        busy
);

    logic       open;
    logic [5:0] index;

    logic starting;
    logic continuing;

    assign starting = enabled & ~restart & link_valid & link_sof;
    assign continuing = enabled & ~restart & link_valid & ~link_sof & open;

    // Frame position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            index <= '0;
        end else if (restart || !enabled) begin
            open <= 1'b0;
            index <= '0;
        end else if (starting) begin
            open <= 1'b1;
            index <= '0;
        end else if (continuing) begin
            index <= index + 6'd1;
            open <= (index != 6'd49);
        end
    end

    // Word stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_index <= '0;
            word_data <= '0;
            word_cut <= 1'b0;
            header_ok <= 1'b0;
        end else begin
            word_valid <= starting | continuing;
            if (starting || continuing) begin
                word_index <= starting ? 6'd0 : index + 6'd1;
                word_data <= link_data;
                word_cut <= starting & open;
                header_ok <= (link_data[31:16] == 16'hA55A) && (link_data[14:0] != 15'd0);
            end
        end
    end

    assign busy = word_valid;

endmodule
