// ----------------------------------------------------------------------------
// bank_crossbar.sv    Bank-to-tap selection and row coefficients
// ----------------------------------------------------------------------------

module bank_crossbar #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  wake,
    output logic                  wake_out,

    input  logic                  read_data_valid,
    // Bits [63:60] of every word are zero and never selected
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8*64-1:0]       read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [11:0]           read_data_tap_bank,
    input  logic [5:0]            read_data_phase,
    input  logic [LANES-1:0]      read_data_lane_valid,
    input  logic                  read_data_select,
    input  logic                  read_data_request_start,
    input  logic                  read_data_request_end,

    output logic                  out_valid,
    output logic [4*60-1:0]       out_tap,
    output logic [4*10-1:0]       out_coefficient,
    output logic [LANES-1:0]      out_lane_valid,
    output logic                  out_select,
    output logic                  out_request_start,
    output logic                  out_request_end
);

    localparam int TAPS = 4;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic unit_enable;
    logic unit_clk;
    logic stage_clk;
    logic busy;

    assign busy = read_data_valid | out_valid;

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
            out_valid <= 1'b0;
        end else begin
            out_valid <= read_data_valid;
        end
    end

    clock_gate u_stage_gate (
        .clk         (unit_clk),
        .enable      (core_reset | read_data_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // ------------------------------------------------------------------------
    // Tap selection
    // ------------------------------------------------------------------------

    // Keep this to one 8:1 level per bit. The words come from macros across
    // the array and leave no time for a second level.
    logic [59:0] tap_next [TAPS];

    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            tap_next[tap] = read_data[read_data_tap_bank[tap*3 +: 3]*64 +: 60];
        end
    end

    // ------------------------------------------------------------------------
    // Row coefficients
    // ------------------------------------------------------------------------

    logic [9:0] coefficient [TAPS];

    coefficient_table u_coefficient_table (
        .phase (read_data_phase),
        .c0    (coefficient[0]),
        .c1    (coefficient[1]),
        .c2    (coefficient[2]),
        .c3    (coefficient[3])
    );

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always_ff @(posedge stage_clk) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            out_tap[tap*60 +: 60]         <= tap_next[tap];
            out_coefficient[tap*10 +: 10] <= coefficient[tap];
        end
        out_lane_valid    <= read_data_lane_valid;
        out_select        <= read_data_select;
        out_request_start <= read_data_request_start;
        out_request_end   <= read_data_request_end;
    end

endmodule
