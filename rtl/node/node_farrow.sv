// The interpolator registers the two bank words of a release, checks their
// marks and tags, and shifts them into a four-pair window by the integer
// advance of the loop. A window with any pair missing is replaced by zeros.
// The Farrow coefficients are then evaluated at mu in Horner form, one
// multiply and one add stage per step, for I and Q side by side.
module node_farrow #(
    parameter int FARROW_ORDER = 3
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                release_valid,
    input  logic                release_void,
    input  logic [15:0]         release_pair,
    input  logic [9:0]          release_mu,
    input  logic [1:0]          release_delta,
    input  logic                release_mark0,
    input  logic                release_mark1,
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
    logic        read_odd;
    logic [7:0]  read_tag_near;
    logic [7:0]  read_tag_far;
    logic [9:0]  read_mu;
    logic [1:0]  read_delta;
    logic        read_mark0;
    logic        read_mark1;
    logic [31:0] read_word0;
    logic [31:0] read_word1;

    // Tags are the low 8 bits of the frame numbers of pairs f+1 and f+2
    logic [7:0] near_tag;
    logic [7:0] far_tag;

    assign near_tag = 8'((release_pair + 16'd1) >> 6);
    assign far_tag = 8'((release_pair + 16'd2) >> 6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_void <= 1'b0;
            read_odd <= 1'b0;
            read_tag_near <= '0;
            read_tag_far <= '0;
            read_mu <= '0;
            read_delta <= '0;
            read_mark0 <= 1'b0;
            read_mark1 <= 1'b0;
        end else begin
            read_valid <= release_valid;
            if (release_valid) begin
                read_void <= release_void;
                read_odd <= release_pair[0];
                read_tag_near <= near_tag;
                read_tag_far <= far_tag;
                read_mu <= release_mu;
                read_delta <= release_delta;
                read_mark0 <= release_mark0;
                read_mark1 <= release_mark1;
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

    // Pair f+1 is in bank 1 when f is even
    logic [31:0] near_word;
    logic [31:0] far_word;
    logic        near_mark;
    logic        far_mark;
    logic        near_ok;
    logic        far_ok;

    assign near_word = read_odd ? read_word0 : read_word1;
    assign far_word = read_odd ? read_word1 : read_word0;
    assign near_mark = read_odd ? read_mark0 : read_mark1;
    assign far_mark = read_odd ? read_mark1 : read_mark0;
    assign near_ok = ~read_void & near_mark & (near_word[31:24] == read_tag_near);
    assign far_ok = ~read_void & far_mark & (far_word[31:24] == read_tag_far);

    // Window of pairs f-1, f, f+1, f+2
    logic [23:0] window [4];
    logic [3:0]  window_ok;
    logic        window_valid;
    logic [9:0]  window_mu;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                window[i] <= '0;
            end
            window_ok <= '0;
            window_valid <= 1'b0;
            window_mu <= '0;
        end else begin
            window_valid <= read_valid;
            if (read_valid) begin
                window_mu <= read_mu;
                window[2] <= near_word[23:0];
                window[3] <= far_word[23:0];
                window_ok[2] <= near_ok;
                window_ok[3] <= far_ok;
                case (read_delta)
                    2'd0: begin
                        window_ok[0] <= window_ok[0] & ~read_void;
                        window_ok[1] <= window_ok[1] & ~read_void;
                    end
                    2'd1: begin
                        window[0] <= window[1];
                        window[1] <= window[2];
                        window_ok[0] <= window_ok[1] & ~read_void;
                        window_ok[1] <= window_ok[2] & ~read_void;
                    end
                    default: begin
                        window[0] <= window[2];
                        window[1] <= window[3];
                        window_ok[0] <= window_ok[2] & ~read_void;
                        window_ok[1] <= window_ok[3] & ~read_void;
                    end
                endcase
            end
        end
    end

    // Coefficients, scaled by 6
    logic signed [11:0] x_i [4];
    logic signed [11:0] x_q [4];
    logic               window_full;

    assign window_full = &window_ok;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            x_i[i] = window_full ? window[i][23:12] : 12'd0;
            x_q[i] = window_full ? window[i][11:0] : 12'd0;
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
