// ----------------------------------------------------------------------------
// coefficient_table.sv    Cubic filter coefficients from a 6-bit phase
// ----------------------------------------------------------------------------

module coefficient_table (
    input  logic [5:0]        phase,
    output logic signed [9:0] c0,
    output logic signed [9:0] c1,
    output logic signed [9:0] c2,
    output logic signed [9:0] c3
);

    localparam int PHASES   = 64;
    localparam int SET_BITS = 40;

    // ------------------------------------------------------------------------
    // Keys kernel (a = -0.5) in s1.8
    // ------------------------------------------------------------------------

    // The arithmetic right shift is a floor division by 2048, which the
    // negative taps need. Plain division would round them towards zero.
    function automatic logic [SET_BITS-1:0] coefficient_set(input int ph);
        logic signed [9:0] outer_low;
        logic signed [9:0] inner_low;
        logic signed [9:0] inner_high;
        logic signed [9:0] outer_high;
        outer_low  = 10'((-ph * ph * ph + 128 * ph * ph - 4096 * ph + 1024) >>> 11);
        inner_high = 10'((-3 * ph * ph * ph + 256 * ph * ph + 4096 * ph + 1024) >>> 11);
        outer_high = 10'((ph * ph * ph - 64 * ph * ph + 1024) >>> 11);
        inner_low  = 10'(256 - int'(outer_low) - int'(inner_high) - int'(outer_high));
        return {outer_high, inner_high, inner_low, outer_low};
    endfunction

    function automatic logic [PHASES*SET_BITS-1:0] build_table();
        logic [PHASES*SET_BITS-1:0] table_bits;
        for (int ph = 0; ph < PHASES; ph++) begin
            table_bits[ph*SET_BITS +: SET_BITS] = coefficient_set(ph);
        end
        return table_bits;
    endfunction

    localparam logic [PHASES*SET_BITS-1:0] TABLE = build_table();

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    logic [SET_BITS-1:0] set;

    assign set = TABLE[phase*SET_BITS +: SET_BITS];
    assign c0  = set[9:0];
    assign c1  = set[19:10];
    assign c2  = set[29:20];
    assign c3  = set[39:30];

endmodule
