// ----------------------------------------------------------------------------
// apb_registers.sv    APB register file, event counters and interrupt
// ----------------------------------------------------------------------------

module apb_registers (
    input  logic        clk,
    input  logic        core_cross_reset,
    input  logic        scan_en,

    input  logic        request_done,
    input  logic        descriptor_rejected,
    input  logic        stream_error,
    input  logic [6:0]  queue_level,
    output logic        pause,

    input  logic        pclk,
    input  logic        apb_reset,
    input  logic        apb_cross_reset,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    // No register holds more than three bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        irq
);

    localparam logic [31:0] IDENTIFIER = 32'h5253_5A01;

    localparam logic [11:0] ADDRESS_ID                   = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL              = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS               = 12'h008;
    localparam logic [11:0] ADDRESS_IRQ_STATUS           = 12'h00C;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE           = 12'h010;
    localparam logic [11:0] ADDRESS_REQUESTS_COMPLETED   = 12'h014;
    localparam logic [11:0] ADDRESS_DESCRIPTORS_REJECTED = 12'h018;
    localparam logic [11:0] ADDRESS_STREAM_ERRORS        = 12'h01C;

    function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
        logic [15:0] binary;
        binary[15] = gray[15];
        for (int bit_index = 14; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    // ------------------------------------------------------------------------
    // Core side event counters
    // ------------------------------------------------------------------------

    logic [2:0]  event_seen;
    logic [2:0][15:0] event_gray;

    always_ff @(posedge clk) begin
        if (core_cross_reset) begin
            event_seen <= 3'd0;
        end else begin
            event_seen <= {stream_error, descriptor_rejected, request_done};
        end
    end

    for (genvar counter = 0; counter < 3; counter++) begin : g_counter
        logic        counter_clk;
        logic [15:0] count;
        logic [15:0] count_next;
        logic [15:0] gray;

        clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (event_seen[counter] | core_cross_reset),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        assign count_next = count + 16'd1;

        always_ff @(posedge counter_clk) begin
            if (core_cross_reset) begin
                count <= 16'd0;
                gray  <= 16'd0;
            end else begin
                count <= count_next;
                gray  <= count_next ^ (count_next >> 1);
            end
        end

        assign event_gray[counter] = gray;
    end

    // ------------------------------------------------------------------------
    // Core side queue level
    // ------------------------------------------------------------------------

    logic [6:0] level_gray;

    always_ff @(posedge clk) begin
        if (core_cross_reset) begin
            level_gray <= 7'd0;
        end else begin
            level_gray <= queue_level ^ (queue_level >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Pause into the core
    // ------------------------------------------------------------------------

    logic control_pause;
    logic pause_synced;

    sync_2ff #(
        .WIDTH (1)
    ) u_pause_sync (
        .clk (clk),
        .d   (control_pause),
        .q   (pause_synced)
    );

    always_ff @(posedge clk) begin
        if (core_cross_reset) begin
            pause <= 1'b0;
        end else begin
            pause <= pause_synced;
        end
    end

    // ------------------------------------------------------------------------
    // Counters into the APB side
    // ------------------------------------------------------------------------

    logic [54:0] crossing_gray;
    logic [54:0] synced_gray;
    logic [54:0] mirror_gray;

    assign crossing_gray = {level_gray, event_gray};

    sync_2ff #(
        .WIDTH (55)
    ) u_counter_sync (
        .clk (pclk),
        .d   (crossing_gray),
        .q   (synced_gray)
    );

    always_ff @(posedge pclk) begin
        if (apb_cross_reset) begin
            mirror_gray <= 55'd0;
        end else begin
            mirror_gray <= synced_gray;
        end
    end

    logic [2:0]  counter_changed;
    logic [15:0] requests_completed;
    logic [15:0] descriptors_rejected;
    logic [15:0] stream_errors;
    logic [6:0]  level;

    for (genvar counter = 0; counter < 3; counter++) begin : g_change
        assign counter_changed[counter] = ~apb_cross_reset
                                        & (synced_gray[16*counter +: 16] != mirror_gray[16*counter +: 16]);
    end

    assign requests_completed   = gray_to_binary(mirror_gray[15:0]);
    assign descriptors_rejected = gray_to_binary(mirror_gray[31:16]);
    assign stream_errors        = gray_to_binary(mirror_gray[47:32]);

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_level
        assign level[bit_index] = ^mirror_gray[54:48+bit_index];
    end

    // ------------------------------------------------------------------------
    // APB access decode
    // ------------------------------------------------------------------------

    // A transfer is answered in the cycle after its setup phase. One that
    // started while the interface was in reset waits in its access phase
    // and is answered in the cycle after the reset ends.
    logic respond;
    logic write_access;
    logic mapped;

    assign respond      = apb_psel & ~apb_pready;
    assign write_access = apb_psel & apb_penable & apb_pready & apb_pwrite;

    // Written as comparisons, not a case, so that it is not read as a
    // 4096-entry ROM
    assign mapped = (apb_paddr == ADDRESS_ID)
                  | (apb_paddr == ADDRESS_CONTROL)
                  | (apb_paddr == ADDRESS_STATUS)
                  | (apb_paddr == ADDRESS_IRQ_STATUS)
                  | (apb_paddr == ADDRESS_IRQ_ENABLE)
                  | (apb_paddr == ADDRESS_REQUESTS_COMPLETED)
                  | (apb_paddr == ADDRESS_DESCRIPTORS_REJECTED)
                  | (apb_paddr == ADDRESS_STREAM_ERRORS);

    // ------------------------------------------------------------------------
    // Control, interrupt status and enable
    // ------------------------------------------------------------------------

    logic [2:0] irq_status;
    logic [2:0] irq_enable;
    logic [2:0] irq_status_next;
    logic [2:0] irq_enable_next;
    logic [2:0] status_clear;

    assign status_clear = (write_access && apb_paddr == ADDRESS_IRQ_STATUS) ? apb_pwdata[2:0] : 3'd0;

    // A counter change in the same cycle as a clear wins, so no event is lost
    assign irq_status_next = (irq_status & ~status_clear) | counter_changed;

    assign irq_enable_next = (write_access && apb_paddr == ADDRESS_IRQ_ENABLE) ? apb_pwdata[2:0] : irq_enable;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            control_pause <= 1'b0;
            irq_status    <= 3'd0;
            irq_enable    <= 3'd0;
            irq           <= 1'b0;
        end else begin
            if (write_access && apb_paddr == ADDRESS_CONTROL) begin
                control_pause <= apb_pwdata[0];
            end
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq        <= |(irq_status_next & irq_enable_next);
        end
    end

    // ------------------------------------------------------------------------
    // Read data and response
    // ------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        case (apb_paddr)
            ADDRESS_ID:                   read_value = IDENTIFIER;
            ADDRESS_CONTROL:              read_value = {31'd0, control_pause};
            ADDRESS_STATUS:               read_value = {17'd0, level, 7'd0, level != 7'd0};
            ADDRESS_IRQ_STATUS:           read_value = {29'd0, irq_status};
            ADDRESS_IRQ_ENABLE:           read_value = {29'd0, irq_enable};
            ADDRESS_REQUESTS_COMPLETED:   read_value = {16'd0, requests_completed};
            ADDRESS_DESCRIPTORS_REJECTED: read_value = {16'd0, descriptors_rejected};
            ADDRESS_STREAM_ERRORS:        read_value = {16'd0, stream_errors};
            default:                      read_value = 32'd0;
        endcase
    end

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            apb_prdata  <= 32'd0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_prdata  <= (respond & ~apb_pwrite) ? read_value : 32'd0;
            apb_pready  <= respond;
            apb_pslverr <= respond & ~mapped;
        end
    end

endmodule
