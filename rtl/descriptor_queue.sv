// ----------------------------------------------------------------------------
// descriptor_queue.sv    64-entry descriptor queue in two SRAM macros
// ----------------------------------------------------------------------------

module descriptor_queue (
    input  logic          clk,
    input  logic          core_reset,
    input  logic          scan_en,
    input  logic          wake,
    input  logic          read_wake,

    input  logic          write_valid,
    input  logic          write_half,
    input  logic [255:0]  write_data,
    input  logic          write_commit,
    output logic          entry_available,

    output logic          h_available,
    output logic          v_available,
    input  logic          h_load_request,
    input  logic          v_load_request,
    output logic          h_load_valid,
    output logic          v_load_valid,
    output logic [511:0]  load_data,
    input  logic          v_retire,

    output logic [6:0]    queue_level
);

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic       unit_enable;
    logic       unit_clk;
    logic       read_pending;
    logic [1:0] read_quiet;
    logic       busy;

    // Entries that wait for their frame do not keep the unit awake. Reads are
    // issued only in a cycle whose edge the gate passes, and the vertical
    // wake covers the retirement at the end of each request's reads.
    assign busy = write_valid | (read_quiet != 2'd0) | h_load_request | v_load_request;

    always_ff @(posedge clk) begin
        unit_enable <= core_reset | wake | read_wake | busy;
    end

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Pointers and level
    // ------------------------------------------------------------------------

    // Pointers carry a wrap bit above the 6-bit entry address
    logic [6:0] write_pointer;
    logic [6:0] h_pointer;
    logic [6:0] v_pointer;
    logic [6:0] write_pointer_next;
    logic [6:0] h_pointer_next;
    logic [6:0] v_pointer_next;
    logic [6:0] level_next;

    logic       commit;
    logic       read_issue;
    logic       read_for_v;

    assign commit = write_valid & write_commit;

    assign write_pointer_next = write_pointer + {6'd0, commit};
    assign h_pointer_next     = h_pointer + {6'd0, read_issue & ~read_for_v};
    assign v_pointer_next     = v_pointer + {6'd0, read_issue & read_for_v};

    always_comb begin
        level_next = queue_level;
        if (commit & ~v_retire) begin
            level_next = queue_level + 7'd1;
        end else if (v_retire & ~commit) begin
            level_next = queue_level - 7'd1;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            write_pointer   <= 7'd0;
            h_pointer       <= 7'd0;
            v_pointer       <= 7'd0;
            queue_level     <= 7'd0;
            entry_available <= 1'b1;
            h_available     <= 1'b0;
            v_available     <= 1'b0;
        end else begin
            write_pointer   <= write_pointer_next;
            h_pointer       <= h_pointer_next;
            v_pointer       <= v_pointer_next;
            queue_level     <= level_next;
            entry_available <= level_next != 7'd64;
            h_available     <= h_pointer_next != write_pointer_next;
            v_available     <= v_pointer_next != h_pointer_next;
        end
    end

    // ------------------------------------------------------------------------
    // Read arbitration
    // ------------------------------------------------------------------------

    // After each read the arbiter stays quiet for three cycles, until the
    // requester has seen its load_valid pulse and dropped the request.
    logic h_wants;
    logic v_wants;
    logic arbiter_free;

    assign arbiter_free = (read_quiet == 2'd0) & ~write_valid;
    assign h_wants      = h_load_request & h_available;
    assign v_wants      = v_load_request & v_available;
    assign read_issue   = unit_enable & arbiter_free & (h_wants | v_wants);
    assign read_for_v   = v_wants;

    logic pending_for_v;

    always_ff @(posedge unit_clk) begin
        if (core_reset) begin
            read_pending  <= 1'b0;
            pending_for_v <= 1'b0;
            read_quiet    <= 2'd0;
            h_load_valid  <= 1'b0;
            v_load_valid  <= 1'b0;
        end else begin
            read_pending  <= read_issue;
            pending_for_v <= read_for_v;
            read_quiet    <= read_issue ? 2'd3 : (read_quiet == 2'd0 ? 2'd0 : read_quiet - 2'd1);
            h_load_valid  <= read_pending & ~pending_for_v;
            v_load_valid  <= read_pending & pending_for_v;
        end
    end

    retire_clocked : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !v_retire || unit_enable);

    write_clocked : assert property (@(posedge clk) disable iff (core_reset || scan_en)
        !write_valid || unit_enable);

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    logic [5:0]   read_address;
    logic [5:0]   ram_address;
    logic [511:0] ram_read_data;

    assign read_address = read_for_v ? v_pointer[5:0] : h_pointer[5:0];
    assign ram_address  = write_valid ? write_pointer[5:0] : read_address;

    for (genvar half = 0; half < 2; half++) begin : ram
        logic chip_enable;
        logic write_enable;
        logic macro_clk;

        assign write_enable = write_valid & (write_half == 1'(half));
        assign chip_enable  = write_enable | read_issue;

        // The macro's view charges every clock edge, so the macro is
        // clocked only on its accesses. The enable is not registered, and
        // the gate's latch takes it while the clock is low.
        clock_gate u_macro_gate (
            .clk         (unit_clk),
            .enable      (chip_enable),
            .test_enable (scan_en),
            .gated_clk   (macro_clk)
        );

        descriptor_ram u_wrap (
            .clk          (macro_clk),
            .scan_en      (scan_en),
            .chip_enable  (chip_enable),
            .write_enable (write_enable),
            .address      (ram_address),
            .write_data   (write_data),
            .read_data    (ram_read_data[256*half +: 256])
        );
    end

    // ------------------------------------------------------------------------
    // Load data
    // ------------------------------------------------------------------------

    // No reset term in this enable: the group holds only data, and loading
    // the disabled macro's output during reset would only spread X.
    logic load_clk;

    clock_gate u_load_gate (
        .clk         (unit_clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        load_data <= ram_read_data;
    end

endmodule
