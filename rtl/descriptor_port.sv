// ----------------------------------------------------------------------------
// descriptor_port.sv    Descriptor beat assembly, checks and queue writes
// ----------------------------------------------------------------------------

module descriptor_port #(
    parameter int MAX_OUT_WIDTH = 512
) (
    input  logic          clk,
    input  logic          core_reset,
    input  logic          scan_en,
    output logic          wake_out,

    input  logic [63:0]   desc_data,
    input  logic          desc_last,
    input  logic          desc_valid,
    output logic          desc_ready,

    output logic          write_valid,
    output logic          write_half,
    output logic [255:0]  write_data,
    output logic          write_commit,
    input  logic          entry_available,

    output logic          descriptor_rejected
);

    localparam int WIDTH_BITS = $clog2(MAX_OUT_WIDTH) + 1;

    // ------------------------------------------------------------------------
    // Port handshake
    // ------------------------------------------------------------------------

    logic       accept;
    logic [2:0] beat_count;
    logic       beat_ends;
    logic       next_is_first;
    logic       commit_in_flight;
    logic       ready_next;

    logic       beat_valid;
    logic       beat_end;
    logic       beat_last;
    logic [2:0] beat_index;
    logic [3:0] lane_load;

    assign accept    = desc_valid & desc_ready;
    assign beat_ends = desc_last | (beat_count == 3'd7);

    assign next_is_first = accept ? beat_ends : (beat_count == 3'd0);

    // The queue's entry_available does not yet count a descriptor whose end
    // is still on its way to the queue, so beat 0 waits for it to land.
    assign commit_in_flight = (accept & beat_ends) | beat_end | write_commit;

    assign ready_next = ~core_reset
                      & desc_valid
                      & (~next_is_first | (entry_available & ~commit_in_flight));

    always_ff @(posedge clk) begin
        desc_ready <= ready_next;
    end

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic unit_enable;
    logic unit_clk;

    always_ff @(posedge clk) begin
        unit_enable <= core_reset | ready_next | accept | beat_valid;
    end

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            wake_out <= 1'b0;
        end else begin
            wake_out <= accept | beat_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    logic [63:0] beat_data;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            beat_count <= 3'd0;
        end else if (accept) begin
            beat_count <= beat_ends ? 3'd0 : beat_count + 3'd1;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
            beat_end   <= 1'b0;
            lane_load  <= 4'd0;
        end else begin
            beat_valid <= accept;
            beat_end   <= accept & beat_ends;
            for (int lane = 0; lane < 4; lane++) begin
                lane_load[lane] <= accept & (beat_count[1:0] == 2'(lane));
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        beat_last  <= desc_last;
        beat_index <= beat_count;
        beat_data  <= desc_data;
    end

    // ------------------------------------------------------------------------
    // Half buffer
    // ------------------------------------------------------------------------

    logic [255:0] half_data;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        lane_clk;
        logic [63:0] lane_data;

        clock_gate u_lane_gate (
            .clk         (unit_clk),
            .enable      (lane_load[lane] | core_reset),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            lane_data <= beat_data;
        end

        assign half_data[64*lane +: 64] = lane_data;
    end

    // ------------------------------------------------------------------------
    // Value checks
    // ------------------------------------------------------------------------

    logic [12:0] frame_width;
    logic [12:0] frame_height;

    assign frame_width  = beat_data[12:0];
    assign frame_height = beat_data[28:16];

    // Beat 0 still sits in lane 0 while beat 1 is checked against it
    logic [12:0] stored_frame_width;
    logic [12:0] stored_frame_height;
    logic [12:0] roi_x;
    logic [12:0] roi_y;
    logic [12:0] roi_width;
    logic [12:0] roi_height;
    logic [WIDTH_BITS-1:0] out_width;
    logic [12:0] out_height;

    assign stored_frame_width  = half_data[12:0];
    assign stored_frame_height = half_data[28:16];
    assign roi_x               = half_data[44:32];
    assign roi_y               = half_data[60:48];
    assign roi_width           = beat_data[12:0];
    assign roi_height          = beat_data[28:16];
    assign out_width           = beat_data[32 +: WIDTH_BITS];
    assign out_height          = beat_data[60:48];

    logic [19:0] step_x;
    logic [19:0] step_y;

    assign step_x = beat_data[19:0];
    assign step_y = beat_data[51:32];

    logic beat0_error;
    logic beat1_error;
    logic beat2_error;
    logic x_outside;
    logic y_outside;

    assign beat0_error = (frame_width == 13'd0) | (frame_height == 13'd0);

    assign x_outside = ({1'b0, roi_x} + {1'b0, roi_width}) > {1'b0, stored_frame_width};
    assign y_outside = ({1'b0, roi_y} + {1'b0, roi_height}) > {1'b0, stored_frame_height};

    // The out_width field can exceed the line buffer row by one bit
    assign beat1_error = (roi_width == 13'd0)
                       | (roi_height == 13'd0)
                       | (out_width == '0)
                       | (out_width > WIDTH_BITS'(MAX_OUT_WIDTH))
                       | (out_height == 13'd0)
                       | x_outside
                       | y_outside;

    assign beat2_error = (step_x < 20'h02000)
                       | (step_x > 20'h80000)
                       | (step_y < 20'h02000)
                       | (step_y > 20'h80000);

    logic value_error;
    logic value_error_next;
    logic malformed;

    always_comb begin
        case (beat_index)
            3'd0:    value_error_next = beat0_error;
            3'd1:    value_error_next = value_error | beat1_error;
            3'd2:    value_error_next = value_error | beat2_error;
            default: value_error_next = value_error;
        endcase
    end

    assign malformed = (beat_last & (beat_index != 3'd7))
                     | (~beat_last & (beat_index == 3'd7));

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            value_error <= 1'b0;
        end else if (beat_valid) begin
            value_error <= value_error_next;
        end
    end

    // ------------------------------------------------------------------------
    // Queue writes
    // ------------------------------------------------------------------------

    logic discard;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            write_valid         <= 1'b0;
            write_half          <= 1'b0;
            write_commit        <= 1'b0;
            discard             <= 1'b0;
            descriptor_rejected <= 1'b0;
        end else begin
            write_valid         <= beat_valid & (beat_end | (beat_index == 3'd3));
            write_half          <= beat_end;
            write_commit        <= beat_end;
            discard             <= value_error_next | malformed;
            descriptor_rejected <= beat_end & (value_error_next | malformed);
        end
    end

    // Bit 255 of the half-1 word carries the discard flag in place of the
    // reserved top bit of beat 7
    assign write_data = {write_half ? discard : half_data[255], half_data[254:0]};

endmodule
