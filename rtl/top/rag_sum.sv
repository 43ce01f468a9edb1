// Saturating sum of the partition samples, aligned with the release tokens.
// The partition samples enter an input register 15 cycles after their
// release, where the token pipe delivers the joined mask of that release.
// Two adder stages follow, so the sum and its token leave together 17
// cycles after the release.
module rag_sum (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        token_valid,
    input  logic [1:0]  token_kind,
    input  logic [3:0]  token_mask,

    input  logic [3:0]  smp_valid,
    input  logic [63:0] smp_i,
    input  logic [63:0] smp_q,

    output logic        sum_valid,
    output logic [1:0]  sum_kind,
    output logic [15:0] sum_i,
    output logic [15:0] sum_q
);

    localparam int MASK_STAGES = 15;
    localparam int TOKEN_STAGES = 17;

    logic [3:0]  mask_pipe [MASK_STAGES];
    logic [TOKEN_STAGES-1:0] valid_pipe;
    logic [1:0]  kind_pipe [TOKEN_STAGES];

    logic [3:0]  sample_valid;
    logic [15:0] sample_i [4];
    logic [15:0] sample_q [4];
    logic [3:0]  use_stream;
    logic [15:0] term_i [4];
    logic [15:0] term_q [4];
    logic [16:0] pair_i [2];
    logic [16:0] pair_q [2];
    logic [17:0] total_i;
    logic [17:0] total_q;

    // Token pipe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < MASK_STAGES; k++) begin
                mask_pipe[k] <= '0;
            end
            for (int k = 0; k < TOKEN_STAGES; k++) begin
                valid_pipe[k] <= 1'b0;
                kind_pipe[k] <= '0;
            end
        end else begin
            mask_pipe[0] <= token_mask;
            valid_pipe[0] <= token_valid;
            kind_pipe[0] <= token_kind;
            for (int k = 1; k < MASK_STAGES; k++) begin
                mask_pipe[k] <= mask_pipe[k-1];
            end
            for (int k = 1; k < TOKEN_STAGES; k++) begin
                valid_pipe[k] <= valid_pipe[k-1];
                kind_pipe[k] <= kind_pipe[k-1];
            end
        end
    end

    // Partition input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= '0;
            for (int s = 0; s < 4; s++) begin
                sample_i[s] <= '0;
                sample_q[s] <= '0;
            end
        end else begin
            sample_valid <= smp_valid;
            for (int s = 0; s < 4; s++) begin
                sample_i[s] <= smp_i[16*s +: 16];
                sample_q[s] <= smp_q[16*s +: 16];
            end
        end
    end

    // Joined streams only
    assign use_stream = mask_pipe[MASK_STAGES-1] & sample_valid;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            term_i[s] = use_stream[s] ? sample_i[s] : 16'd0;
            term_q[s] = use_stream[s] ? sample_q[s] : 16'd0;
        end
    end

    // Pair sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 2; p++) begin
                pair_i[p] <= '0;
                pair_q[p] <= '0;
            end
        end else begin
            for (int p = 0; p < 2; p++) begin
                pair_i[p] <= {term_i[2*p][15], term_i[2*p]} + {term_i[2*p+1][15], term_i[2*p+1]};
                pair_q[p] <= {term_q[2*p][15], term_q[2*p]} + {term_q[2*p+1][15], term_q[2*p+1]};
            end
        end
    end

    assign total_i = {pair_i[0][16], pair_i[0]} + {pair_i[1][16], pair_i[1]};
    assign total_q = {pair_q[0][16], pair_q[0]} + {pair_q[1][16], pair_q[1]};

    // Total and saturation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            sum_i <= saturate(total_i);
            sum_q <= saturate(total_q);
        end
    end

    assign sum_valid = valid_pipe[TOKEN_STAGES-1];
    assign sum_kind = kind_pipe[TOKEN_STAGES-1];

    function automatic logic [15:0] saturate(input logic [17:0] value);
        if (value[17] && value[16:15] != 2'b11) begin
            return 16'h8000;
        end else if (!value[17] && value[16:15] != 2'b00) begin
            return 16'h7FFF;
        end else begin
            return value[15:0];
        end
    endfunction

endmodule
