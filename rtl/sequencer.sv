// ----------------------------------------------------------------------------
// sequencer.sv    ROI crop, phase stepping, row choice and banks
// ----------------------------------------------------------------------------

module sequencer #(
    parameter int LANES         = 2,
    parameter int MAX_OUT_WIDTH = 512
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  pause,

    input  logic                  h_available,
    input  logic                  v_available,
    output logic                  h_load_request,
    output logic                  v_load_request,
    input  logic                  h_load_valid,
    input  logic                  v_load_valid,
    input  logic [511:0]          load_data,
    output logic                  v_retire,

    input  logic                  frame_offered,
    output logic                  frame_valid,
    input  logic                  frame_ready,
    output logic [12:0]           frame_width,
    output logic [12:0]           frame_height,
    output logic [12:0]           roi_x,
    output logic [12:0]           roi_y,
    output logic [12:0]           roi_width,
    output logic [12:0]           roi_height,
    output logic                  frame_discard,

    output logic                  row_valid,
    output logic                  row_needed,
    input  logic                  row_ready,

    output logic                  hcmd_valid,
    input  logic                  hcmd_ready,
    output logic [3:0]            hcmd_window_beat,
    output logic [3:0]            hcmd_top_beat,
    output logic [LANES*4*5-1:0]  hcmd_tap_offset,
    output logic [LANES*6-1:0]    hcmd_phase,
    output logic [LANES-1:0]      hcmd_lane_valid,
    output logic [2:0]            hcmd_bank,
    output logic [$clog2(MAX_OUT_WIDTH)-2:0] hcmd_address,
    output logic                  hcmd_row_end,
    input  logic                  row_written,

    output logic                  params_valid,
    input  logic                  params_ready,
    output logic [143:0]          params_matrix,
    output logic [53:0]           params_offset,
    output logic                  params_format,

    output logic                  read_valid,
    output logic [7:0]            read_bank_enable,
    output logic [$clog2(MAX_OUT_WIDTH)-2:0] read_address,
    output logic [11:0]           read_tap_bank,
    output logic [5:0]            read_phase,
    output logic [LANES-1:0]      read_lane_valid,
    output logic                  read_select,
    output logic                  read_request_start,
    output logic                  read_request_end,
    input  logic                  credit_return,

    output logic                  h_wake,
    output logic                  v_wake
);

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic  unit_enable;
    logic  unit_clk;
    logic  rows_busy;
    logic  pairs_busy;
    logic  vertical_busy;
    logic  vertical_wake;
    logic  h_wanted;

    // The next request is loaded only once its frame is offered, so that a
    // request waiting for its frame holds no gate open.
    assign h_wanted = h_available & ~pause & frame_offered;

    always_ff @(posedge clk) begin
        unit_enable <= core_reset | h_wanted | v_available | rows_busy | pairs_busy | vertical_busy;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            h_wake <= 1'b0;
            v_wake <= 1'b0;
        end else begin
            h_wake <= h_wanted | rows_busy | pairs_busy;
            v_wake <= vertical_wake;
        end
    end

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Horizontal context
    // ------------------------------------------------------------------------

    logic                  request_valid;
    logic                  request_take;
    logic [LANES*32-1:0]   request_position;
    logic [22:0]           request_position_step;
    logic [12:0]           request_column_low;
    logic [12:0]           request_column_high;
    logic [$clog2(MAX_OUT_WIDTH):0]   request_out_width;
    logic [$clog2(MAX_OUT_WIDTH)-1:0] request_last_command;
    logic [3:0]            request_first_beat;
    logic [3:0]            request_row_beats;
    logic                  needed_valid;
    logic                  needed_ready;
    logic [15:0]           needed_row;
    logic                  needed_first;
    logic [15:0]           oldest_row;
    logic [15:0]           written_upto;

    sequencer_rows #(
        .LANES         (LANES),
        .MAX_OUT_WIDTH (MAX_OUT_WIDTH)
    ) u_rows (
        .clk                   (unit_clk),
        .core_reset            (core_reset),
        .scan_en               (scan_en),
        .busy                  (rows_busy),
        .h_wanted              (h_wanted),
        .h_load_request        (h_load_request),
        .h_load_valid          (h_load_valid),
        .load_data             (load_data),
        .frame_valid           (frame_valid),
        .frame_ready           (frame_ready),
        .frame_width           (frame_width),
        .frame_height          (frame_height),
        .roi_x                 (roi_x),
        .roi_y                 (roi_y),
        .roi_width             (roi_width),
        .roi_height            (roi_height),
        .frame_discard         (frame_discard),
        .row_valid             (row_valid),
        .row_needed            (row_needed),
        .row_ready             (row_ready),
        .request_valid         (request_valid),
        .request_take          (request_take),
        .request_position      (request_position),
        .request_position_step (request_position_step),
        .request_column_low    (request_column_low),
        .request_column_high   (request_column_high),
        .request_out_width     (request_out_width),
        .request_last_command  (request_last_command),
        .request_first_beat    (request_first_beat),
        .request_row_beats     (request_row_beats),
        .needed_valid          (needed_valid),
        .needed_ready          (needed_ready),
        .needed_row            (needed_row),
        .needed_first          (needed_first)
    );

    sequencer_pairs #(
        .LANES         (LANES),
        .MAX_OUT_WIDTH (MAX_OUT_WIDTH)
    ) u_pairs (
        .clk                   (unit_clk),
        .core_reset            (core_reset),
        .scan_en               (scan_en),
        .busy                  (pairs_busy),
        .request_valid         (request_valid),
        .request_take          (request_take),
        .request_position      (request_position),
        .request_position_step (request_position_step),
        .request_column_low    (request_column_low),
        .request_column_high   (request_column_high),
        .request_out_width     (request_out_width),
        .request_last_command  (request_last_command),
        .request_first_beat    (request_first_beat),
        .request_row_beats     (request_row_beats),
        .needed_valid          (needed_valid),
        .needed_ready          (needed_ready),
        .needed_row            (needed_row),
        .needed_first          (needed_first),
        .oldest_row            (oldest_row),
        .hcmd_valid            (hcmd_valid),
        .hcmd_ready            (hcmd_ready),
        .hcmd_window_beat      (hcmd_window_beat),
        .hcmd_top_beat         (hcmd_top_beat),
        .hcmd_tap_offset       (hcmd_tap_offset),
        .hcmd_phase            (hcmd_phase),
        .hcmd_lane_valid       (hcmd_lane_valid),
        .hcmd_bank             (hcmd_bank),
        .hcmd_address          (hcmd_address),
        .hcmd_row_end          (hcmd_row_end),
        .row_written           (row_written),
        .written_upto          (written_upto)
    );

    // ------------------------------------------------------------------------
    // Vertical context
    // ------------------------------------------------------------------------

    sequencer_vertical #(
        .LANES         (LANES),
        .MAX_OUT_WIDTH (MAX_OUT_WIDTH)
    ) u_vertical (
        .clk                (unit_clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .wake               (v_wake),
        .wake_next          (vertical_wake),
        .busy               (vertical_busy),
        .v_available        (v_available),
        .v_load_request     (v_load_request),
        .v_load_valid       (v_load_valid),
        .load_data          (load_data),
        .v_retire           (v_retire),
        .params_valid       (params_valid),
        .params_ready       (params_ready),
        .params_matrix      (params_matrix),
        .params_offset      (params_offset),
        .params_format      (params_format),
        .written_upto       (written_upto),
        .oldest_row         (oldest_row),
        .read_valid         (read_valid),
        .read_bank_enable   (read_bank_enable),
        .read_address       (read_address),
        .read_tap_bank      (read_tap_bank),
        .read_phase         (read_phase),
        .read_lane_valid    (read_lane_valid),
        .read_select        (read_select),
        .read_request_start (read_request_start),
        .read_request_end   (read_request_end),
        .credit_return      (credit_return)
    );

endmodule
