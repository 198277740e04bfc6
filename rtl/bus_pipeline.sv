// ----------------------------------------------------------------------------
// bus_pipeline.sv    Two-stage pipeline of the pass-through bus
// ----------------------------------------------------------------------------

module bus_pipeline (
    input  logic         clk,
    input  logic         scan_en,

    input  logic [511:0] wbk_in_data,
    input  logic         wbk_in_valid,
    output logic [511:0] wbk_out_data,
    output logic         wbk_out_valid
);

    // The bus has no reset. Its owner holds wbk_in_valid low in reset, which
    // flushes both stages in two cycles.

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------

    logic stage1_valid;

    always_ff @(posedge clk) begin
        stage1_valid  <= wbk_in_valid;
        wbk_out_valid <= stage1_valid;
    end

    // ------------------------------------------------------------------------
    // Stage 1 data
    // ------------------------------------------------------------------------

    // This gate takes its enable straight from the input pin, because the
    // bus has no earlier valid to register.
    logic         stage1_clk;
    logic [511:0] stage1_data;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (wbk_in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_data <= wbk_in_data;
    end

    // ------------------------------------------------------------------------
    // Stage 2 data
    // ------------------------------------------------------------------------

    logic stage2_clk;

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        wbk_out_data <= stage1_data;
    end

endmodule
