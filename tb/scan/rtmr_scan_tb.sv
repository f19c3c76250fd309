// ====================================================================
// rtmr_scan_tb.sv  scan shift of the routed top and its partitions
// ====================================================================

`timescale 1ns/1ps

module rtmr_scan_tb;

    localparam real PERIOD_NS = 10.0;

    // Both clock ports run at 100 MHz in shift.
    logic        clk = 1'b0;
    logic [19:0] scan_in;
    logic [19:0] scan_out;

    always #(PERIOD_NS / 2) clk = ~clk;

    rtmr dut (
        .clk_core       (clk),
        .clk_hk         (clk),
        .rst_core_n     (1'b1),
        .rst_hk_n       (1'b1),
        .rx0_data       (72'd0),
        .rx0_valid      (4'd0),
        .rx0_locked     (),
        .rx1_data       (72'd0),
        .rx1_valid      (4'd0),
        .rx1_locked     (),
        .rx2_data       (72'd0),
        .rx2_valid      (4'd0),
        .rx2_locked     (),
        .rx3_data       (72'd0),
        .rx3_valid      (4'd0),
        .rx3_locked     (),
        .tx_data        (),
        .tx_ready       (1'b0),
        .ddc_scl        (5'h1F),
        .ddc_sda        (5'h1F),
        .ddc_sda_oe     (),
        .ctl_irq_n      (),
        .ctl_strap_addr (1'b0),
        .ctl_strap_port (2'd0),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_shift_check #(.CHAINS(20)) u_check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    initial begin
        #(PERIOD_NS * 20000);
        $fatal(1, "scan: time-out");
    end

endmodule
