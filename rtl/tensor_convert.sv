// ----------------------------------------------------------------------------
// tensor_convert.sv    FP16 and INT8 conversion of matrix sums
// ----------------------------------------------------------------------------

module tensor_convert #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  wake,
    output logic                  wake_out,

    input  logic                  in_valid,
    input  logic [LANES*84-1:0]   in_sum,
    input  logic                  in_format,
    input  logic [LANES-1:0]      in_lane_valid,
    input  logic                  in_request_end,

    output logic                  out_valid,
    output logic [LANES*64-1:0]   out_slot,
    output logic [LANES-1:0]      out_lane_valid,
    output logic                  out_request_end
);

    localparam int CHANNELS = LANES * 3;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic unit_enable;
    logic unit_clk;
    logic capture_valid;
    logic magnitude_valid;
    logic count_valid;
    logic busy;
    logic capture_clk;
    logic stage1_clk;
    logic stage2_clk;
    logic stage3_clk;

    assign busy = in_valid | capture_valid | magnitude_valid | count_valid | out_valid;

    always_ff @(posedge clk) begin
        unit_enable <= core_reset | wake | busy;
    end

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    always_ff @(posedge clk) begin
        wake_out <= wake | busy;
    end

    // Each stage is clocked only when the valid one stage up is set
    clock_gate u_capture_gate (
        .clk         (unit_clk),
        .enable      (core_reset | in_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    clock_gate u_stage1_gate (
        .clk         (unit_clk),
        .enable      (core_reset | capture_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    clock_gate u_stage2_gate (
        .clk         (unit_clk),
        .enable      (core_reset | magnitude_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    clock_gate u_stage3_gate (
        .clk         (unit_clk),
        .enable      (core_reset | count_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            capture_valid   <= 1'b0;
            magnitude_valid <= 1'b0;
            count_valid     <= 1'b0;
            out_valid       <= 1'b0;
        end else begin
            capture_valid   <= in_valid;
            magnitude_valid <= capture_valid;
            count_valid     <= magnitude_valid;
            out_valid       <= count_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------------

    // The matrix sums are registered on arrival, so that the wire from the
    // matrix does not share a cycle with the negation.
    logic [LANES*84-1:0]       capture_sum;
    logic                      capture_format;
    logic [LANES-1:0]          capture_lane_valid;
    logic                      capture_request_end;

    always_ff @(posedge capture_clk) begin
        capture_sum         <= in_sum;
        capture_format      <= in_format;
        capture_lane_valid  <= in_lane_valid;
        capture_request_end <= in_request_end;
    end

    // ------------------------------------------------------------------------
    // Stage 1: sign, magnitude and INT8 rounding
    // ------------------------------------------------------------------------

    logic [CHANNELS-1:0]       sign_next;
    logic [CHANNELS-1:0][26:0] magnitude_next;
    logic [CHANNELS-1:0][7:0] integer_next;

    always_comb begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic signed [27:0] sum;
            logic        [26:0] negated;
            logic signed [12:0] whole;
            logic        [15:0] fraction;
            logic               round_up;
            logic signed [12:0] rounded;

            sum      = capture_sum[channel*28 +: 28];
            negated  = 27'(-sum);
            whole    = 13'($signed(sum[27:16]));
            fraction = sum[15:0];

            // Round to nearest, ties to even
            round_up = fraction[15] & ((|fraction[14:0]) | whole[0]);
            rounded  = whole + 13'(round_up);

            sign_next[channel] = sum[27];
            if (sum[27]) begin
                magnitude_next[channel] = negated;
            end else begin
                magnitude_next[channel] = sum[26:0];
            end

            if (rounded > 13'sd127) begin
                integer_next[channel] = 8'h7F;
            end else if (rounded < -13'sd128) begin
                integer_next[channel] = 8'h80;
            end else begin
                integer_next[channel] = rounded[7:0];
            end
        end
    end

    logic [CHANNELS-1:0]       sign_1;
    logic [CHANNELS-1:0][26:0] magnitude_1;
    logic [CHANNELS-1:0][7:0] integer_1;
    logic                      format_1;
    logic [LANES-1:0]          lane_valid_1;
    logic                      request_end_1;

    always_ff @(posedge stage1_clk) begin
        sign_1        <= sign_next;
        magnitude_1   <= magnitude_next;
        integer_1     <= integer_next;
        format_1      <= capture_format;
        lane_valid_1  <= capture_lane_valid;
        request_end_1 <= capture_request_end;
    end

    // ------------------------------------------------------------------------
    // Stage 2: leading one position
    // ------------------------------------------------------------------------

    logic [CHANNELS-1:0][4:0] leading_next;
    logic [CHANNELS-1:0]       zero_next;

    always_comb begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            leading_next[channel] = 5'd0;
            for (int bit_index = 0; bit_index < 27; bit_index++) begin
                if (magnitude_1[channel][bit_index]) begin
                    leading_next[channel] = 5'(bit_index);
                end
            end
            zero_next[channel] = ~(|magnitude_1[channel]);
        end
    end

    logic [CHANNELS-1:0]       sign_2;
    logic [CHANNELS-1:0][26:0] magnitude_2;
    logic [CHANNELS-1:0][4:0] leading_2;
    logic [CHANNELS-1:0]       zero_2;
    logic [CHANNELS-1:0][7:0] integer_2;
    logic                      format_2;
    logic [LANES-1:0]          lane_valid_2;
    logic                      request_end_2;

    always_ff @(posedge stage2_clk) begin
        sign_2        <= sign_1;
        magnitude_2   <= magnitude_1;
        leading_2     <= leading_next;
        zero_2        <= zero_next;
        integer_2     <= integer_1;
        format_2      <= format_1;
        lane_valid_2  <= lane_valid_1;
        request_end_2 <= request_end_1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: normalize, round and pack
    // ------------------------------------------------------------------------

    logic [CHANNELS-1:0][15:0] half_word;

    always_comb begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [25:0] normalized;
            logic [10:0] mantissa;
            logic        guard;
            logic        sticky;
            logic [4:0]  exponent;

            // Leading one moved to bit 26 and dropped
            normalized = 26'(magnitude_2[channel] << (5'd26 - leading_2[channel]));
            guard      = normalized[15];
            sticky     = |normalized[14:0];
            mantissa   = {1'b0, normalized[25:16]} + {10'd0, guard & (sticky | normalized[16])};
            exponent   = leading_2[channel] - 5'd1 + {4'd0, mantissa[10]};

            if (zero_2[channel]) begin
                half_word[channel] = 16'h0000;
            end else if (leading_2[channel] < 5'd2) begin
                // Below 2^-14 the value is an exact subnormal
                half_word[channel] = {sign_2[channel], 5'd0, magnitude_2[channel][1:0], 8'd0};
            end else begin
                half_word[channel] = {sign_2[channel], exponent, mantissa[9:0]};
            end
        end
    end

    always_ff @(posedge stage3_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (format_2) begin
                out_slot[lane*64 +: 64] <= {40'd0,
                                            integer_2[lane*3 + 2],
                                            integer_2[lane*3 + 1],
                                            integer_2[lane*3 + 0]};
            end else begin
                out_slot[lane*64 +: 64] <= {16'd0,
                                            half_word[lane*3 + 2],
                                            half_word[lane*3 + 1],
                                            half_word[lane*3 + 0]};
            end
        end
        out_lane_valid  <= lane_valid_2;
        out_request_end <= request_end_2;
    end

endmodule
