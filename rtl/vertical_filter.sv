// ----------------------------------------------------------------------------
// vertical_filter.sv    Vertical 4-tap cubic filter on line buffer rows
// ----------------------------------------------------------------------------

module vertical_filter #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  wake,
    output logic                  wake_out,

    input  logic                  in_valid,
    input  logic [4*60-1:0]       in_tap,
    input  logic [4*10-1:0]       in_coefficient,
    input  logic [LANES-1:0]      in_lane_valid,
    // Used only when LANES is 1
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                  in_select,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                  in_request_start,
    input  logic                  in_request_end,

    output logic                  out_valid,
    output logic [LANES*30-1:0]   out_pixel,
    output logic [LANES-1:0]      out_lane_valid,
    output logic                  out_request_start,
    output logic                  out_request_end
);

    localparam int TAPS     = 4;
    localparam int CHANNELS = 3;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic unit_enable;
    logic unit_clk;
    logic product_valid;
    logic product_clk;
    logic sum_valid;
    logic sum_clk;
    logic output_clk;
    logic busy;

    assign busy = in_valid | product_valid | sum_valid | out_valid;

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

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            product_valid <= in_valid;
            sum_valid     <= product_valid;
            out_valid     <= sum_valid;
        end
    end

    clock_gate u_product_gate (
        .clk         (unit_clk),
        .enable      (core_reset | in_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_sum_gate (
        .clk         (unit_clk),
        .enable      (core_reset | product_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    clock_gate u_output_gate (
        .clk         (unit_clk),
        .enable      (core_reset | sum_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // ------------------------------------------------------------------------
    // Stage 1: short products
    // ------------------------------------------------------------------------

    // The coefficient is taken as 32 * high + low, with a signed high part
    // (bits 9:5) and an unsigned low part (bits 4:0), to keep each multiply
    // down to 10x5 bits.
    logic signed [14:0] product_high_next [LANES][CHANNELS][TAPS];
    logic        [14:0] product_low_next  [LANES][CHANNELS][TAPS];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                logic        [29:0] pixel;
                logic signed [4:0]  coefficient_high;
                logic        [4:0]  coefficient_low;

                if (LANES == 1) begin
                    pixel = in_select ? in_tap[tap*60+30 +: 30] : in_tap[tap*60 +: 30];
                end else begin
                    pixel = in_tap[tap*60+lane*30 +: 30];
                end
                coefficient_high = in_coefficient[tap*10+5 +: 5];
                coefficient_low  = in_coefficient[tap*10 +: 5];

                for (int channel = 0; channel < CHANNELS; channel++) begin
                    logic signed [10:0] sample;

                    sample                                = {1'b0, pixel[channel*10 +: 10]};
                    product_high_next[lane][channel][tap] = 15'(sample * coefficient_high);
                    product_low_next[lane][channel][tap]  = 15'(pixel[channel*10 +: 10] * coefficient_low);
                end
            end
        end
    end

    logic signed [14:0] product_high [LANES][CHANNELS][TAPS];
    logic        [14:0] product_low  [LANES][CHANNELS][TAPS];
    logic [LANES-1:0]   product_lane_valid;
    logic               product_request_start;
    logic               product_request_end;

    always_ff @(posedge product_clk) begin
        product_high          <= product_high_next;
        product_low           <= product_low_next;
        product_lane_valid    <= in_lane_valid;
        product_request_start <= in_request_start;
        product_request_end   <= in_request_end;
    end

    // ------------------------------------------------------------------------
    // Stage 2: tap sums of each half
    // ------------------------------------------------------------------------

    logic signed [16:0] sum_high_next [LANES][CHANNELS];
    logic        [16:0] sum_low_next  [LANES][CHANNELS];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                sum_high_next[lane][channel] = 17'(product_high[lane][channel][0])
                                             + 17'(product_high[lane][channel][1])
                                             + 17'(product_high[lane][channel][2])
                                             + 17'(product_high[lane][channel][3]);
                sum_low_next[lane][channel]  = 17'(product_low[lane][channel][0])
                                             + 17'(product_low[lane][channel][1])
                                             + 17'(product_low[lane][channel][2])
                                             + 17'(product_low[lane][channel][3]);
            end
        end
    end

    logic signed [16:0] sum_high [LANES][CHANNELS];
    logic        [16:0] sum_low  [LANES][CHANNELS];
    logic [LANES-1:0]   sum_lane_valid;
    logic               sum_request_start;
    logic               sum_request_end;

    always_ff @(posedge sum_clk) begin
        sum_high          <= sum_high_next;
        sum_low           <= sum_low_next;
        sum_lane_valid    <= product_lane_valid;
        sum_request_start <= product_request_start;
        sum_request_end   <= product_request_end;
    end

    // ------------------------------------------------------------------------
    // Stage 3: combine, round half up and saturate
    // ------------------------------------------------------------------------

    logic [LANES*30-1:0] pixel_next;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                logic signed [21:0] high_scaled;
                logic signed [17:0] low;
                logic signed [22:0] total;
                logic signed [14:0] rounded;

                high_scaled = {sum_high[lane][channel], 5'd0};
                low         = {1'b0, sum_low[lane][channel]};
                total       = 23'(high_scaled) + 23'(low) + 23'sd128;
                rounded     = 15'(total >>> 8);

                if (rounded < 15'sd0) begin
                    pixel_next[lane*30 + channel*10 +: 10] = 10'd0;
                end else if (rounded > 15'sd1023) begin
                    pixel_next[lane*30 + channel*10 +: 10] = 10'd1023;
                end else begin
                    pixel_next[lane*30 + channel*10 +: 10] = rounded[9:0];
                end
            end
        end
    end

    always_ff @(posedge output_clk) begin
        out_pixel         <= pixel_next;
        out_lane_valid    <= sum_lane_valid;
        out_request_start <= sum_request_start;
        out_request_end   <= sum_request_end;
    end

endmodule
