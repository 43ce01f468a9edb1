// The interpolator registers the two bank words of a release and keeps the
// last four buffer words taken, each with the validity it had when taken.
// The four-pair window is read from them at one of four bit offsets, and a
// window with any pair missing is replaced by zeros. The Farrow coefficients
// are then evaluated at mu in Horner form, one multiply and one add stage per
// step, for I and Q side by side.
module node_farrow #(
    parameter int FARROW_ORDER = 3
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                release_valid,
    input  logic                release_void,
    input  logic [9:0]          release_mu,
    input  logic [1:0]          release_offset,
    input  logic [1:0]          release_take,
    input  logic                release_first,
    input  logic                release_word_ok0,
    input  logic                release_word_ok1,
    input  logic [31:0]         bank0_word,
    input  logic [31:0]         bank1_word,

    output logic                sample_valid,
    output logic signed [17:0]  sample_i,
    output logic signed [17:0]  sample_q,
    output logic                busy
);

    // Read register
    logic        read_valid;
    logic        read_void;
    logic [9:0]  read_mu;
    logic [1:0]  read_offset;
    logic [1:0]  read_take;
    logic        read_first;
    logic        read_ok0;
    logic        read_ok1;
    logic [31:0] read_word0;
    logic [31:0] read_word1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_void <= 1'b0;
            read_mu <= '0;
            read_offset <= '0;
            read_take <= '0;
            read_first <= 1'b0;
            read_ok0 <= 1'b0;
            read_ok1 <= 1'b0;
        end else begin
            read_valid <= release_valid;
            if (release_valid) begin
                read_void <= release_void;
                read_mu <= release_mu;
                read_offset <= release_offset;
                read_take <= release_take;
                read_first <= release_first;
                read_ok0 <= release_word_ok0;
                read_ok1 <= release_word_ok1;
            end
        end
    end

    // No load enable here, to keep the macro access path to a bare flop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word0 <= '0;
            read_word1 <= '0;
        end else begin
            read_word0 <= bank0_word;
            read_word1 <= bank1_word;
        end
    end

    // The word after the fetch position comes first, from either bank
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic        first_ok;
    logic        second_ok;

    assign first_word = read_first ? read_word1 : read_word0;
    assign second_word = read_first ? read_word0 : read_word1;
    assign first_ok = read_first ? read_ok1 : read_ok0;
    assign second_ok = read_first ? read_ok0 : read_ok1;

    // Kept words, oldest first. The window starts at bit 8 of the oldest word
    // at the earliest, so its low byte is not kept.
    logic [31:8] kept0;
    logic [31:0] kept1;
    logic [31:0] kept2;
    logic [31:0] kept3;
    logic [3:0]  kept_ok;
    logic [3:0]  held_ok;
    logic        window_valid;
    logic        window_void;
    logic [9:0]  window_mu;
    logic [1:0]  window_offset;

    assign held_ok = kept_ok & {4{~read_void}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept0 <= '0;
            kept1 <= '0;
            kept2 <= '0;
            kept3 <= '0;
            kept_ok <= '0;
            window_valid <= 1'b0;
            window_void <= 1'b0;
            window_mu <= '0;
            window_offset <= '0;
        end else begin
            window_valid <= read_valid;
            if (read_valid) begin
                window_void <= read_void;
                window_mu <= read_mu;
                window_offset <= read_offset;
                case (read_take)
                    2'd0: begin
                        kept_ok <= held_ok;
                    end
                    2'd1: begin
                        kept0 <= kept1[31:8];
                        kept1 <= kept2;
                        kept2 <= kept3;
                        kept3 <= first_word;
                        kept_ok <= {first_ok, held_ok[3:1]};
                    end
                    default: begin
                        kept0 <= kept2[31:8];
                        kept1 <= kept3;
                        kept2 <= first_word;
                        kept3 <= second_word;
                        kept_ok <= {second_ok, first_ok, held_ok[3:2]};
                    end
                endcase
            end
        end
    end

    // Window of pairs f-1, f, f+1, f+2 at bit 32 - 8 ((f-1) mod 4) of the kept
    // words. A pair is valid when every word holding one of its bits was valid
    // when taken, so the oldest word counts at every offset that reads it.
    logic [119:0] kept_bits;
    logic [95:0]  window_bits;
    logic         window_full;

    assign kept_bits = {kept3, kept2, kept1, kept0};

    always_comb begin
        case (window_offset)
            2'd0: window_bits = kept_bits[119:24];
            2'd1: window_bits = kept_bits[111:16];
            2'd2: window_bits = kept_bits[103:8];
            default: window_bits = kept_bits[95:0];
        endcase
    end

    assign window_full = ~window_void & (&kept_ok[3:1]) & (kept_ok[0] | (window_offset == 2'd0));

    // Coefficients, scaled by 6
    logic signed [11:0] x_i [4];
    logic signed [11:0] x_q [4];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            x_i[i] = window_full ? window_bits[i*24 + 12 +: 12] : 12'd0;
            x_q[i] = window_full ? window_bits[i*24 +: 12] : 12'd0;
        end
    end

    logic signed [15:0] a3_i;
    logic signed [15:0] a2_i;
    logic signed [15:0] a1_i;
    logic signed [15:0] a0_i;
    logic signed [15:0] a3_q;
    logic signed [15:0] a2_q;
    logic signed [15:0] a1_q;
    logic signed [15:0] a0_q;
    logic               coefficient_valid;
    logic [9:0]         coefficient_mu;

    function automatic logic signed [15:0] widen(input logic signed [11:0] value);
        return {{4{value[11]}}, value};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a3_i <= '0;
            a2_i <= '0;
            a1_i <= '0;
            a0_i <= '0;
            a3_q <= '0;
            a2_q <= '0;
            a1_q <= '0;
            a0_q <= '0;
            coefficient_valid <= 1'b0;
            coefficient_mu <= '0;
        end else begin
            coefficient_valid <= window_valid;
            if (window_valid) begin
                coefficient_mu <= window_mu;
                a2_i <= 16'sd3 * widen(x_i[0]) - 16'sd6 * widen(x_i[1]) + 16'sd3 * widen(x_i[2]);
                a0_i <= 16'sd6 * widen(x_i[1]);
                a2_q <= 16'sd3 * widen(x_q[0]) - 16'sd6 * widen(x_q[1]) + 16'sd3 * widen(x_q[2]);
                a0_q <= 16'sd6 * widen(x_q[1]);
                if (FARROW_ORDER == 3) begin
                    a3_i <= widen(x_i[3]) - widen(x_i[0]) + 16'sd3 * widen(x_i[1]) - 16'sd3 * widen(x_i[2]);
                    a1_i <= 16'sd6 * widen(x_i[2]) - 16'sd2 * widen(x_i[0]) - 16'sd3 * widen(x_i[1]) - widen(x_i[3]);
                    a3_q <= widen(x_q[3]) - widen(x_q[0]) + 16'sd3 * widen(x_q[1]) - 16'sd3 * widen(x_q[2]);
                    a1_q <= 16'sd6 * widen(x_q[2]) - 16'sd2 * widen(x_q[0]) - 16'sd3 * widen(x_q[1]) - widen(x_q[3]);
                end else begin
                    a3_i <= 16'sd0;
                    a1_i <= 16'sd3 * widen(x_i[2]) - 16'sd3 * widen(x_i[0]);
                    a3_q <= 16'sd0;
                    a1_q <= 16'sd3 * widen(x_q[2]) - 16'sd3 * widen(x_q[0]);
                end
            end
        end
    end

    // Horner steps
    logic horner_busy;

    node_horner #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_horner_i (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (coefficient_valid),
        .mu         (coefficient_mu),
        .a3         (a3_i),
        .a2         (a2_i),
        .a1         (a1_i),
        .a0         (a0_i),
        .out_valid  (sample_valid),
        .result     (sample_i),
        .busy       (horner_busy)
    );

    node_horner #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_horner_q (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (coefficient_valid),
        .mu         (coefficient_mu),
        .a3         (a3_q),
        .a2         (a2_q),
        .a1         (a1_q),
        .a0         (a0_q),
        .out_valid  (),
        .result     (sample_q),
        .busy       ()
    );

    assign busy = read_valid | window_valid | coefficient_valid | horner_busy;

endmodule
