// ====================================================================
// rxport_scan_tb.sv  scan shift of the routed partition
// ====================================================================

`timescale 1ns/1ps

module rxport_scan_tb;

    localparam real PERIOD_NS = 10.0;

    logic       clk_core = 1'b0;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    always #(PERIOD_NS / 2) clk_core = ~clk_core;

    rxport dut (
        .clk_core          (clk_core),
        .rst_core_n        (1'b1),
        .rx_data           (72'd0),
        .rx_valid          (4'd0),
        .rx_locked         (),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .scan_en           (1'b1),
        .scan_mode         (1'b1),
        .lane_char         (),
        .lane_valid        (),
        .lane_mark         (),
        .cfg_three_lane    (1'b0),
        .stat_locked       (),
        .stat_block_fail   (),
        .stat_deskew_error ()
    );

    scan_shift_check #(.CHAINS(4)) u_check (
        .clk      (clk_core),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    initial begin
        #(PERIOD_NS * 20000);
        $fatal(1, "scan: time-out");
    end

endmodule
