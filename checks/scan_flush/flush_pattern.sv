// Bit sequence shifted into each scan chain
package flush_pattern;

    localparam int MARKER_BITS = 16;
    localparam int CHECKED_BITS = 64;

    // A marker that names the chain, then 0011 repeated. The marker makes a
    // chain that is short or long by a multiple of four flops fail, and it
    // tells chains apart when two outputs are swapped.
    function automatic logic pattern_bit(int chain, int index);
        logic [MARKER_BITS-1:0] marker;
        marker = {4'b1110, 6'(chain), 6'b100101};
        if (index < MARKER_BITS) begin
            return marker[MARKER_BITS - 1 - index];
        end
        return ((index - MARKER_BITS) % 4) >= 2;
    endfunction

endpackage
