// ----------------------------------------------------------------------------
// xcheck.sv    Unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

    localparam real ClockHalf = 0.339;
    localparam real PclkHalf = 5.0;
    localparam int ResetPclks = 8;
    localparam int IdlePclks = 300;
    localparam logic [31:0] Identifier = 32'h5253_5A01;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic [11:0] apb_paddr = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;
    wire         pix_tready;
    wire         desc_ready;
    wire         ten_tvalid;
    wire         ten_tlast;
    wire  [15:0] ten_tkeep;
    wire         wbk_out_valid;

    bit checking = 1'b0;
    int clk_faults = 0;
    int pclk_faults = 0;

    // ------------------------------------------------------------------------
    // Design, idle inputs
    // ------------------------------------------------------------------------

    bufflehead_rsz dut (
        .clk           (clk),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .presetn       (presetn),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (32'd0),
        .scan_out      (),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (1'b0),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .desc_valid    (1'b0),
        .desc_data     (64'd0),
        .desc_last     (1'b0),
        .desc_ready    (desc_ready),
        .pix_tvalid    (1'b0),
        .pix_tdata     (256'd0),
        .pix_tlast     (1'b0),
        .pix_tuser     (1'b0),
        .pix_tready    (pix_tready),
        .ten_tready    (1'b0),
        .ten_tvalid    (ten_tvalid),
        .ten_tdata     (),
        .ten_tkeep     (ten_tkeep),
        .ten_tlast     (ten_tlast),
        .wbk_in_valid  (1'b0),
        .wbk_in_data   (512'd0),
        .wbk_out_valid (wbk_out_valid),
        .wbk_out_data  ()
    );

    always #(ClockHalf) clk = ~clk;
    always #(PclkHalf) pclk = ~pclk;

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    // Outputs are sampled at the falling edge, half a period after the
    // registers that drive them change.
    always @(negedge clk) begin
        if (checking && $isunknown({pix_tready, desc_ready, ten_tvalid, ten_tlast, ten_tkeep, wbk_out_valid})) begin
            if (clk_faults < 5) begin
                $display("UNKNOWN at %0.3f ns: pix_tready %b desc_ready %b ten_tvalid %b ten_tlast %b ten_tkeep %h wbk_out_valid %b",
                         $realtime, pix_tready, desc_ready, ten_tvalid, ten_tlast, ten_tkeep, wbk_out_valid);
            end
            clk_faults++;
        end
    end

    always @(negedge pclk) begin
        if (checking && $isunknown({apb_pready, apb_pslverr, irq})) begin
            if (pclk_faults < 5) begin
                $display("UNKNOWN at %0.3f ns: apb_pready %b apb_pslverr %b irq %b",
                         $realtime, apb_pready, apb_pslverr, irq);
            end
            pclk_faults++;
        end
    end

    // ------------------------------------------------------------------------
    // Reset, idle and one APB read
    // ------------------------------------------------------------------------

    initial begin
        int wait_states;
        logic [31:0] read_data;
        logic read_error;

        // Both resets at their minimum length, from an unknown start
        repeat (ResetPclks) @(posedge pclk);
        #1;
        rst_n = 1'b1;
        presetn = 1'b1;
        checking = 1'b1;
        $display("RELEASED at %0d ps", longint'($realtime * 1000.0));

        repeat (IdlePclks) @(posedge pclk);

        // Read of the ID register
        #1;
        apb_psel = 1'b1;
        apb_paddr = 12'h000;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        wait_states = 0;
        do begin
            @(negedge pclk);
            wait_states++;
        end while (apb_pready !== 1'b1 && wait_states < 16);
        read_data = apb_prdata;
        read_error = apb_pslverr;
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (read_data !== Identifier || read_error !== 1'b0) begin
            $display("READ ID gave %h, pslverr %b, after %0d cycles", read_data, read_error, wait_states);
            pclk_faults++;
        end else begin
            $display("READ ID gave %h after %0d cycles", read_data, wait_states);
        end

        repeat (50) @(posedge pclk);
        $display("CHECKED %0.0f ns after reset, %0d clk and %0d pclk samples unknown",
                 $realtime - ResetPclks * 2 * PclkHalf, clk_faults, pclk_faults);
        $display("XCHECK %s", clk_faults == 0 && pclk_faults == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
