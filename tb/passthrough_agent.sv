// ----------------------------------------------------------------------------
// passthrough_agent.sv    Write-back bus traffic and two-cycle scoreboard
// ----------------------------------------------------------------------------

module passthrough_agent (
  input  logic         clk,
  input  logic [63:0]  seed,
  input  logic         traffic,
  input  logic         check,
  output logic [511:0] wbk_in_data,
  output logic         wbk_in_valid,
  input  logic [511:0] wbk_out_data,
  input  logic         wbk_out_valid,
  output int           errors,
  output int           beats,
  output logic         in_burst
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0]  state;
  logic [511:0] sent_data [2];
  logic         sent_valid [2];
  int           burst_left;
  int           gap_left;
  logic [511:0] data;
  logic         valid;

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  initial begin
    wbk_in_data = '0;
    wbk_in_valid = 1'b0;
    errors = 0;
    beats = 0;
    in_burst = 1'b0;
    burst_left = 0;
    gap_left = 0;
    sent_valid[0] = 1'b0;
    sent_valid[1] = 1'b0;
    sent_data[0] = '0;
    sent_data[1] = '0;
    state = 64'h0;
  end

  always @(negedge clk) begin
    if (state == 64'h0) begin
      state = seed ^ 64'h5DEE_CE66_D1CE_F00D;
    end

    // Scoreboard
    if (check) begin
      if (wbk_out_valid !== sent_valid[1]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0.3f ns: wbk_out_valid is %b, expected %b", $realtime, wbk_out_valid,
                   sent_valid[1]);
        end
      end else if (sent_valid[1] && wbk_out_data !== sent_data[1]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR %0.3f ns: wbk_out_data is %h, expected %h", $realtime, wbk_out_data,
                   sent_data[1]);
        end
      end
    end

    // Next beat: bursts of 1 to 16 beats, a quarter of them single
    for (int word = 0; word < 8; word++) begin
      state = xorshift(state);
      data[64*word +: 64] = state;
    end
    state = xorshift(state);
    if (burst_left == 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (traffic) begin
        burst_left = (state[1:0] == 2'd0) ? 1 : 1 + int'(state[5:2]);
        gap_left = int'(state[8:6]);
      end
    end
    valid = burst_left > 0;
    if (valid) begin
      burst_left--;
      beats++;
    end
    wbk_in_valid <= valid;
    wbk_in_data <= data;
    in_burst <= burst_left > 0;

    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_valid[0] = valid;
    sent_data[0] = data;
  end

endmodule
