// ----------------------------------------------------------------------------
// bufflehead_rsz_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------------------

module bufflehead_rsz_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int DESCRIPTOR_DEPTH     = 4096;
  localparam int STREAM_DEPTH         = 16384;
  localparam int EXPECTED_DEPTH       = 65536;
  localparam int SUMMARY_DEPTH        = 1024;
  localparam int SUMMARY_REQUEST_BASE = 16;
  localparam int REQUEST_WORDS        = 5;
  localparam int REQUEST_LIMIT        = (SUMMARY_DEPTH - SUMMARY_REQUEST_BASE) / REQUEST_WORDS;

  localparam logic [11:0] ADDR_ID                   = 12'h000;
  localparam logic [11:0] ADDR_CONTROL              = 12'h004;
  localparam logic [11:0] ADDR_STATUS               = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS           = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE           = 12'h010;
  localparam logic [11:0] ADDR_REQUESTS_COMPLETED   = 12'h014;
  localparam logic [11:0] ADDR_DESCRIPTORS_REJECTED = 12'h018;
  localparam logic [11:0] ADDR_STREAM_ERRORS        = 12'h01C;
  localparam logic [31:0] ID_VALUE                  = 32'h5253_5A01;

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;

  localparam int RECORD_FRAME = 1;
  localparam int RECORD_BEAT  = 2;

  // Half load offers one request every two sustained request periods
  localparam longint HALF_LOAD_INTERVAL = 32768;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;

  logic [255:0] pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic         pix_tlast = 1'b0;
  logic         pix_tuser = 1'b0;

  logic [511:0] wbk_in_data;
  logic         wbk_in_valid;
  logic [511:0] wbk_out_data;
  logic         wbk_out_valid;

  logic [127:0] ten_tdata;
  logic [15:0]  ten_tkeep;
  logic         ten_tvalid;
  logic         ten_tready = 1'b0;
  logic         ten_tlast;

  logic [63:0]  desc_data = '0;
  logic         desc_last = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  bufflehead_rsz dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .wbk_in_data   (wbk_in_data),
    .wbk_in_valid  (wbk_in_valid),
    .wbk_out_data  (wbk_out_data),
    .wbk_out_valid (wbk_out_valid),
    .ten_tdata     (ten_tdata),
    .ten_tkeep     (ten_tkeep),
    .ten_tvalid    (ten_tvalid),
    .ten_tready    (ten_tready),
    .ten_tlast     (ten_tlast),
    .desc_data     (desc_data),
    .desc_last     (desc_last),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings, clocks and errors
  // ==========================================================================

  string        test_name = "workload";
  string        case_folder = "tests/cases";
  int           seed = 1;
  real          clk_period_ns = 0.678;
  real          pclk_period_ns = 10.0;
  real          pclk_phase_ns = 3.217;
  longint       cycle = 0;
  longint       cycle_limit = 200000;
  int           errors = 0;
  bit           checks_on = 1'b0;
  int           core_reset_edges = 0;
  int           core_release_edges = 99;
  int           apb_release_edges = 99;

  // The request cycle limits of the vectors and the waits are set for two
  // lanes, the width that the throughput target is stated for. With
  // +lanes=1 the limits are skipped and every wait is three times longer.
  int           lanes = 2;
  int           wait_factor = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    core_release_edges <= !rst_n ? 0 : (core_release_edges < 99 ? core_release_edges + 1 : 99);
  end

  always @(posedge pclk) begin
    apb_release_edges <= !presetn ? 0 : (apb_release_edges < 99 ? apb_release_edges + 1 : 99);
  end

  function automatic void error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void step(input string what);
    $display("%0.3f ns: %s", $realtime, what);
  endfunction

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  function automatic bit chance(input logic [63:0] value, input int percent);
    return int'(value[39:32]) % 100 < percent;
  endfunction

  // ==========================================================================
  // Source pixels, shared formula with the vector generator
  // ==========================================================================

  function automatic logic [31:0] pixel_word(input logic [15:0] frame_seed, input logic [31:0] x,
                                             input logic [31:0] y);
    logic [31:0] h;
    logic [7:0]  c0;
    logic [7:0]  c1;
    logic [7:0]  c2;
    h = x * 32'h9E37_79B1 + y * 32'h85EB_CA77 + {16'd0, frame_seed} * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h = h * 32'h2C1B_3C6D;
    h ^= h >> 13;
    if (frame_seed[15]) begin
      c0 = 8'(x + y + {29'd0, h[2:0]});
      c1 = 8'(2 * x + {29'd0, h[10:8]});
      c2 = 8'(3 * y + {29'd0, h[18:16]});
      h = {h[31:24], c2, c1, c0};
    end
    return h;
  endfunction

  function automatic logic [255:0] beat_data(input logic [15:0] frame_seed, input int row,
                                             input int beat);
    logic [255:0] data;
    for (int slot = 0; slot < 8; slot++) begin
      data[32*slot +: 32] = pixel_word(frame_seed, 32'(8 * beat + slot), 32'(row));
    end
    return data;
  endfunction

  // ==========================================================================
  // Vector files
  // ==========================================================================

  logic [64:0]  descriptor_memory [0:DESCRIPTOR_DEPTH-1];
  logic [63:0]  stream_memory [0:STREAM_DEPTH-1];
  logic [144:0] expected_memory [0:EXPECTED_DEPTH-1];
  logic [31:0]  summary_memory [0:SUMMARY_DEPTH-1];

  int           descriptor_count;
  int           record_count;
  int           expected_count;
  int           request_count;
  int           model_completed;
  int           model_rejected;
  int           model_stream_errors;
  int           model_consumed;
  int           request_pixels [0:REQUEST_LIMIT-1];
  int           request_beats [0:REQUEST_LIMIT-1];
  bit           request_discarded [0:REQUEST_LIMIT-1];
  int           request_first_beat [0:REQUEST_LIMIT-1];
  int           request_descriptor [0:REQUEST_LIMIT-1];
  int           request_record [0:REQUEST_LIMIT-1];
  int           request_cycle_limit [0:REQUEST_LIMIT-1];

  task automatic load_case(input string name);
    string base;
    int    first_beat;
    base = {case_folder, "/", name};
    for (int index = 0; index < SUMMARY_DEPTH; index++) begin
      summary_memory[index] = 32'hDEAD_BEEF;
    end
    $readmemh({base, "_summary.hex"}, summary_memory);
    $readmemh({base, "_descriptors.hex"}, descriptor_memory);
    $readmemh({base, "_stream.hex"}, stream_memory);
    $readmemh({base, "_expected.hex"}, expected_memory);

    descriptor_count = int'(summary_memory[0]);
    record_count = int'(summary_memory[1]);
    expected_count = int'(summary_memory[2]);
    request_count = int'(summary_memory[3]);
    model_completed = int'(summary_memory[4]);
    model_rejected = int'(summary_memory[5]);
    model_stream_errors = int'(summary_memory[6]);
    model_consumed = int'(summary_memory[7]);
    if (summary_memory[0] === 32'hDEAD_BEEF || request_count > REQUEST_LIMIT
        || descriptor_count > DESCRIPTOR_DEPTH || record_count > STREAM_DEPTH
        || expected_count > EXPECTED_DEPTH) begin
      error($sformatf("vector files %s_*.hex are missing or too large", base));
      finish_run();
    end

    first_beat = 0;
    for (int r = 0; r < request_count; r++) begin
      int word;
      word = SUMMARY_REQUEST_BASE + REQUEST_WORDS * r;
      request_pixels[r] = int'(summary_memory[word]);
      request_beats[r] = int'(summary_memory[word + 1][23:0]);
      request_discarded[r] = summary_memory[word + 1][31];
      request_descriptor[r] = int'(summary_memory[word + 2]);
      request_record[r] = int'(summary_memory[word + 3]);
      request_cycle_limit[r] = int'(summary_memory[word + 4]);
      request_first_beat[r] = first_beat;
      first_beat += request_beats[r];
    end
    if (first_beat != expected_count) begin
      error($sformatf("%s_summary.hex counts %0d beats, expected file %0d", base, first_beat,
                      expected_count));
    end
  endtask

  // ==========================================================================
  // Descriptor source
  // ==========================================================================

  logic [64:0]  descriptor_queue [$];
  logic [63:0]  descriptor_random;
  int           descriptor_gap_percent = 0;
  int           descriptor_beats_sent = 0;
  bit           descriptor_presenting = 1'b0;
  bit           descriptor_hold = 1'b0;
  bit           descriptor_after_reset = 1'b0;
  int           descriptor_first_edge = 0;

  // Sources drive on the falling edge. desc_ready and pix_tready are
  // registered, so the value seen there holds at the next rising edge, and a
  // beat presented with ready high is taken there.
  always @(negedge clk) begin
    descriptor_random = xorshift(descriptor_random);
    if (!rst_n) begin
      descriptor_after_reset = 1'b1;
    end
    if (!rst_n && !descriptor_hold) begin
      descriptor_queue.delete();
      descriptor_presenting = 1'b0;
      desc_valid <= 1'b0;
    end else if (descriptor_queue.size() == 0) begin
      desc_valid <= 1'b0;
    end else if (!descriptor_presenting && chance(descriptor_random, descriptor_gap_percent)) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= 1'b1;
      desc_data <= descriptor_queue[0][63:0];
      desc_last <= descriptor_queue[0][64];
      descriptor_presenting = 1'b1;
      if (desc_ready === 1'b1 && rst_n) begin
        void'(descriptor_queue.pop_front());
        descriptor_beats_sent++;
        descriptor_presenting = 1'b0;
        if (descriptor_after_reset) begin
          descriptor_after_reset = 1'b0;
          descriptor_first_edge = core_release_edges + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  typedef struct packed {
    logic [63:0] record;
    logic [63:0] not_before;
  } stream_item_t;

  stream_item_t stream_queue [$];
  logic [63:0]  pixel_random;
  int           pixel_gap_percent = 0;
  bit           pixel_active = 1'b0;
  bit           pixel_presenting = 1'b0;
  logic [63:0]  pixel_record;
  int           pixel_row;
  int           pixel_beat;
  int           pixel_beats_per_row;
  logic [255:0] pixel_data;
  logic         pixel_user;
  logic         pixel_last;
  int           pixel_beats_accepted = 0;
  int           frames_opened = 0;
  longint       frame_start_cycle = 0;

  function automatic void next_pixel_beat();
    int kind;
    int low;
    int high;
    logic [15:0] frame_seed;
    kind = int'(pixel_record[63:60]);
    low = int'(pixel_record[12:0]);
    high = int'(pixel_record[28:16]);
    frame_seed = pixel_record[47:32];
    if (kind == RECORD_FRAME) begin
      pixel_beats_per_row = (low + 7) / 8;
      pixel_data = beat_data(frame_seed, pixel_row, pixel_beat);
      pixel_user = (pixel_row == 0 && pixel_beat == 0);
      pixel_last = (pixel_beat == pixel_beats_per_row - 1);
      pixel_beat++;
      if (pixel_beat == pixel_beats_per_row) begin
        pixel_beat = 0;
        pixel_row++;
      end
      pixel_active = pixel_row < high && pixel_beats_per_row > 0;
    end else begin
      if (kind != RECORD_BEAT) begin
        error($sformatf("unknown stream record %h", pixel_record));
      end
      pixel_data = beat_data(frame_seed, high, low);
      pixel_user = pixel_record[48];
      pixel_last = pixel_record[49];
      pixel_active = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    pixel_random = xorshift(pixel_random);
    if (!rst_n) begin
      stream_queue.delete();
      pixel_active = 1'b0;
      pixel_presenting = 1'b0;
      pix_tvalid <= 1'b0;
    end else begin
      if (!pixel_presenting) begin
        if (!pixel_active && stream_queue.size() != 0
            && cycle >= longint'(stream_queue[0].not_before)) begin
          pixel_record = stream_queue[0].record;
          void'(stream_queue.pop_front());
          pixel_row = 0;
          pixel_beat = 0;
          pixel_active = 1'b1;
        end
        if (pixel_active && !chance(pixel_random, pixel_gap_percent)) begin
          next_pixel_beat();
          pixel_presenting = 1'b1;
        end
      end
      if (pixel_presenting) begin
        pix_tvalid <= 1'b1;
        pix_tdata <= pixel_data;
        pix_tuser <= pixel_user;
        pix_tlast <= pixel_last;
        if (pix_tready === 1'b1) begin
          pixel_presenting = 1'b0;
          pixel_beats_accepted++;
          if (pixel_user) begin
            frame_start_cycle = cycle + 1;
            frames_opened++;
          end
        end
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  function automatic bit pixel_source_idle();
    return stream_queue.size() == 0 && !pixel_active && !pixel_presenting;
  endfunction

  // ==========================================================================
  // Tensor sink and scoreboard
  // ==========================================================================

  int           sink_mode = SINK_READY;
  int           sink_busy_percent = 0;
  logic [63:0]  sink_random;
  logic         sink_ready;
  int           expected_queue [$];
  int           output_beat = 0;
  int           output_pixels = 0;
  int           requests_done = 0;
  longint       last_done_cycle = 0;
  longint       longest_interval = 0;
  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic [144:0] previous_beat;
  logic         previous_rst_n = 1'b0;

  function automatic void check_output_beat();
    int          r;
    logic [144:0] actual;
    logic [144:0] expected;
    actual = {ten_tlast, ten_tkeep, ten_tdata};
    if (expected_queue.size() == 0) begin
      error($sformatf("output beat %h with no request outstanding", actual));
      return;
    end
    r = expected_queue[0];
    if (output_beat >= request_beats[r]) begin
      error($sformatf("request %0d: beat %0d beyond its %0d beats", r, output_beat,
                      request_beats[r]));
    end else begin
      expected = expected_memory[request_first_beat[r] + output_beat];
      if (actual !== expected) begin
        error($sformatf("request %0d beat %0d: got last %b keep %h data %h, expected last %b keep %h data %h",
                        r, output_beat, actual[144], actual[143:128], actual[127:0],
                        expected[144], expected[143:128], expected[127:0]));
      end
    end
    output_pixels += (ten_tkeep === 16'hFFFF) ? 2 : 1;
    output_beat++;
    if (ten_tlast === 1'b1) begin
      if (output_beat != request_beats[r] || output_pixels != request_pixels[r]) begin
        error($sformatf("request %0d ended after %0d beats and %0d pixels, expected %0d and %0d",
                        r, output_beat, output_pixels, request_beats[r], request_pixels[r]));
      end
      void'(expected_queue.pop_front());
      output_beat = 0;
      output_pixels = 0;
      requests_done++;
      if (requests_done > 1 && cycle + 1 - last_done_cycle > longest_interval) begin
        longest_interval = cycle + 1 - last_done_cycle;
      end
      last_done_cycle = cycle + 1;
    end
  endfunction

  always @(negedge clk) begin
    sink_random = xorshift(sink_random);
    case (sink_mode)
      SINK_RANDOM: sink_ready = !chance(sink_random, sink_busy_percent);
      SINK_HOLD:   sink_ready = 1'b0;
      default:     sink_ready = 1'b1;
    endcase
    ten_tready <= sink_ready;

    if (!rst_n) begin
      expected_queue.delete();
      output_beat = 0;
      output_pixels = 0;
    end else if (checks_on) begin
      // AXI4-Stream master rules on ten_*
      if (previous_rst_n && previous_valid === 1'b1 && !previous_ready) begin
        if (ten_tvalid !== 1'b1) begin
          error("ten_tvalid fell before ten_tready");
        end else if ({ten_tlast, ten_tkeep, ten_tdata} !== previous_beat) begin
          error("ten_tdata, ten_tkeep or ten_tlast changed while waiting for ten_tready");
        end
      end
      if (ten_tvalid !== 1'b0 && ten_tvalid !== 1'b1) begin
        error("ten_tvalid is unknown");
      end

      // A core reset loads the outputs up to the fourth edge after it
      if (ten_tvalid === 1'b0 && core_release_edges >= 5
          && {ten_tlast, ten_tkeep, ten_tdata} !== previous_beat) begin
        error("ten_tdata, ten_tkeep or ten_tlast changed while ten_tvalid is 0");
      end
      if (ten_tvalid === 1'b1) begin
        if (!(ten_tkeep === 16'hFFFF || (ten_tkeep === 16'h00FF && ten_tlast === 1'b1))) begin
          error($sformatf("ten_tkeep %h with ten_tlast %b", ten_tkeep, ten_tlast));
        end
        if (ten_tkeep === 16'h00FF && ten_tdata[127:64] !== 64'h0) begin
          error("slot 1 of a one-pixel beat is not zero");
        end
        if (sink_ready) begin
          check_output_beat();
        end
      end
    end
    previous_valid = ten_tvalid;
    previous_ready = sink_ready;
    previous_beat = {ten_tlast, ten_tkeep, ten_tdata};
    previous_rst_n = rst_n;
  end

  // ==========================================================================
  // Ports in core reset and pixel source rules
  // ==========================================================================

  logic         source_valid_before = 1'b0;
  logic         source_taken_before = 1'b0;
  logic         source_ready_seen = 1'b0;
  logic [257:0] source_beat_before;

  always @(negedge clk) begin
    // Ready and valid are low from the third edge of a core reset until the
    // third edge after its release, where the distribution register lets go.
    // In scan_mode that register follows rst_n at the first edge.
    if ((!rst_n && core_reset_edges >= 3) || (rst_n && core_release_edges <= (scan_mode ? 1 : 3))) begin
      if (pix_tready !== 1'b0) begin
        error($sformatf("pix_tready is %b at edge %0d of a core reset or %0d after it", pix_tready,
                        core_reset_edges, core_release_edges));
      end
      if (desc_ready !== 1'b0) begin
        error($sformatf("desc_ready is %b at edge %0d of a core reset or %0d after it", desc_ready,
                        core_reset_edges, core_release_edges));
      end
      if (ten_tvalid !== 1'b0) begin
        error($sformatf("ten_tvalid is %b at edge %0d of a core reset or %0d after it", ten_tvalid,
                        core_reset_edges, core_release_edges));
      end
    end

    // Slave side of pix_* and desc_*
    if (checks_on && rst_n) begin
      if (pix_tready !== 1'b0 && pix_tready !== 1'b1) begin
        error("pix_tready is unknown");
      end
      if (desc_ready !== 1'b0 && desc_ready !== 1'b1) begin
        error("desc_ready is unknown");
      end
      if (source_valid_before && !source_taken_before
          && (pix_tvalid !== 1'b1 || {pix_tuser, pix_tlast, pix_tdata} !== source_beat_before)) begin
        error("pixel source changed a beat before pix_tready");
      end
    end

    // pix_tvalid seen here met the pix_tready seen one negative edge earlier
    source_taken_before = pix_tvalid && source_ready_seen;
    source_valid_before = pix_tvalid;
    source_beat_before = {pix_tuser, pix_tlast, pix_tdata};
    source_ready_seen = pix_tready;
  end

  // ==========================================================================
  // Write-back bus
  // ==========================================================================

  logic         passthrough_traffic = 1'b1;
  logic         passthrough_check = 1'b0;
  int           passthrough_errors;
  int           passthrough_beats;
  logic         passthrough_in_burst;
  logic [63:0]  passthrough_seed;

  passthrough_agent passthrough (
    .clk           (clk),
    .seed          (passthrough_seed),
    .traffic       (passthrough_traffic),
    .check         (passthrough_check),
    .wbk_in_data   (wbk_in_data),
    .wbk_in_valid  (wbk_in_valid),
    .wbk_out_data  (wbk_out_data),
    .wbk_out_valid (wbk_out_valid),
    .errors        (passthrough_errors),
    .beats         (passthrough_beats),
    .in_burst      (passthrough_in_burst)
  );

  // ==========================================================================
  // APB master
  // ==========================================================================

  int           apb_wait_limit = 64;
  int           apb_most_waits = 0;
  int           apb_last_waits = 0;
  int           apb_ready_edge = 0;
  logic [11:0]  unmapped [4] = '{12'h020, 12'h024, 12'h100, 12'hFFC};
  logic         pslverr_seen;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= apb_wait_limit) begin
      @(negedge pclk);
      waits++;
    end
    if (waits > apb_wait_limit) begin
      error($sformatf("APB access to %h never completed", address));
    end
    if (waits > apb_most_waits) begin
      apb_most_waits = waits;
    end
    apb_last_waits = waits;
    apb_ready_edge = apb_release_edges;
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata,
                           input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (slverr !== expect_error) begin
      error($sformatf("APB write of %h: pslverr %b, expected %b", address, slverr, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, address, 32'h0, rdata, slverr);
    if (slverr !== 1'b0) begin
      error($sformatf("APB read of %h: pslverr %b", address, slverr));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      error($sformatf("register %h reads %h, expected %h", address, rdata, expected));
    end
  endtask

  task automatic check_counters(input int completed, input int rejected, input int stream_errors);
    apb_check(ADDR_REQUESTS_COMPLETED, 32'(completed & 16'hFFFF));
    apb_check(ADDR_DESCRIPTORS_REJECTED, 32'(rejected & 16'hFFFF));
    apb_check(ADDR_STREAM_ERRORS, 32'(stream_errors & 16'hFFFF));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
    #0.1;
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(negedge pclk);
    #0.1;
  endtask

  task automatic send_descriptor_beats(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      descriptor_queue.push_back(descriptor_memory[index]);
    end
  endtask

  task automatic send_record(input int index, input longint not_before = 0);
    stream_item_t item;
    item.record = stream_memory[index];
    item.not_before = 64'(not_before);
    stream_queue.push_back(item);
  endtask

  task automatic send_request(input int r, input longint not_before = 0);
    send_descriptor_beats(request_descriptor[r], 8);
    send_record(request_record[r], not_before);
    if (!request_discarded[r]) begin
      expected_queue.push_back(r);
    end
  endtask

  task automatic send_whole_case();
    send_descriptor_beats(0, descriptor_count);
    for (int index = 0; index < record_count; index++) begin
      send_record(index);
    end
    for (int r = 0; r < request_count; r++) begin
      if (!request_discarded[r]) begin
        expected_queue.push_back(r);
      end
    end
  endtask

  task automatic wait_outputs(input int limit, input string what);
    int waited;
    waited = 0;
    while ((expected_queue.size() != 0 || descriptor_queue.size() != 0)
           && waited < limit * wait_factor) begin
      clk_cycles(1);
      waited++;
    end
    if (waited >= limit * wait_factor) begin
      error($sformatf("%s: %0d requests and %0d descriptor beats still outstanding", what,
                      expected_queue.size(), descriptor_queue.size()));
      expected_queue.delete();
    end
  endtask

  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic both_resets(input real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  function automatic real minimum_reset_ns();
    return 8.0 * pclk_period_ns;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic check_model_totals();
    clk_cycles(200);
    if (!pixel_source_idle() || pixel_beats_accepted != model_consumed) begin
      error($sformatf("%0d pixel beats taken, the model takes %0d", pixel_beats_accepted,
                      model_consumed));
    end
    pclk_cycles(4);
    check_counters(model_completed, model_rejected, model_stream_errors);
    apb_check(ADDR_IRQ_STATUS, {29'd0, model_stream_errors != 0, model_rejected != 0,
                                model_completed != 0});
    apb_check(ADDR_STATUS, 32'h0);
    if (requests_done != model_completed) begin
      error($sformatf("%0d requests completed, the model completes %0d", requests_done,
                      model_completed));
    end
  endtask

  task automatic run_workload();
    real start_ns;
    load_case("workload");
    start_ns = $realtime;
    send_whole_case();
    wait_outputs(80000, "workload");
    $display("FIGURE request_cycles %0d", longest_interval);
    $display("FIGURE load_start_ns %0d", longint'(start_ns));
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    check_model_totals();
  endtask

  // Each request runs alone at full rate and is timed from its first beat
  // to its last output beat. Request 0 is the 640x480 to 224x224 case.
  task automatic run_large();
    longint took;
    load_case("large");
    for (int r = 0; r < request_count; r++) begin
      send_request(r);
      wait_outputs(request_cycle_limit[r] == 0 ? 80000 : request_cycle_limit[r] + 2000, "large");
      took = last_done_cycle - frame_start_cycle;
      if (r == 0) begin
        $display("FIGURE large_request_cycles %0d", took);
      end
      $display("request %0d took %0d cycles, limit %0d", r, took, request_cycle_limit[r]);
      if (lanes == 2 && request_cycle_limit[r] != 0 && took > longint'(request_cycle_limit[r])) begin
        error($sformatf("request %0d took %0d cycles, more than %0d", r, took,
                        request_cycle_limit[r]));
      end
    end
    check_model_totals();
  endtask

  // The same timing for requests that a known limit holds back. The cycle
  // limit word of these vectors holds the cycles that the commands alone
  // need, which is printed beside the measured time and not enforced.
  task automatic run_limits();
    longint took;
    load_case("limits");
    for (int r = 0; r < request_count; r++) begin
      send_request(r);
      wait_outputs(80000, "limits");
      took = last_done_cycle - frame_start_cycle;
      $display("FIGURE limits_request_%0d_cycles %0d commands %0d", r, took,
               request_cycle_limit[r]);
    end
    check_model_totals();
  endtask

  task automatic run_halfload();
    longint first;
    real    start_ns;
    load_case("workload");
    first = cycle + 10;
    start_ns = $realtime + 10 * clk_period_ns;
    send_descriptor_beats(0, descriptor_count);
    for (int r = 0; r < request_count; r++) begin
      send_record(request_record[r], first + r * HALF_LOAD_INTERVAL);
      expected_queue.push_back(r);
    end
    wait_outputs(int'(request_count * HALF_LOAD_INTERVAL + 20000), "halfload");
    while (cycle < first + request_count * HALF_LOAD_INTERVAL) begin
      clk_cycles(100);
    end
    $display("FIGURE load_start_ns %0d", longint'(start_ns));
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    check_model_totals();
  endtask

  task automatic run_idle();
    longint idle_end;
    passthrough_traffic = 1'b0;
    load_case("idle");
    clk_cycles(20);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    idle_end = cycle + 4000;
    while (cycle < idle_end) begin
      apb_check(ADDR_ID, ID_VALUE);
      apb_check(ADDR_STATUS, 32'h0);
      apb_check(ADDR_REQUESTS_COMPLETED, 32'h0);
      apb_check(ADDR_IRQ_STATUS, 32'h0);
      if (irq !== 1'b0 || ten_tvalid !== 1'b0 || pix_tready !== 1'b0) begin
        error($sformatf("idle block shows irq %b, ten_tvalid %b, pix_tready %b", irq, ten_tvalid,
                        pix_tready));
      end
      pclk_cycles(12);
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    passthrough_traffic = 1'b1;
    send_whole_case();
    wait_outputs(5000, "request after idle");
    check_model_totals();
  endtask

  task automatic run_mix(input string name);
    logic [63:0] random;
    load_case(name);
    random = xorshift(64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1);
    pixel_gap_percent = 5 + int'(random[7:0]) % 40;
    descriptor_gap_percent = 10 + int'(random[15:8]) % 60;
    sink_busy_percent = 5 + int'(random[23:16]) % 55;
    sink_mode = SINK_RANDOM;
    $display("gaps: pixel %0d%%, descriptor %0d%%, tensor sink busy %0d%%", pixel_gap_percent,
             descriptor_gap_percent, sink_busy_percent);
    send_whole_case();
    wait_outputs(90000, name);
    sink_mode = SINK_READY;
    check_model_totals();
  endtask

  // --------------------------------------------------------------------------
  // Registers, pause and the full queue
  // --------------------------------------------------------------------------

  task automatic run_apb();
    logic [31:0] value;
    int          opened;
    int          done;
    load_case("apb");

    // Reset values and read-only registers, once the APB side has left reset
    pclk_cycles(4);
    apb_most_waits = 0;
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_CONTROL, 32'h0);
    apb_check(ADDR_STATUS, 32'h0);
    apb_check(ADDR_IRQ_STATUS, 32'h0);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    check_counters(0, 0, 0);
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_REQUESTS_COMPLETED, 32'hFFFF_FFFF);
    apb_write(ADDR_DESCRIPTORS_REJECTED, 32'hFFFF_FFFF);
    apb_write(ADDR_STREAM_ERRORS, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_STATUS, 32'h0);
    check_counters(0, 0, 0);
    apb_check(ADDR_IRQ_STATUS, 32'h0);

    // Read-write registers
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_check(ADDR_IRQ_ENABLE, 32'h7);
    apb_write(ADDR_IRQ_ENABLE, 32'h5);
    apb_check(ADDR_IRQ_ENABLE, 32'h5);
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    apb_check(ADDR_CONTROL, 32'h0);
    apb_write(ADDR_CONTROL, 32'h1);
    apb_check(ADDR_CONTROL, 32'h1);
    if (irq !== 1'b0) begin
      error("irq is set with no event");
    end

    // Unmapped addresses
    foreach (unmapped[index]) begin
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
      apb_access(1'b0, unmapped[index], 32'h0, value, pslverr_seen);
      if (pslverr_seen !== 1'b1 || value !== 32'h0) begin
        error($sformatf("read of unmapped %h: pslverr %b, prdata %h", unmapped[index],
                        pslverr_seen, value));
      end
    end
    apb_check(ADDR_CONTROL, 32'h1);
    apb_check(ADDR_IRQ_ENABLE, 32'h5);
    if (apb_most_waits != 0) begin
      error($sformatf("APB took %0d wait states", apb_most_waits));
    end

    // Paused: 64 descriptors fill the queue, no request starts
    send_whole_case();
    while (descriptor_beats_sent < 64 * 8 && cycle < 20000) begin
      clk_cycles(1);
    end
    clk_cycles(40);
    if (desc_ready !== 1'b0 || descriptor_beats_sent != 64 * 8) begin
      error($sformatf("queue holds %0d descriptors and desc_ready is %b",
                      descriptor_beats_sent / 8, desc_ready));
    end
    pclk_cycles(4);
    apb_check(ADDR_STATUS, 32'h0000_4001);
    if (frames_opened != 0 || requests_done != 0 || pix_tready !== 1'b0) begin
      error($sformatf("paused block opened %0d frames and sent %0d requests", frames_opened,
                      requests_done));
    end

    // Resume, then pause again with requests running
    apb_write(ADDR_CONTROL, 32'h0);
    while (requests_done < 20 && cycle < 40000) begin
      clk_cycles(1);
    end
    apb_write(ADDR_CONTROL, 32'h1);
    clk_cycles(10);
    opened = frames_opened;
    clk_cycles(400);
    done = requests_done;
    clk_cycles(400);
    if (frames_opened > opened + 1 || requests_done != done) begin
      error($sformatf("pause let %0d frames open and %0d requests end late",
                      frames_opened - opened, requests_done - done));
    end
    apb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1 || value[14:8] == 7'd0) begin
      error($sformatf("STATUS %h while paused with work queued", value));
    end
    apb_write(ADDR_CONTROL, 32'h0);
    wait_outputs(40000, "apb requests");

    // Counters and interrupts
    clk_cycles(100);
    pclk_cycles(4);
    check_counters(model_completed, model_rejected, model_stream_errors);
    apb_check(ADDR_STATUS, 32'h0);
    apb_check(ADDR_IRQ_STATUS, 32'h7);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    pclk_cycles(2);
    irq_check(1'b0, "enables clear");
    apb_write(ADDR_IRQ_ENABLE, 32'h2);
    pclk_cycles(2);
    irq_check(1'b1, "rejected enabled");
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    apb_check(ADDR_IRQ_STATUS, 32'h5);
    pclk_cycles(2);
    irq_check(1'b0, "rejected cleared");
    apb_write(ADDR_IRQ_ENABLE, 32'h5);
    pclk_cycles(2);
    irq_check(1'b1, "completed and stream error enabled");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    pclk_cycles(2);
    irq_check(1'b1, "stream error still set");
    apb_write(ADDR_IRQ_STATUS, 32'h4);
    apb_check(ADDR_IRQ_STATUS, 32'h0);
    pclk_cycles(2);
    irq_check(1'b0, "all cleared");

    // A new completion raises irq
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    send_request(request_count - 1);
    wait_outputs(2000, "request after the interrupt checks");
    pclk_cycles(6);
    irq_check(1'b1, "completion");
    apb_check(ADDR_IRQ_STATUS, 32'h1);
    apb_check(ADDR_REQUESTS_COMPLETED, 32'(model_completed + 1));

    irq_clear_sweep(request_count - 1);
    apb_check(ADDR_REQUESTS_COMPLETED, 32'(model_completed + 1 + CLEAR_SWEEP_STEPS));
  endtask

  // --------------------------------------------------------------------------
  // IRQ_STATUS clear against its own event
  // --------------------------------------------------------------------------

  // The completion is released one clk cycle later in each step, which moves
  // the edge that sets IRQ_STATUS.completed across a W1C write of that bit.
  // irq rises at that edge whatever the write does, because the set wins.
  localparam int CLEAR_SWEEP_STEPS = 48;

  bit           irq_watch = 1'b0;
  longint       pclk_edges = 0;
  longint       irq_rise_edge;
  longint       clear_edge;

  // The edge count and the write it records share one process, so that the
  // count is never read half updated
  always @(posedge pclk) begin
    pclk_edges++;
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1
        && apb_pwrite === 1'b1 && apb_paddr == ADDR_IRQ_STATUS && apb_pwdata[0] === 1'b1) begin
      clear_edge = pclk_edges;
    end
  end

  always @(negedge pclk) begin
    if (irq_watch && irq_rise_edge < 0 && irq === 1'b1) begin
      irq_rise_edge = pclk_edges;
    end
  end

  task automatic irq_clear_sweep(input int r);
    logic [31:0] value;
    bit          kept;
    int          waited;
    int          coincident = 0;
    int          clear_before = 0;
    int          clear_after = 0;
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int offset = 0; offset < CLEAR_SWEEP_STEPS; offset++) begin

      // A one-beat request waits for ten_tready
      sink_mode = SINK_HOLD;
      send_request(r);
      waited = 0;
      while (ten_tvalid !== 1'b1 && waited < 2000) begin
        clk_cycles(1);
        waited++;
      end
      apb_write(ADDR_IRQ_STATUS, 32'h7);
      pclk_cycles(2);
      irq_check(1'b0, "before the clear sweep step");

      // Release the beat and clear the bit at a fixed pclk edge
      irq_rise_edge = -1;
      clear_edge = -1;
      irq_watch = 1'b1;
      @(negedge pclk);
      fork
        begin
          clk_cycles(offset);
          sink_mode = SINK_READY;
        end
        begin
          pclk_cycles(2);
          apb_write(ADDR_IRQ_STATUS, 32'h1);
        end
      join
      wait_outputs(2000, "clear sweep request");
      pclk_cycles(6);
      irq_watch = 1'b0;

      apb_read(ADDR_IRQ_STATUS, value);
      kept = clear_edge <= irq_rise_edge;
      if (irq_rise_edge < 0 || clear_edge < 0) begin
        error($sformatf("clear sweep step %0d: irq never rose (clear at edge %0d)", offset,
                        clear_edge));
      end else if (value !== {31'd0, kept} || irq !== kept) begin
        error($sformatf("clear sweep step %0d: set at edge %0d, W1C at edge %0d, IRQ_STATUS %h, irq %b",
                        offset, irq_rise_edge, clear_edge, value, irq));
      end
      if (clear_edge == irq_rise_edge) begin
        coincident++;
      end else if (clear_edge == irq_rise_edge - 1) begin
        clear_before++;
      end else if (clear_edge == irq_rise_edge + 1) begin
        clear_after++;
      end
    end
    $display("clear sweep: W1C one edge before the set %0d times, with it %0d, one after %0d",
             clear_before, coincident, clear_after);
    if (coincident == 0 || clear_before == 0 || clear_after == 0) begin
      error("the clear sweep missed the edge that sets IRQ_STATUS");
    end
  endtask

  task automatic irq_check(input logic expected, input string what);
    if (irq !== expected) begin
      error($sformatf("irq is %b, expected %b (%s)", irq, expected, what));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Request numbers in the resets vectors
  localparam int R_TINY     = 0;
  localparam int R_REJECTED = 1;
  localparam int R_FIRST    = 2;
  localparam int R_LONG     = 11;
  localparam int R_STRAY    = 12;

  int           resets_completed;

  // Called as a reset ends, so that the descriptor and pixel sources present
  // their first beats and the APB master its setup phase at the next edges.
  // Ready rises at the fourth edge after the reset pin, or at the fifth when
  // the pin meets the synchronizer, so the first beat is taken at edge 5 or 6.
  // scan_mode bypasses the two synchronizer flops and takes two edges off.
  task automatic first_cycle_accesses(input int r, input logic [11:0] address,
                                      input logic [31:0] expected, input bit core_released);
    logic [31:0] value;
    int          first_edge;
    first_edge = scan_mode ? 3 : 5;
    send_request(r);
    apb_read(address, value);
    if (value !== expected) begin
      error($sformatf("first APB read after reset: %h reads %h, expected %h", address, value,
                      expected));
    end
    apb_release_check();
    if (core_released) begin
      while (descriptor_after_reset && core_release_edges < 99) begin
        clk_cycles(1);
      end
      if (descriptor_after_reset) begin
        error("no descriptor beat taken after a core reset");
      end else if (descriptor_first_edge < first_edge || descriptor_first_edge > first_edge + 1) begin
        error($sformatf("first descriptor beat after a core reset taken at edge %0d",
                        descriptor_first_edge));
      end
    end
  endtask

  // Only an access that waits for the end of an APB reset has wait states,
  // and it sees apb_pready at the fourth or fifth edge after presetn rises,
  // or two edges earlier in scan_mode.
  function automatic void apb_release_check();
    int first_edge;
    first_edge = scan_mode ? 2 : 4;
    if (apb_last_waits != 0 && (apb_ready_edge < first_edge || apb_ready_edge > first_edge + 1)) begin
      error($sformatf("APB access took %0d wait states and was answered at edge %0d after presetn rose",
                      apb_last_waits, apb_ready_edge));
    end
  endfunction

  task automatic wait_output_beats(input int count);
    int start;
    start = output_beat;
    while (output_beat < start + count && expected_queue.size() != 0) begin
      clk_cycles(1);
    end
  endtask

  task automatic counter_sweep(input bit apb_side, input int offset);
    logic [31:0] value;
    int          waited;
    bit          kept;

    // A stray beat, a rejected descriptor and a request whose one beat waits
    sink_mode = SINK_HOLD;
    send_record(R_STRAY);
    send_request(R_REJECTED);
    send_request(R_TINY);
    waited = 0;
    while (ten_tvalid !== 1'b1 && waited < 2000) begin
      clk_cycles(1);
      waited++;
    end
    pclk_cycles(4);
    apb_write(ADDR_IRQ_STATUS, 32'h7);

    // Release the beat and reset a chosen number of cycles after the handshake
    sink_mode = SINK_READY;
    wait (requests_done != resets_completed);
    resets_completed = requests_done;
    #(offset * clk_period_ns + 0.1);
    if (apb_side) begin
      apb_reset(minimum_reset_ns());
    end else begin
      core_reset(minimum_reset_ns());
    end

    // A core reset keeps IRQ_STATUS. The completion may cross before the
    // reset reaches the APB side, and it must have crossed after 60 cycles.
    apb_read(ADDR_IRQ_STATUS, value);
    apb_release_check();
    if (apb_side) begin
      kept = value === 32'h0;
    end else begin
      kept = value[31:1] === 31'h0 && (offset < 60 || value[0] === 1'b1);
    end
    if (!kept) begin
      error($sformatf("%s reset %0d cycles after a completion: IRQ_STATUS %h",
                      apb_side ? "APB" : "core", offset, value));
    end
    if (offset % 16 == 0) begin
      check_counters(0, 0, 0);
    end else begin
      apb_check(ADDR_REQUESTS_COMPLETED, 32'h0);
    end
  endtask

  // A one-beat descriptor is rejected about eight clk edges after the
  // release. Early in a pclk period that is before the first pclk edge, so
  // the event already waits in the crossing while the APB side is in reset.
  task automatic release_against_event(input real phase);
    logic [31:0] value;
    apb_write(ADDR_IRQ_STATUS, 32'h7);
    pclk_cycles(2);
    irq_check(1'b0, "before a core release against an event");
    rst_n = 1'b0;
    #(minimum_reset_ns());
    @(posedge pclk);
    #(phase * pclk_period_ns);
    rst_n = 1'b1;
    descriptor_queue.push_back({1'b1, descriptor_memory[request_descriptor[R_REJECTED]][63:0]});
    send_record(request_record[R_REJECTED]);

    fork
      begin
        for (int edge_index = 1; edge_index <= 3; edge_index++) begin
          @(posedge pclk);
          #0.1;
          if (irq !== 1'b0) begin
            error($sformatf("irq rose at pclk edge %0d after rst_n rose %0.1f periods after a pclk edge",
                            edge_index, phase));
          end
        end
      end
      begin
        repeat (3) @(posedge pclk);
        #0.1;
        apb_read(ADDR_DESCRIPTORS_REJECTED, value);
        if (value !== 32'h0) begin
          error($sformatf("DESCRIPTORS_REJECTED reads %h at pclk edge 4 after rst_n rose %0.1f periods after a pclk edge",
                          value, phase));
        end
      end
    join

    pclk_cycles(6);
    apb_check(ADDR_DESCRIPTORS_REJECTED, 32'h1);
    apb_check(ADDR_IRQ_STATUS, 32'h2, 32'h2);
    irq_check(1'b1, "rejection after a core release");
  endtask

  task automatic run_resets();
    int          start;
    logic [31:0] value;
    load_case("resets");
    resets_completed = 0;

    step("request after a minimum-length reset of both domains");
    send_request(R_FIRST);
    wait_outputs(3000, "first request");
    resets_completed = requests_done;

    step("core reset while paused keeps CONTROL, IRQ_ENABLE and IRQ_STATUS");
    send_record(R_STRAY);
    send_request(R_REJECTED);
    send_request(R_TINY);
    wait_outputs(3000, "events before the core reset");
    clk_cycles(50);
    pclk_cycles(5);
    check_counters(2, 1, 1);
    apb_check(ADDR_IRQ_STATUS, 32'h7);
    apb_write(ADDR_IRQ_ENABLE, 32'h5);
    apb_write(ADDR_CONTROL, 32'h1);
    pclk_cycles(3);
    core_reset(minimum_reset_ns());
    first_cycle_accesses(R_FIRST + 1, ADDR_CONTROL, 32'h1, 1'b1);
    apb_check(ADDR_IRQ_ENABLE, 32'h5);
    apb_check(ADDR_IRQ_STATUS, 32'h7);
    irq_check(1'b1, "kept through a core reset");
    pclk_cycles(4);
    check_counters(0, 0, 0);
    apb_write(ADDR_CONTROL, 32'h0);
    wait_outputs(3000, "request after the core reset");

    step("core reset in mid-traffic, during a write-back burst");
    send_request(R_LONG);
    send_request(R_FIRST + 2);
    wait_output_beats(200);
    wait (passthrough_in_burst);
    @(negedge clk);
    #0.2;
    core_reset(minimum_reset_ns() + 3.3);
    first_cycle_accesses(R_FIRST + 3, ADDR_IRQ_ENABLE, 32'h5, 1'b1);
    wait_outputs(3000, "request after a core reset in traffic");
    clk_cycles(40);
    pclk_cycles(4);
    check_counters(1, 0, 0);

    step("core reset with a beat waiting for ten_tready");
    send_request(R_LONG);
    wait_output_beats(100);
    sink_mode = SINK_HOLD;
    clk_cycles(5);
    if (ten_tvalid !== 1'b1) begin
      error("no beat waiting before the reset");
    end
    core_reset(minimum_reset_ns());
    sink_mode = SINK_READY;
    first_cycle_accesses(R_FIRST + 4, ADDR_ID, ID_VALUE, 1'b1);
    wait_outputs(3000, "request after a reset with ten_tready low");

    step("core reset after descriptor beat 3 with beat 4 held");
    start = descriptor_beats_sent;
    send_descriptor_beats(request_descriptor[R_FIRST], 8);
    while (descriptor_beats_sent < start + 4) begin
      clk_cycles(1);
    end
    @(posedge clk);
    #0.1;
    descriptor_hold = 1'b1;
    rst_n = 1'b0;
    #(minimum_reset_ns());
    clk_cycles(1);
    if (desc_valid !== 1'b1 || desc_data !== descriptor_memory[request_descriptor[R_FIRST] + 4][63:0])
    begin
      error("descriptor beat 4 is not held through the reset");
    end
    descriptor_queue.delete();
    descriptor_presenting = 1'b0;
    descriptor_hold = 1'b0;
    rst_n = 1'b1;
    for (int r = R_FIRST + 1; r < R_FIRST + 10; r++) begin
      send_request(r);
    end
    first_cycle_accesses(R_FIRST, ADDR_IRQ_ENABLE, 32'h5, 1'b1);
    wait_outputs(20000, "ten requests after a cut descriptor");
    clk_cycles(40);
    pclk_cycles(4);
    check_counters(10, 0, 0);

    step("APB reset in mid-traffic, the request in flight completes");
    send_request(R_LONG);
    send_request(R_FIRST + 5);
    wait_output_beats(300);
    @(negedge pclk);
    #1.3;
    apb_reset(minimum_reset_ns());
    first_cycle_accesses(R_FIRST + 6, ADDR_ID, ID_VALUE, 1'b0);
    apb_check(ADDR_CONTROL, 32'h0);
    apb_check(ADDR_IRQ_ENABLE, 32'h0);
    wait_outputs(8000, "requests across an APB reset");
    clk_cycles(40);
    pclk_cycles(4);
    check_counters(3, 0, 0);
    apb_check(ADDR_IRQ_STATUS, 32'h1);

    step("APB read started while presetn is low");
    presetn = 1'b0;
    fork
      apb_read(ADDR_IRQ_STATUS, value);
      begin
        #(minimum_reset_ns());
        presetn = 1'b1;
      end
    join
    if (value !== 32'h0 || apb_last_waits == 0) begin
      error($sformatf("APB read across the end of an APB reset: IRQ_STATUS %h, %0d wait states",
                      value, apb_last_waits));
    end
    apb_release_check();

    step("APB reset alone while the core sleeps with three descriptors queued");
    start = int'(cycle);
    for (int r = R_FIRST + 5; r < R_FIRST + 8; r++) begin
      send_request(r, longint'(start) + 4000);
    end
    while (descriptor_queue.size() != 0) begin
      clk_cycles(1);
    end
    clk_cycles(100);
    apb_reset(minimum_reset_ns());
    pclk_cycles(8);
    apb_check(ADDR_STATUS, 32'h0000_0301);
    wait_outputs(8000, "requests queued across an APB reset");
    clk_cycles(40);
    pclk_cycles(4);
    apb_check(ADDR_STATUS, 32'h0);

    step("both resets at the minimum length in mid-traffic");
    send_request(R_LONG);
    wait_output_beats(150);
    both_resets(minimum_reset_ns());
    first_cycle_accesses(R_FIRST + 7, ADDR_ID, ID_VALUE, 1'b1);
    wait_outputs(3000, "request after both resets");

    step("overlapping resets, core first");
    send_request(R_LONG);
    wait_output_beats(150);
    rst_n = 1'b0;
    #(0.5 * minimum_reset_ns());
    presetn = 1'b0;
    #(minimum_reset_ns());
    rst_n = 1'b1;
    #(0.5 * minimum_reset_ns());
    presetn = 1'b1;
    first_cycle_accesses(R_FIRST + 8, ADDR_IRQ_ENABLE, 32'h0, 1'b0);
    wait_outputs(3000, "request after overlapping resets");
    clk_cycles(40);
    pclk_cycles(4);
    check_counters(1, 0, 0);

    step("overlapping resets, APB first");
    apb_write(ADDR_IRQ_ENABLE, 32'h3);
    send_request(R_LONG);
    wait_output_beats(150);
    presetn = 1'b0;
    #(0.5 * minimum_reset_ns());
    rst_n = 1'b0;
    #(minimum_reset_ns());
    presetn = 1'b1;
    #(0.5 * minimum_reset_ns());
    rst_n = 1'b1;
    first_cycle_accesses(R_FIRST + 2, ADDR_IRQ_ENABLE, 32'h0, 1'b1);
    wait_outputs(3000, "request after overlapping resets");
    clk_cycles(40);
    pclk_cycles(4);
    check_counters(1, 0, 0);

    step("both resets in scan_mode, with the synchronizers bypassed");
    rst_n = 1'b0;
    presetn = 1'b0;
    #(minimum_reset_ns());
    scan_mode = 1'b1;
    #(minimum_reset_ns());
    rst_n = 1'b1;
    presetn = 1'b1;
    first_cycle_accesses(R_FIRST + 3, ADDR_STATUS, 32'h0, 1'b1);
    wait_outputs(3000, "request in scan_mode");
    clk_cycles(40);
    pclk_cycles(4);
    check_counters(1, 0, 0);
    both_resets(minimum_reset_ns());
    scan_mode = 1'b0;
    both_resets(minimum_reset_ns());
    first_cycle_accesses(R_FIRST + 4, ADDR_ID, ID_VALUE, 1'b1);
    wait_outputs(3000, "request after scan_mode");

    step("core release at five phases of pclk, with a rejection in its first cycles");
    apb_write(ADDR_IRQ_ENABLE, 32'h2);
    for (int phase = 0; phase < 5; phase++) begin
      release_against_event(0.1 + 0.2 * real'(phase));
    end
    send_request(R_FIRST + 5);
    wait_outputs(3000, "request after the release sweep");
    clk_cycles(40);
    pclk_cycles(4);
    check_counters(1, 1, 0);

    step("each reset swept across a counter update");
    resets_completed = requests_done;
    for (int offset = 0; offset < 64; offset++) begin
      counter_sweep(1'b1, offset);
    end
    for (int offset = 0; offset < 64; offset++) begin
      counter_sweep(1'b0, offset);
    end

    step("request after the sweeps");
    send_request(R_FIRST + 9);
    wait_outputs(3000, "last request");
    clk_cycles(40);
    pclk_cycles(4);
    check_counters(1, 0, 0);
    apb_check(ADDR_STATUS, 32'h0);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic finish_run();
    errors += passthrough_errors;
    if (passthrough_beats == 0) begin
      error("no write-back beats were sent");
    end
    $display("%0d cycles, %0d requests checked, %0d write-back beats", cycle, requests_done,
             passthrough_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("lanes=%d", lanes));
    wait_factor = lanes == 1 ? 3 : 1;
    if (lanes != 2) begin
      $display("%0d lane, request cycle limits skipped, waits %0d times longer", lanes, wait_factor);
    end
    pclk_phase_ns = 1.0 + 0.001 * real'((seed * 3217) % 8000);
    descriptor_random = xorshift(64'(seed) + 64'h1234_5678_9ABC_DEF1);
    pixel_random = xorshift(64'(seed) + 64'h0FED_CBA9_8765_4321);
    sink_random = xorshift(64'(seed) + 64'h5555_3333_AAAA_CCCC);
    passthrough_seed = 64'(seed) * 64'd7919 + 64'd17;
    $display("test %s, seed %0d, clk %0.4f ns, pclk %0.4f ns", test_name, seed, clk_period_ns,
             pclk_period_ns);

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = ~pclk;
          #(pclk_period_ns / 2.0);
        end
      end
      begin
        wait (cycle >= cycle_limit);
        error($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle_limit));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": cycle_limit = 70000;
      "halfload": cycle_limit = 4 * HALF_LOAD_INTERVAL;
      "large":    cycle_limit = 200000;
      "idle":     cycle_limit = 20000;
      "apb":      cycle_limit = 120000;
      "resets":   cycle_limit = 120000;
      default:    cycle_limit = 100000;
    endcase
    cycle_limit *= wait_factor;

    // Reset both domains from an unknown state
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(test_name == "resets" ? minimum_reset_ns() : 100.0);
    presetn = 1'b1;
    #1.7;
    rst_n = 1'b1;
    clk_cycles(4);
    checks_on = 1'b1;
    passthrough_check = 1'b1;

    case (test_name)
      "workload": run_workload();
      "halfload": run_halfload();
      "large":    run_large();
      "limits":   run_limits();
      "idle":     run_idle();
      "random":   run_mix($sformatf("random_%0d", seed));
      "edges":    run_mix("edges");
      "errors":   run_mix("errors");
      "apb":      run_apb();
      "resets":   run_resets();
      default:    error($sformatf("unknown test %s", test_name));
    endcase

    clk_cycles(20);
    finish_run();
  end

endmodule
