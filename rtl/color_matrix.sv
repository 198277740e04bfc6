// ----------------------------------------------------------------------------
// color_matrix.sv    Per-request 3x3 matrix and offset
// ----------------------------------------------------------------------------

module color_matrix #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  wake,
    output logic                  wake_out,

    input  logic                  params_valid,
    output logic                  params_ready,
    input  logic [143:0]          params_matrix,
    input  logic [53:0]           params_offset,
    input  logic                  params_format,

    input  logic                  in_valid,
    input  logic [LANES*30-1:0]   in_pixel,
    input  logic [LANES-1:0]      in_lane_valid,
    input  logic                  in_request_end,

    output logic                  out_valid,
    output logic [LANES*84-1:0]   sums,
    output logic                  out_format,
    output logic [LANES-1:0]      out_lane_valid,
    output logic                  out_request_end
);

    localparam int CHANNELS = 3;

    // ------------------------------------------------------------------------
    // Parameter handshake
    // ------------------------------------------------------------------------

    logic staging_full;
    logic active_full;
    logic params_load;
    logic active_load;
    logic request_leaving;
    logic capture_valid;
    logic capture_request_end;

    assign params_ready    = ~staging_full;
    assign params_load     = params_valid & ~staging_full;
    assign request_leaving = capture_valid & capture_request_end;
    assign active_load     = staging_full & (~active_full | request_leaving);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic unit_enable;
    logic unit_clk;
    logic staging_clk;
    logic active_clk;
    logic capture_clk;
    logic product_valid;
    logic product_clk;
    logic partial_valid;
    logic partial_clk;
    logic sum_clk;
    logic busy;

    assign busy = in_valid | capture_valid | product_valid | partial_valid | out_valid
                | params_load | (staging_full & ~active_full);

    always_ff @(posedge clk) begin
        unit_enable <= core_reset | wake | busy;
        wake_out    <= ~core_reset & (wake | busy);
    end

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // The staging register and its flag run from the free clock, because
    // parameters can arrive while the unit clock is stopped.
    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (core_reset | params_load),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    clock_gate u_active_gate (
        .clk         (unit_clk),
        .enable      (core_reset | active_load),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    clock_gate u_capture_gate (
        .clk         (unit_clk),
        .enable      (core_reset | in_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    clock_gate u_product_gate (
        .clk         (unit_clk),
        .enable      (core_reset | capture_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_partial_gate (
        .clk         (unit_clk),
        .enable      (core_reset | product_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    clock_gate u_sum_gate (
        .clk         (unit_clk),
        .enable      (core_reset | partial_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // ------------------------------------------------------------------------
    // Control and valid pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_reset) begin
            staging_full <= 1'b0;
        end else if (params_load) begin
            staging_full <= 1'b1;
        end else if (active_load) begin
            staging_full <= 1'b0;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            active_full   <= 1'b0;
            capture_valid <= 1'b0;
            product_valid <= 1'b0;
            partial_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            capture_valid <= in_valid;
            product_valid <= capture_valid;
            partial_valid <= product_valid;
            out_valid     <= partial_valid;
            if (active_load) begin
                active_full <= 1'b1;
            end else if (request_leaving) begin
                active_full <= 1'b0;
            end
        end
    end

    no_parameters: assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !capture_valid || active_full);

    // The staging flag clears on the free clock, so the active set must
    // load on the same edge
    active_clocked: assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !active_load || unit_enable);

    // ------------------------------------------------------------------------
    // Staging and active parameters
    // ------------------------------------------------------------------------

    logic [143:0] staging_matrix;
    logic [53:0]  staging_offset;
    logic         staging_format;
    logic [143:0] active_matrix;
    logic [53:0]  active_offset;
    logic         active_format;

    always_ff @(posedge staging_clk) begin
        staging_matrix <= params_matrix;
        staging_offset <= params_offset;
        staging_format <= params_format;
    end

    always_ff @(posedge active_clk) begin
        active_matrix <= staging_matrix;
        active_offset <= staging_offset;
        active_format <= staging_format;
    end

    // ------------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------------

    // The vertical filter is placed at the centre of the block, so its
    // outputs are registered here before they fan out to the multipliers.
    logic [LANES*30-1:0] capture_pixel;
    logic [LANES-1:0]    capture_lane_valid;

    always_ff @(posedge capture_clk) begin
        capture_pixel       <= in_pixel;
        capture_lane_valid  <= in_lane_valid;
        capture_request_end <= in_request_end;
    end

    // ------------------------------------------------------------------------
    // Stage 1: short products
    // ------------------------------------------------------------------------

    // The coefficient is taken as 256 * high + low, with a signed high byte
    // and an unsigned low byte, to keep each multiply down to 10x8 bits.
    logic signed [17:0] product_high_next [LANES][CHANNELS][CHANNELS];
    logic        [17:0] product_low_next  [LANES][CHANNELS][CHANNELS];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int row = 0; row < CHANNELS; row++) begin
                for (int column = 0; column < CHANNELS; column++) begin
                    logic signed [7:0]  coefficient_high;
                    logic        [7:0]  coefficient_low;
                    logic        [9:0]  pixel;
                    logic signed [10:0] sample;

                    coefficient_high = active_matrix[(row*3 + column)*16 + 8 +: 8];
                    coefficient_low  = active_matrix[(row*3 + column)*16 +: 8];
                    pixel            = capture_pixel[lane*30 + column*10 +: 10];
                    sample           = {1'b0, pixel};

                    product_high_next[lane][row][column] = 18'(sample * coefficient_high);
                    product_low_next[lane][row][column]  = 18'(pixel * coefficient_low);
                end
            end
        end
    end

    // The offset travels with the pixel because the active set may already
    // hold the next request when the last pixel reaches the partial sums.
    logic signed [17:0] product_high [LANES][CHANNELS][CHANNELS];
    logic        [17:0] product_low  [LANES][CHANNELS][CHANNELS];
    logic [53:0]        product_offset;
    logic               product_format;
    logic [LANES-1:0]   product_lane_valid;
    logic               product_request_end;

    always_ff @(posedge product_clk) begin
        product_high        <= product_high_next;
        product_low         <= product_low_next;
        product_offset      <= active_offset;
        product_format      <= active_format;
        product_lane_valid  <= capture_lane_valid;
        product_request_end <= capture_request_end;
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial sums of each half
    // ------------------------------------------------------------------------

    // The offset has the weight of the high half (2^-8)
    logic signed [19:0] partial_high_next [LANES][CHANNELS];
    logic        [19:0] partial_low_next  [LANES][CHANNELS];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int row = 0; row < CHANNELS; row++) begin
                logic signed [17:0] offset;

                offset = product_offset[row*18 +: 18];

                partial_high_next[lane][row] = 20'(product_high[lane][row][0])
                                             + 20'(product_high[lane][row][1])
                                             + 20'(product_high[lane][row][2])
                                             + 20'(offset);
                partial_low_next[lane][row]  = 20'(product_low[lane][row][0])
                                             + 20'(product_low[lane][row][1])
                                             + 20'(product_low[lane][row][2]);
            end
        end
    end

    logic signed [19:0] partial_high [LANES][CHANNELS];
    logic        [19:0] partial_low  [LANES][CHANNELS];
    logic               partial_format;
    logic [LANES-1:0]   partial_lane_valid;
    logic               partial_request_end;

    always_ff @(posedge partial_clk) begin
        partial_high        <= partial_high_next;
        partial_low         <= partial_low_next;
        partial_format      <= product_format;
        partial_lane_valid  <= product_lane_valid;
        partial_request_end <= product_request_end;
    end

    // ------------------------------------------------------------------------
    // Stage 3: exact sums in units of 2^-16
    // ------------------------------------------------------------------------

    // Only the upper 20 bits need an add, because the low byte of the sum
    // is the low byte of the low half.
    logic [LANES*84-1:0] sum_next;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int row = 0; row < CHANNELS; row++) begin
                logic signed [19:0] upper;

                upper = partial_high[lane][row] + 20'($signed({1'b0, partial_low[lane][row][19:8]}));

                sum_next[(lane*3 + row)*28 +: 28] = {upper, partial_low[lane][row][7:0]};
            end
        end
    end

    always_ff @(posedge sum_clk) begin
        sums            <= sum_next;
        out_format      <= partial_format;
        out_lane_valid  <= partial_lane_valid;
        out_request_end <= partial_request_end;
    end

endmodule
