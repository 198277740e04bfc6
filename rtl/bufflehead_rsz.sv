// ----------------------------------------------------------------------------
// bufflehead_rsz.sv    Resize, crop and normalize engine top level
// ----------------------------------------------------------------------------

// The derivative with 1024-pixel rows defines this to 1024, because the
// sign-off benches and gate-level runs cannot override a parameter.
`ifndef BUFFLEHEAD_MAX_OUT_WIDTH
`define BUFFLEHEAD_MAX_OUT_WIDTH 512
`endif

module bufflehead_rsz #(
    parameter int LANES         = 2,
    parameter int MAX_OUT_WIDTH = `BUFFLEHEAD_MAX_OUT_WIDTH
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          pclk,
    input  logic          presetn,

    input  logic [255:0]  pix_tdata,
    input  logic          pix_tvalid,
    output logic          pix_tready,
    input  logic          pix_tlast,
    input  logic          pix_tuser,

    input  logic [511:0]  wbk_in_data,
    input  logic          wbk_in_valid,
    output logic [511:0]  wbk_out_data,
    output logic          wbk_out_valid,

    output logic [127:0]  ten_tdata,
    output logic [15:0]   ten_tkeep,
    output logic          ten_tvalid,
    input  logic          ten_tready,
    output logic          ten_tlast,

    input  logic [63:0]   desc_data,
    input  logic          desc_last,
    input  logic          desc_valid,
    output logic          desc_ready,

    input  logic          apb_psel,
    input  logic          apb_penable,
    input  logic          apb_pwrite,
    input  logic [11:0]   apb_paddr,
    input  logic [31:0]   apb_pwdata,
    output logic [31:0]   apb_prdata,
    output logic          apb_pready,
    output logic          apb_pslverr,
    output logic          irq,

    input  logic          scan_en,
    input  logic          scan_mode,
    // Scan chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset;
    logic apb_reset;
    logic core_cross_reset;
    logic apb_cross_reset;

    reset_control u_reset_control (
        .clk              (clk),
        .rst_n            (rst_n),
        .pclk             (pclk),
        .presetn          (presetn),
        .scan_mode        (scan_mode),
        .core_reset       (core_reset),
        .apb_reset        (apb_reset),
        .core_cross_reset (core_cross_reset),
        .apb_cross_reset  (apb_cross_reset)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic       request_done;
    logic       descriptor_rejected;
    logic       stream_error;
    logic [6:0] queue_level;
    logic       pause;

    apb_registers u_apb_registers (
        .clk                 (clk),
        .core_cross_reset    (core_cross_reset),
        .scan_en             (scan_en),
        .request_done        (request_done),
        .descriptor_rejected (descriptor_rejected),
        .stream_error        (stream_error),
        .queue_level         (queue_level),
        .pause               (pause),
        .pclk                (pclk),
        .apb_reset           (apb_reset),
        .apb_cross_reset     (apb_cross_reset),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .irq                 (irq)
    );

    // ------------------------------------------------------------------------
    // Descriptor port and queue
    // ------------------------------------------------------------------------

    logic         descriptor_wake;
    logic         queue_write_valid;
    logic         queue_write_half;
    logic [255:0] queue_write_data;
    logic         queue_write_commit;
    logic         entry_available;

    descriptor_port #(
        .MAX_OUT_WIDTH (MAX_OUT_WIDTH)
    ) u_descriptor_port (
        .clk                 (clk),
        .core_reset          (core_reset),
        .scan_en             (scan_en),
        .wake_out            (descriptor_wake),
        .desc_data           (desc_data),
        .desc_last           (desc_last),
        .desc_valid          (desc_valid),
        .desc_ready          (desc_ready),
        .write_valid         (queue_write_valid),
        .write_half          (queue_write_half),
        .write_data          (queue_write_data),
        .write_commit        (queue_write_commit),
        .entry_available     (entry_available),
        .descriptor_rejected (descriptor_rejected)
    );

    logic         h_available;
    logic         v_available;
    logic         h_wake;
    logic         v_wake;
    logic         h_load_request;
    logic         v_load_request;
    logic         h_load_valid;
    logic         v_load_valid;
    logic [511:0] load_data;
    logic         v_retire;

    descriptor_queue u_descriptor_queue (
        .clk             (clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .wake            (descriptor_wake),
        .read_wake       (v_wake),
        .write_valid     (queue_write_valid),
        .write_half      (queue_write_half),
        .write_data      (queue_write_data),
        .write_commit    (queue_write_commit),
        .entry_available (entry_available),
        .h_available     (h_available),
        .v_available     (v_available),
        .h_load_request  (h_load_request),
        .v_load_request  (v_load_request),
        .h_load_valid    (h_load_valid),
        .v_load_valid    (v_load_valid),
        .load_data       (load_data),
        .v_retire        (v_retire),
        .queue_level     (queue_level)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic                 frame_offered;
    logic                 frame_valid;
    logic                 frame_ready;
    logic [12:0]          frame_width;
    logic [12:0]          frame_height;
    logic [12:0]          roi_x;
    logic [12:0]          roi_y;
    logic [12:0]          roi_width;
    logic [12:0]          roi_height;
    logic                 frame_discard;

    logic                 row_valid;
    logic                 row_needed;
    logic                 row_ready;

    logic                 hcmd_valid;
    logic                 hcmd_ready;
    logic [3:0]           hcmd_window_beat;
    logic [3:0]           hcmd_top_beat;
    logic [LANES*4*5-1:0] hcmd_tap_offset;
    logic [LANES*6-1:0]   hcmd_phase;
    logic [LANES-1:0]     hcmd_lane_valid;
    logic [2:0]           hcmd_bank;
    logic [$clog2(MAX_OUT_WIDTH)-2:0] hcmd_address;
    logic                 hcmd_row_end;
    logic                 row_written;

    logic                 params_valid;
    logic                 params_ready;
    logic [143:0]         params_matrix;
    logic [53:0]          params_offset;
    logic                 params_format;

    logic                 read_valid;
    logic [7:0]           read_bank_enable;
    logic [$clog2(MAX_OUT_WIDTH)-2:0] read_address;
    logic [11:0]          read_tap_bank;
    logic [5:0]           read_phase;
    logic [LANES-1:0]     read_lane_valid;
    logic                 read_select;
    logic                 read_request_start;
    logic                 read_request_end;
    logic                 credit_return;

    sequencer #(
        .LANES         (LANES),
        .MAX_OUT_WIDTH (MAX_OUT_WIDTH)
    ) u_sequencer (
        .clk                (clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .pause              (pause),
        .h_available        (h_available),
        .v_available        (v_available),
        .h_load_request     (h_load_request),
        .v_load_request     (v_load_request),
        .h_load_valid       (h_load_valid),
        .v_load_valid       (v_load_valid),
        .load_data          (load_data),
        .v_retire           (v_retire),
        .frame_offered      (frame_offered),
        .frame_valid        (frame_valid),
        .frame_ready        (frame_ready),
        .frame_width        (frame_width),
        .frame_height       (frame_height),
        .roi_x              (roi_x),
        .roi_y              (roi_y),
        .roi_width          (roi_width),
        .roi_height         (roi_height),
        .frame_discard      (frame_discard),
        .row_valid          (row_valid),
        .row_needed         (row_needed),
        .row_ready          (row_ready),
        .hcmd_valid         (hcmd_valid),
        .hcmd_ready         (hcmd_ready),
        .hcmd_window_beat   (hcmd_window_beat),
        .hcmd_top_beat      (hcmd_top_beat),
        .hcmd_tap_offset    (hcmd_tap_offset),
        .hcmd_phase         (hcmd_phase),
        .hcmd_lane_valid    (hcmd_lane_valid),
        .hcmd_bank          (hcmd_bank),
        .hcmd_address       (hcmd_address),
        .hcmd_row_end       (hcmd_row_end),
        .row_written        (row_written),
        .params_valid       (params_valid),
        .params_ready       (params_ready),
        .params_matrix      (params_matrix),
        .params_offset      (params_offset),
        .params_format      (params_format),
        .read_valid         (read_valid),
        .read_bank_enable   (read_bank_enable),
        .read_address       (read_address),
        .read_tap_bank      (read_tap_bank),
        .read_phase         (read_phase),
        .read_lane_valid    (read_lane_valid),
        .read_select        (read_select),
        .read_request_start (read_request_start),
        .read_request_end   (read_request_end),
        .credit_return      (credit_return),
        .h_wake             (h_wake),
        .v_wake             (v_wake)
    );

    // ------------------------------------------------------------------------
    // Horizontal path
    // ------------------------------------------------------------------------

    logic         pixel_wake;
    logic         beat_valid;
    logic         beat_ready;
    logic [191:0] beat_data;
    logic         beat_row_end;

    pixel_input u_pixel_input (
        .clk           (clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .wake          (h_wake),
        .wake_out      (pixel_wake),
        .pix_tdata     (pix_tdata),
        .pix_tvalid    (pix_tvalid),
        .pix_tready    (pix_tready),
        .pix_tlast     (pix_tlast),
        .pix_tuser     (pix_tuser),
        .frame_offered (frame_offered),
        .frame_valid   (frame_valid),
        .frame_ready   (frame_ready),
        .frame_width   (frame_width),
        .frame_height  (frame_height),
        .roi_x         (roi_x),
        .roi_y         (roi_y),
        .roi_width     (roi_width),
        .roi_height    (roi_height),
        .frame_discard (frame_discard),
        .row_valid     (row_valid),
        .row_needed    (row_needed),
        .row_ready     (row_ready),
        .beat_valid    (beat_valid),
        .beat_ready    (beat_ready),
        .beat_data     (beat_data),
        .beat_row_end  (beat_row_end),
        .stream_error  (stream_error)
    );

    logic        horizontal_wake;
    logic        line_write_valid;
    logic [2:0]  line_write_bank;
    logic [$clog2(MAX_OUT_WIDTH)-2:0] line_write_address;
    logic [63:0] line_write_data;

    horizontal_filter #(
        .LANES         (LANES),
        .MAX_OUT_WIDTH (MAX_OUT_WIDTH)
    ) u_horizontal_filter (
        .clk              (clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .wake             (pixel_wake),
        .wake_out         (horizontal_wake),
        .beat_valid       (beat_valid),
        .beat_ready       (beat_ready),
        .beat_data        (beat_data),
        .beat_row_end     (beat_row_end),
        .hcmd_valid       (hcmd_valid),
        .hcmd_ready       (hcmd_ready),
        .hcmd_window_beat (hcmd_window_beat),
        .hcmd_top_beat    (hcmd_top_beat),
        .hcmd_tap_offset  (hcmd_tap_offset),
        .hcmd_phase       (hcmd_phase),
        .hcmd_lane_valid  (hcmd_lane_valid),
        .hcmd_bank        (hcmd_bank),
        .hcmd_address     (hcmd_address),
        .hcmd_row_end     (hcmd_row_end),
        .write_valid      (line_write_valid),
        .write_bank       (line_write_bank),
        .write_address    (line_write_address),
        .write_data       (line_write_data),
        .row_written      (row_written)
    );

    // ------------------------------------------------------------------------
    // Line buffer and vertical path
    // ------------------------------------------------------------------------

    logic                 line_wake;
    logic                 read_data_valid;
    logic [8*64-1:0]      read_data;
    logic [11:0]          read_data_tap_bank;
    logic [5:0]           read_data_phase;
    logic [LANES-1:0]     read_data_lane_valid;
    logic                 read_data_select;
    logic                 read_data_request_start;
    logic                 read_data_request_end;

    line_buffer #(
        .LANES         (LANES),
        .MAX_OUT_WIDTH (MAX_OUT_WIDTH)
    ) u_line_buffer (
        .clk                     (clk),
        .core_reset              (core_reset),
        .scan_en                 (scan_en),
        .wake                    (v_wake),
        .write_wake              (horizontal_wake),
        .wake_out                (line_wake),
        .write_valid             (line_write_valid),
        .write_bank              (line_write_bank),
        .write_address           (line_write_address),
        .write_data              (line_write_data),
        .write_row_end           (row_written),
        .read_valid              (read_valid),
        .read_bank_enable        (read_bank_enable),
        .read_address            (read_address),
        .read_tap_bank           (read_tap_bank),
        .read_phase              (read_phase),
        .read_lane_valid         (read_lane_valid),
        .read_select             (read_select),
        .read_request_start      (read_request_start),
        .read_request_end        (read_request_end),
        .read_data_valid         (read_data_valid),
        .read_data               (read_data),
        .read_data_tap_bank      (read_data_tap_bank),
        .read_data_phase         (read_data_phase),
        .read_data_lane_valid    (read_data_lane_valid),
        .read_data_select        (read_data_select),
        .read_data_request_start (read_data_request_start),
        .read_data_request_end   (read_data_request_end)
    );

    logic                 crossbar_wake;
    logic                 tap_valid;
    logic [4*60-1:0]      tap;
    logic [4*10-1:0]      tap_coefficient;
    logic [LANES-1:0]     tap_lane_valid;
    logic                 tap_select;
    logic                 tap_request_start;
    logic                 tap_request_end;

    bank_crossbar #(
        .LANES (LANES)
    ) u_bank_crossbar (
        .clk                     (clk),
        .core_reset              (core_reset),
        .scan_en                 (scan_en),
        .wake                    (line_wake),
        .wake_out                (crossbar_wake),
        .read_data_valid         (read_data_valid),
        .read_data               (read_data),
        .read_data_tap_bank      (read_data_tap_bank),
        .read_data_phase         (read_data_phase),
        .read_data_lane_valid    (read_data_lane_valid),
        .read_data_select        (read_data_select),
        .read_data_request_start (read_data_request_start),
        .read_data_request_end   (read_data_request_end),
        .out_valid               (tap_valid),
        .out_tap                 (tap),
        .out_coefficient         (tap_coefficient),
        .out_lane_valid          (tap_lane_valid),
        .out_select              (tap_select),
        .out_request_start       (tap_request_start),
        .out_request_end         (tap_request_end)
    );

    logic                 vertical_wake;
    logic                 filtered_valid;
    logic [LANES*30-1:0]  filtered_pixel;
    logic [LANES-1:0]     filtered_lane_valid;
    logic                 filtered_request_end;

    // The color matrix takes its parameters from the sequencer, not from
    // the request start flag
    /* verilator lint_off UNUSEDSIGNAL */
    logic                 filtered_request_start;
    /* verilator lint_on UNUSEDSIGNAL */

    vertical_filter #(
        .LANES (LANES)
    ) u_vertical_filter (
        .clk               (clk),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .wake              (crossbar_wake),
        .wake_out          (vertical_wake),
        .in_valid          (tap_valid),
        .in_tap            (tap),
        .in_coefficient    (tap_coefficient),
        .in_lane_valid     (tap_lane_valid),
        .in_select         (tap_select),
        .in_request_start  (tap_request_start),
        .in_request_end    (tap_request_end),
        .out_valid         (filtered_valid),
        .out_pixel         (filtered_pixel),
        .out_lane_valid    (filtered_lane_valid),
        .out_request_start (filtered_request_start),
        .out_request_end   (filtered_request_end)
    );

    // ------------------------------------------------------------------------
    // Color matrix and tensor output
    // ------------------------------------------------------------------------

    logic                 matrix_wake;
    logic                 sum_valid;
    logic [LANES*84-1:0]  sum;
    logic                 sum_format;
    logic [LANES-1:0]     sum_lane_valid;
    logic                 sum_request_end;

    color_matrix #(
        .LANES (LANES)
    ) u_color_matrix (
        .clk             (clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .wake            (vertical_wake),
        .wake_out        (matrix_wake),
        .params_valid    (params_valid),
        .params_ready    (params_ready),
        .params_matrix   (params_matrix),
        .params_offset   (params_offset),
        .params_format   (params_format),
        .in_valid        (filtered_valid),
        .in_pixel        (filtered_pixel),
        .in_lane_valid   (filtered_lane_valid),
        .in_request_end  (filtered_request_end),
        .out_valid       (sum_valid),
        .sums            (sum),
        .out_format      (sum_format),
        .out_lane_valid  (sum_lane_valid),
        .out_request_end (sum_request_end)
    );

    logic                 convert_wake;
    logic                 slot_valid;
    logic [LANES*64-1:0]  slot;
    logic [LANES-1:0]     slot_lane_valid;
    logic                 slot_request_end;

    tensor_convert #(
        .LANES (LANES)
    ) u_tensor_convert (
        .clk             (clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .wake            (matrix_wake),
        .wake_out        (convert_wake),
        .in_valid        (sum_valid),
        .in_sum          (sum),
        .in_format       (sum_format),
        .in_lane_valid   (sum_lane_valid),
        .in_request_end  (sum_request_end),
        .out_valid       (slot_valid),
        .out_slot        (slot),
        .out_lane_valid  (slot_lane_valid),
        .out_request_end (slot_request_end)
    );

    tensor_output #(
        .LANES (LANES)
    ) u_tensor_output (
        .clk            (clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .wake           (convert_wake),
        .in_valid       (slot_valid),
        .in_slot        (slot),
        .in_lane_valid  (slot_lane_valid),
        .in_request_end (slot_request_end),
        .ten_tdata      (ten_tdata),
        .ten_tkeep      (ten_tkeep),
        .ten_tvalid     (ten_tvalid),
        .ten_tready     (ten_tready),
        .ten_tlast      (ten_tlast),
        .credit_return  (credit_return),
        .request_done   (request_done)
    );

    // ------------------------------------------------------------------------
    // Pass-through bus
    // ------------------------------------------------------------------------

    bus_pipeline u_bus_pipeline (
        .clk           (clk),
        .scan_en       (scan_en),
        .wbk_in_data   (wbk_in_data),
        .wbk_in_valid  (wbk_in_valid),
        .wbk_out_data  (wbk_out_data),
        .wbk_out_valid (wbk_out_valid)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    assign scan_out = 32'd0;

endmodule
