// Pseudo-random chain fill from reseeded LFSRs
package scan_fill;

    // One 32-bit LFSR a chain, x^32 + x^22 + x^2 + x + 1, which has the
    // full period. Every pattern loads each LFSR with a fresh seed and the
    // chain takes the LFSR's output bit by bit, so the fill is pseudo-random
    // with about half the flops toggling on every shift edge. This is the
    // high-power case, as no low-power fill or seed ordering is used.
    function automatic logic [31:0] seed_of(int pattern, int chain);
        logic [31:0] seed;
        seed = 32'hACE1_2468 ^ (32'(pattern + 1) * 32'h9E37_79B9) ^ (32'(chain + 1) * 32'h85EB_CA6B);
        return seed == 32'd0 ? 32'd1 : seed;
    endfunction

    function automatic logic [31:0] lfsr_next(logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

endpackage
