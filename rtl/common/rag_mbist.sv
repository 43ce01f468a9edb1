// Memory self-test of the SRAMs of one level, all tested in parallel through
// their BIST pins. It runs March C- twice, first with a solid background and
// then with one that alternates between neighbouring bits and rows. Each macro
// makes one access a cycle, and in a read-write element a row is read at one
// edge and written at the next, so no read ever meets the write of its row.
// The read data is compared one cycle after each read and the result is
// registered, and the first failing read of the level is kept with its row and
// bank a cycle later.
module rag_mbist #(
    parameter int BANKS = 2,
    parameter bit DATA_STAGE = 0
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  active,
    input  logic                  start,
    output logic                  finish,
    output logic                  done,
    output logic [BANKS-1:0]      fail,
    output logic [8:0]            fail_row,
    output logic                  fail_bank,

    output logic                  bist_enable,
    output logic                  bist_write,
    output logic                  bist_read,
    output logic [8:0]            bist_addr,
    output logic [31:0]           bist_data,
    input  logic [32*BANKS-1:0]   read_data
);

    typedef enum logic [2:0] {
        IDLE,
        RUN,
        DRAIN,
        SETTLE,
        HOLD,
        LEAVE
    } state_t;

    localparam logic [31:0] CHECKERBOARD = 32'h5555_5555;
    localparam logic [2:0]  LAST_ELEMENT = 3'd5;

    state_t     state;
    logic       background;
    logic [2:0] element;
    logic [8:0] count;
    logic       phase;
    logic       bist_one;
    logic       bist_background;

    logic       check_valid;
    logic [8:0] check_row;
    logic       check_one;
    logic       check_background;

    // Controller clock
    logic clock_enable;
    logic clock;

    assign clock_enable = active | ~rst_n;

    rag_clock_gate_scan u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gclk        (clock)
    );

    // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    logic       read_write;
    logic       descending;
    logic       access_read;
    logic       access_one;
    logic [8:0] access_row;
    logic       last_row;
    logic       last_access;

    assign read_write = element != 3'd0 && element != LAST_ELEMENT;
    assign descending = element == 3'd3 || element == 3'd4;
    assign access_read = element == LAST_ELEMENT || (read_write && !phase);
    assign access_one = access_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign access_row = descending ? ~count : count;
    assign last_row = count == 9'd511;
    assign last_access = background && element == LAST_ELEMENT && last_row;

    // Sequence
    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            background <= 1'b0;
            element <= '0;
            count <= '0;
            phase <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= RUN;
                        background <= 1'b0;
                        element <= '0;
                        count <= '0;
                        phase <= 1'b0;
                    end
                end
                RUN: begin
                    if (read_write && !phase) begin
                        phase <= 1'b1;
                    end else begin
                        phase <= 1'b0;
                        count <= count + 9'd1;
                        if (last_row) begin
                            if (element == LAST_ELEMENT) begin
                                element <= '0;
                                background <= 1'b1;
                            end else begin
                                element <= element + 3'd1;
                            end
                        end
                        if (last_access) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    state <= SETTLE;
                end
                SETTLE: begin
                    state <= DATA_STAGE ? HOLD : LEAVE;
                end
                HOLD: begin
                    state <= LEAVE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign finish = state == LEAVE;

    // Access registers
    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_addr <= '0;
            bist_one <= 1'b0;
            bist_background <= 1'b0;
        end else begin
            bist_write <= state == RUN && !access_read;
            bist_read <= state == RUN && access_read;
            if (state == RUN) begin
                bist_addr <= access_row;
                bist_one <= access_one;
                bist_background <= background;
            end
        end
    end

    assign bist_data = (bist_background ? CHECKERBOARD ^ {32{bist_addr[0]}} : 32'd0) ^ {32{bist_one}};

    // The macro's rule wants no access at the edges on both sides of a change
    // of BIST_EN. A core reset clears the access registers at once, and this
    // register only at the next edge in reset, so it has no asynchronous reset.
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
        end else if (state == IDLE && start) begin
            bist_enable <= 1'b1;
        end else if (state == LEAVE) begin
            bist_enable <= 1'b0;
        end
    end

    // Compare
    // The macro's read data arrives late in the cycle and its pins spread
    // along the macro's edge, so the cycle after the read only compares each
    // byte into a register, and the bytes are joined a cycle later. Where the
    // macro's clock comes later than the controller's, as at the top, the
    // read word is registered first and compared a cycle after that.
    logic [32*BANKS-1:0] word;
    logic                word_valid;
    logic [8:0]          word_row;
    logic                word_one;
    logic                word_background;
    logic [31:0]         expected;
    logic [4*BANKS-1:0]  mismatch;
    logic [4*BANKS-1:0]  compare_bytes;
    logic [BANKS-1:0]    compare_fail;
    logic [8:0]          compare_row;

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            check_row <= '0;
            check_one <= 1'b0;
            check_background <= 1'b0;
        end else begin
            check_valid <= bist_read;
            if (bist_read) begin
                check_row <= bist_addr;
                check_one <= bist_one;
                check_background <= bist_background;
            end
        end
    end

    if (DATA_STAGE) begin : g_word
        always_ff @(posedge clock or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
                word_valid <= 1'b0;
                word_row <= '0;
                word_one <= 1'b0;
                word_background <= 1'b0;
            end else begin
                word_valid <= check_valid;
                if (check_valid) begin
                    word <= read_data;
                    word_row <= check_row;
                    word_one <= check_one;
                    word_background <= check_background;
                end
            end
        end
    end else begin : g_direct
        assign word = read_data;
        assign word_valid = check_valid;
        assign word_row = check_row;
        assign word_one = check_one;
        assign word_background = check_background;
    end

    assign expected = (word_background ? CHECKERBOARD ^ {32{word_row[0]}} : 32'd0) ^ {32{word_one}};

    for (genvar b = 0; b < 4 * BANKS; b++) begin : g_compare
        assign mismatch[b] = word_valid && word[8*b +: 8] != expected[8*(b%4) +: 8];
    end

    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            compare_bytes <= '0;
            compare_row <= '0;
        end else begin
            compare_bytes <= mismatch;
            compare_row <= word_row;
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_join
        assign compare_fail[b] = |compare_bytes[4*b +: 4];
    end

    // Results
    always_ff @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            fail <= '0;
            fail_row <= '0;
            fail_bank <= 1'b0;
        end else if (state == IDLE && start) begin
            done <= 1'b0;
            fail <= '0;
            fail_row <= '0;
            fail_bank <= 1'b0;
        end else begin
            fail <= fail | compare_fail;
            if (fail == '0 && compare_fail != '0) begin
                fail_row <= compare_row;
                fail_bank <= !compare_fail[0];
            end
            if (state == LEAVE) begin
                done <= 1'b1;
            end
        end
    end

endmodule
