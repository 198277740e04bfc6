// ----------------------------------------------------------------------------
// line_buffer.sv    Eight source-row banks with registered macro pins
// ----------------------------------------------------------------------------

module line_buffer #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  wake,
    // Rows are written well before the first read, so the writer wakes the unit too
    input  logic                  write_wake,
    output logic                  wake_out,

    input  logic                  write_valid,
    input  logic [2:0]            write_bank,
    input  logic [7:0]            write_address,
    input  logic [63:0]           write_data,

    input  logic                  read_valid,
    input  logic [7:0]            read_bank_enable,
    input  logic [7:0]            read_address,
    input  logic [11:0]           read_tap_bank,
    input  logic [5:0]            read_phase,
    input  logic [LANES-1:0]      read_lane_valid,
    input  logic                  read_select,
    input  logic                  read_request_start,
    input  logic                  read_request_end,

    output logic                  read_data_valid,
    output logic [8*64-1:0]       read_data,
    output logic [11:0]           read_data_tap_bank,
    output logic [5:0]            read_data_phase,
    output logic [LANES-1:0]      read_data_lane_valid,
    output logic                  read_data_select,
    output logic                  read_data_request_start,
    output logic                  read_data_request_end
);

    localparam int BANKS          = 8;
    localparam int SIDEBAND_WIDTH = 12 + 6 + LANES + 3;

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic                    unit_enable;
    logic                    unit_clk;
    logic [BANKS-1:0]        chip_enable;
    logic [BANKS-1:0]        write_enable;
    logic [BANKS-1:0]        read_pending;
    logic                    read_valid_1;
    logic                    read_valid_2;
    logic                    read_busy;
    logic                    busy;

    assign read_busy = read_valid | read_valid_1 | read_valid_2 | read_data_valid;
    assign busy      = read_busy | write_valid | (|chip_enable) | (|read_pending);

    // Only reads wake the crossbar, because writes never reach it
    always_ff @(posedge clk) begin
        unit_enable <= core_reset | wake | write_wake | busy;
        wake_out    <= ~core_reset & (wake | read_busy);
    end

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Bank decode
    // ------------------------------------------------------------------------

    logic [BANKS-1:0] write_hit;
    logic [BANKS-1:0] read_hit;
    logic [BANKS-1:0] bank_access;

    always_comb begin
        for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
            write_hit[bank_index] = write_valid & (write_bank == 3'(bank_index));
        end
        read_hit    = read_bank_enable & {BANKS{read_valid}};
        bank_access = write_hit | read_hit;
    end

    // The sequencer never writes a bank inside its read window
    bank_conflict: assert property (@(posedge clk) disable iff (core_reset)
        (write_hit & read_hit) == '0);

    // ------------------------------------------------------------------------
    // Control and valid pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            chip_enable     <= '0;
            write_enable    <= '0;
            read_pending    <= '0;
            read_valid_1    <= 1'b0;
            read_valid_2    <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            chip_enable     <= bank_access;
            write_enable    <= write_hit;
            read_pending    <= chip_enable & ~write_enable;
            read_valid_1    <= read_valid;
            read_valid_2    <= read_valid_1;
            read_data_valid <= read_valid_2;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < BANKS; i++) begin : bank
        logic        address_clk;
        logic        data_clk;
        logic        macro_clk;
        logic        capture_clk;
        logic [7:0]  address;
        logic [63:0] data_in;
        logic [63:0] macro_out;
        logic [63:0] data_out;

        // Macro pin registers
        clock_gate u_address_gate (
            .clk         (unit_clk),
            .enable      (core_reset | bank_access[i]),
            .test_enable (scan_en),
            .gated_clk   (address_clk)
        );

        always_ff @(posedge address_clk) begin
            address <= write_hit[i] ? write_address : read_address;
        end

        clock_gate u_data_gate (
            .clk         (unit_clk),
            .enable      (core_reset | write_hit[i]),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            data_in <= write_data;
        end

        // Macro
        clock_gate u_macro_gate (
            .clk         (unit_clk),
            .enable      (core_reset | chip_enable[i]),
            .test_enable (scan_en),
            .gated_clk   (macro_clk)
        );

        linebuf_ram u_wrap (
            .clk          (macro_clk),
            .scan_en      (scan_en),
            .chip_enable  (chip_enable[i]),
            .write_enable (write_enable[i]),
            .address      (address),
            .write_data   (data_in),
            .read_data    (macro_out)
        );

        // Read data capture
        clock_gate u_capture_gate (
            .clk         (unit_clk),
            .enable      (core_reset | read_pending[i]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            data_out <= macro_out;
        end

        assign read_data[i*64 +: 64] = data_out;
    end

    // ------------------------------------------------------------------------
    // Read sideband
    // ------------------------------------------------------------------------

    logic                        sideband_clk_1;
    logic                        sideband_clk_2;
    logic                        sideband_clk_3;
    logic [SIDEBAND_WIDTH-1:0]   sideband_1;
    logic [SIDEBAND_WIDTH-1:0]   sideband_2;
    logic [SIDEBAND_WIDTH-1:0]   sideband_3;

    clock_gate u_sideband_gate_1 (
        .clk         (unit_clk),
        .enable      (core_reset | read_valid),
        .test_enable (scan_en),
        .gated_clk   (sideband_clk_1)
    );

    clock_gate u_sideband_gate_2 (
        .clk         (unit_clk),
        .enable      (core_reset | read_valid_1),
        .test_enable (scan_en),
        .gated_clk   (sideband_clk_2)
    );

    clock_gate u_sideband_gate_3 (
        .clk         (unit_clk),
        .enable      (core_reset | read_valid_2),
        .test_enable (scan_en),
        .gated_clk   (sideband_clk_3)
    );

    always_ff @(posedge sideband_clk_1) begin
        sideband_1 <= {read_request_end,
                       read_request_start,
                       read_select,
                       read_lane_valid,
                       read_phase,
                       read_tap_bank};
    end

    always_ff @(posedge sideband_clk_2) begin
        sideband_2 <= sideband_1;
    end

    always_ff @(posedge sideband_clk_3) begin
        sideband_3 <= sideband_2;
    end

    assign {read_data_request_end,
            read_data_request_start,
            read_data_select,
            read_data_lane_valid,
            read_data_phase,
            read_data_tap_bank} = sideband_3;

endmodule
