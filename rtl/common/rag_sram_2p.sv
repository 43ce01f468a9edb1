// Two-port 512x32 SRAM: port A writes, port B reads, one clock
module rag_sram_2p (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data,

    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_addr,
    input  logic [31:0] bist_data
);

    logic        write_enable;
    logic        read_enable;
    logic        test_select;
    logic        test_write;
    logic        test_read;
    logic [31:0] read_word;

    // In scan mode the macro is idle and its unknown read data never reaches a scan flop
    assign write_enable = wr_en & ~scan_mode;
    assign read_enable = rd_en & ~scan_mode;
    assign test_select = bist_enable & ~scan_mode;
    assign test_write = bist_write & ~scan_mode;
    assign test_read = bist_read & ~scan_mode;
    assign rd_data = read_word & {32{~scan_mode}};

    // The self-test uses the BIST pins, which the macro selects with BIST_EN,
    // so the functional pins keep their own paths.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (test_select),
        .A_BIST_MEN  (test_write),
        .A_BIST_WEN  (test_write),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_word),
        .B_BM        (32'd0),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (test_select),
        .B_BIST_MEN  (test_read),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (test_read),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
