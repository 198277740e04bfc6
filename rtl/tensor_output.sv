// ----------------------------------------------------------------------------
// tensor_output.sv    Pixel packing, output FIFO and tensor stream master
// ----------------------------------------------------------------------------

module tensor_output #(
    parameter int LANES = 2,
    parameter int DEPTH = 16
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  wake,

    input  logic                  in_valid,
    input  logic [LANES*64-1:0]   in_slot,
    input  logic [LANES-1:0]      in_lane_valid,
    input  logic                  in_request_end,

    output logic [127:0]          ten_tdata,
    output logic [15:0]           ten_tkeep,
    output logic                  ten_tvalid,
    input  logic                  ten_tready,
    output logic                  ten_tlast,

    output logic                  credit_return,
    output logic                  request_done
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic                    unit_enable;
    logic                    unit_clk;
    logic                    packed_valid;
    logic [POINTER_BITS:0]   count;
    logic [1:0]              credit_pending;
    logic                    busy;

    assign busy = in_valid | packed_valid | (count != '0) | ten_tvalid
                | (credit_pending != 2'd0) | credit_return | request_done;

    always_ff @(posedge clk) begin
        unit_enable <= core_reset | wake | busy;
    end

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------

    logic        held_valid;
    logic [63:0] held_slot;
    logic [63:0] first_slot;
    logic [63:0] second_slot;
    logic        two_pixels;
    logic        produce_beat;
    logic        hold_first;
    logic        hold_second;
    logic        no_beat;

    // Beat contents by case
    logic [127:0] beat_data;
    logic         beat_half;

    assign first_slot = in_slot[63:0];

    if (LANES > 1) begin : g_second_lane
        assign second_slot = in_slot[127:64];
        assign two_pixels  = in_lane_valid[1];
    end else begin : g_single_lane
        assign second_slot = 64'd0;
        assign two_pixels  = 1'b0;
    end

    // A command with one pixel and no held pixel is held, unless it ends
    // the request. Every other command gives exactly one beat.
    assign hold_first   = in_valid & ~held_valid & ~two_pixels & ~in_request_end;
    assign hold_second  = in_valid & held_valid & two_pixels;
    assign produce_beat = in_valid & ~hold_first;
    assign no_beat      = hold_first;

    always_comb begin
        if (held_valid) begin
            beat_data = {first_slot, held_slot};
            beat_half = 1'b0;
        end else if (two_pixels) begin
            beat_data = {second_slot, first_slot};
            beat_half = 1'b0;
        end else begin
            beat_data = {64'd0, first_slot};
            beat_half = 1'b1;
        end
    end

    logic held_clk;

    clock_gate u_held_gate (
        .clk         (unit_clk),
        .enable      (core_reset | in_valid),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        if (core_reset) begin
            held_valid <= 1'b0;
        end else if (hold_first) begin
            held_valid <= 1'b1;
        end else if (hold_second) begin
            held_valid <= 1'b1;
        end else begin
            held_valid <= 1'b0;
        end
    end

    always_ff @(posedge held_clk) begin
        if (hold_second) begin
            held_slot <= second_slot;
        end else begin
            held_slot <= first_slot;
        end
    end

    // Packed beat register
    logic [127:0] packed_data;
    logic         packed_half;
    logic         packed_last;
    logic         packed_clk;

    clock_gate u_packed_gate (
        .clk         (unit_clk),
        .enable      (core_reset | in_valid),
        .test_enable (scan_en),
        .gated_clk   (packed_clk)
    );

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            packed_valid <= 1'b0;
        end else begin
            packed_valid <= produce_beat;
        end
    end

    always_ff @(posedge packed_clk) begin
        packed_data <= beat_data;
        packed_half <= beat_half;
        packed_last <= in_request_end;
    end

    // ------------------------------------------------------------------------
    // Output FIFO
    // ------------------------------------------------------------------------

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] next_write_slot;
    logic [DEPTH-1:0]        entry_enable;
    logic [DEPTH-1:0]        entry_clk;
    logic [DEPTH-1:0][127:0] entry_data;
    logic [DEPTH-1:0]        entry_half;
    logic [DEPTH-1:0]        entry_last;
    logic                    pop;

    // Entry gates open one cycle ahead of the write that they clock
    assign next_write_slot = write_pointer + POINTER_BITS'(packed_valid);

    always_ff @(posedge unit_clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            entry_enable[entry] <= core_reset
                                 | (produce_beat & (next_write_slot == POINTER_BITS'(entry)));
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        clock_gate u_entry_gate (
            .clk         (unit_clk),
            .enable      (entry_enable[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[entry])
        );

        always_ff @(posedge entry_clk[entry]) begin
            if (packed_valid && write_pointer == POINTER_BITS'(entry)) begin
                entry_data[entry] <= packed_data;
                entry_half[entry] <= packed_half;
                entry_last[entry] <= packed_last;
            end
        end
    end

    assign pop = (count != '0) & (~ten_tvalid | ten_tready);

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (packed_valid) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + (POINTER_BITS+1)'(packed_valid) - (POINTER_BITS+1)'(pop);
        end
    end

    // ------------------------------------------------------------------------
    // Stream master
    // ------------------------------------------------------------------------

    logic handshake;

    assign handshake = ten_tvalid & ten_tready;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            ten_tvalid <= 1'b0;
        end else if (pop) begin
            ten_tvalid <= 1'b1;
        end else if (ten_tready) begin
            ten_tvalid <= 1'b0;
        end
    end

    // The output beat register is loaded through its own gate, so ten_tready
    // reaches one gate enable and a few pointer flops instead of a
    // 145-bit load multiplexer.
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (unit_clk),
        .enable      (core_reset | pop),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // The gate is open in reset, so last and keep are cleared there rather
    // than loaded from entries that are never reset.
    always_ff @(posedge output_clk) begin
        ten_tdata <= entry_data[read_pointer];
        ten_tlast <= entry_last[read_pointer] & ~core_reset;
        if (entry_half[read_pointer] & ~core_reset) begin
            ten_tkeep <= 16'h00FF;
        end else begin
            ten_tkeep <= 16'hFFFF;
        end
    end

    // ------------------------------------------------------------------------
    // Credits and events
    // ------------------------------------------------------------------------

    // A held pixel and a sent beat can return credits in the same cycle, so
    // one of them waits in credit_pending.
    logic [2:0] credit_total;

    assign credit_total = {1'b0, credit_pending} + 3'(no_beat) + 3'(handshake);

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            credit_return  <= 1'b0;
            credit_pending <= 2'd0;
            request_done   <= 1'b0;
        end else begin
            credit_return  <= credit_total != 3'd0;
            credit_pending <= 2'(credit_total - 3'(credit_total != 3'd0));
            request_done   <= handshake & ten_tlast;
        end
    end

endmodule
