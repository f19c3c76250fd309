// ====================================================================
// rtmr.sv  switch-retimer core top level
// ====================================================================

module rtmr (
    input  logic        clk_core,
    input  logic        clk_hk,
    input  logic        rst_core_n,
    input  logic        rst_hk_n,

    input  logic [71:0] rx0_data,
    input  logic [3:0]  rx0_valid,
    output logic [3:0]  rx0_locked,
    input  logic [71:0] rx1_data,
    input  logic [3:0]  rx1_valid,
    output logic [3:0]  rx1_locked,
    input  logic [71:0] rx2_data,
    input  logic [3:0]  rx2_valid,
    output logic [3:0]  rx2_locked,
    input  logic [71:0] rx3_data,
    input  logic [3:0]  rx3_valid,
    output logic [3:0]  rx3_locked,

    output logic [71:0] tx_data,
    input  logic        tx_ready,

    input  logic [4:0]  ddc_scl,
    input  logic [4:0]  ddc_sda,
    output logic        ddc_sda_oe,
    output logic        ctl_irq_n,
    input  logic        ctl_strap_addr,
    input  logic [1:0]  ctl_strap_port,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // ================================================================
    // Resets
    // ================================================================
    logic core_rst_n;
    logic hk_rst_n;

    reset_sync u_reset_sync_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reset_sync_hk (
        .clk       (clk_hk),
        .rst_in_n  (rst_hk_n),
        .scan_mode (scan_mode),
        .rst_out_n (hk_rst_n)
    );

    // ================================================================
    // Configuration and status
    // ================================================================
    logic [1:0]  cfg_port_select;
    logic [3:0]  cfg_lane_mode;
    logic [5:0]  cfg_elastic_start;
    logic [5:0]  cfg_elastic_margin;
    logic [15:0] cfg_ltp_request;

    logic [15:0] stat_locked;
    logic [15:0] stat_block_fail;
    logic [3:0]  stat_deskew_error;
    logic [7:0]  stat_fill;
    logic        stat_add;
    logic        stat_drop;
    logic        stat_error;

    // ================================================================
    // Receive port partitions
    // ================================================================
    logic [3:0][71:0] lane_char;
    logic [3:0][3:0]  lane_valid;
    logic [3:0][3:0]  lane_mark;

    rxport u_rxport0 (
        .clk_core          (clk_core),
        .rst_core_n        (core_rst_n),
        .rx_data           (rx0_data),
        .rx_valid          (rx0_valid),
        .rx_locked         (rx0_locked),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0]),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .lane_char         (lane_char[0]),
        .lane_valid        (lane_valid[0]),
        .lane_mark         (lane_mark[0]),
        .cfg_three_lane    (cfg_lane_mode[0]),
        .stat_locked       (stat_locked[3:0]),
        .stat_block_fail   (stat_block_fail[3:0]),
        .stat_deskew_error (stat_deskew_error[0])
    );

    rxport u_rxport1 (
        .clk_core          (clk_core),
        .rst_core_n        (core_rst_n),
        .rx_data           (rx1_data),
        .rx_valid          (rx1_valid),
        .rx_locked         (rx1_locked),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4]),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .lane_char         (lane_char[1]),
        .lane_valid        (lane_valid[1]),
        .lane_mark         (lane_mark[1]),
        .cfg_three_lane    (cfg_lane_mode[1]),
        .stat_locked       (stat_locked[7:4]),
        .stat_block_fail   (stat_block_fail[7:4]),
        .stat_deskew_error (stat_deskew_error[1])
    );

    rxport u_rxport2 (
        .clk_core          (clk_core),
        .rst_core_n        (core_rst_n),
        .rx_data           (rx2_data),
        .rx_valid          (rx2_valid),
        .rx_locked         (rx2_locked),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8]),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .lane_char         (lane_char[2]),
        .lane_valid        (lane_valid[2]),
        .lane_mark         (lane_mark[2]),
        .cfg_three_lane    (cfg_lane_mode[2]),
        .stat_locked       (stat_locked[11:8]),
        .stat_block_fail   (stat_block_fail[11:8]),
        .stat_deskew_error (stat_deskew_error[2])
    );

    rxport u_rxport3 (
        .clk_core          (clk_core),
        .rst_core_n        (core_rst_n),
        .rx_data           (rx3_data),
        .rx_valid          (rx3_valid),
        .rx_locked         (rx3_locked),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12]),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .lane_char         (lane_char[3]),
        .lane_valid        (lane_valid[3]),
        .lane_mark         (lane_mark[3]),
        .cfg_three_lane    (cfg_lane_mode[3]),
        .stat_locked       (stat_locked[15:12]),
        .stat_block_fail   (stat_block_fail[15:12]),
        .stat_deskew_error (stat_deskew_error[3])
    );

    // Top chains are stitched in layout
    assign scan_out[19:16] = 4'h0;

    // ================================================================
    // Port selector
    // ================================================================
    logic        elastic_restart;
    logic [71:0] select_char;
    logic [3:0]  select_valid;
    logic [3:0]  select_mark;
    logic        select_splice;
    logic        select_three_lane_out;
    logic        select_three_lane_in;

    port_select u_port_select (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .cfg_port_select   (cfg_port_select),
        .cfg_lane_mode     (cfg_lane_mode),
        .abandon           (elastic_restart),
        .lane_char         (lane_char),
        .lane_valid        (lane_valid),
        .lane_mark         (lane_mark),
        .out_char          (select_char),
        .out_valid         (select_valid),
        .out_mark          (select_mark),
        .out_splice        (select_splice),
        .out_three_lane    (select_three_lane_out),
        .select_three_lane (select_three_lane_in)
    );

    // ================================================================
    // Elastic buffer control
    // ================================================================
    logic [1:0] write_slot;
    logic [5:0] write_address;
    logic [5:0] fix_address;
    logic       fix_hits_read;
    logic       fix_hits_loaded;
    logic       read_enable;
    logic [5:0] read_address;
    logic [1:0] read_slot;
    logic       char_ready;
    logic       add_pending;
    logic       drop_pending;
    logic       out_three_lane;
    logic       lane3_enable;
    logic       lane3_clear;

    logic [3:0][1:0] advance;
    logic [3:0]      need_char;
    logic [3:0]      add_done;
    logic [3:0]      drop_done;
    logic [3:0]      splice_done;

    elastic_ctrl u_elastic_ctrl (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .cfg_elastic_start  (cfg_elastic_start),
        .cfg_elastic_margin (cfg_elastic_margin),
        .in_valid           (select_valid[0]),
        .in_splice          (select_splice),
        .in_three_lane      (select_three_lane_out),
        .select_three_lane  (select_three_lane_in),
        .advance            (advance[0]),
        .need_char          (need_char[0]),
        .add_done           (add_done[0]),
        .drop_done          (drop_done[0]),
        .splice_done        (splice_done[0]),
        .write_slot         (write_slot),
        .write_address      (write_address),
        .fix_address        (fix_address),
        .fix_hits_read      (fix_hits_read),
        .fix_hits_loaded    (fix_hits_loaded),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_slot          (read_slot),
        .char_ready         (char_ready),
        .restart            (elastic_restart),
        .add_pending        (add_pending),
        .drop_pending       (drop_pending),
        .out_three_lane     (out_three_lane),
        .lane3_enable       (lane3_enable),
        .lane3_clear        (lane3_clear),
        .stat_fill          (stat_fill),
        .stat_add           (stat_add),
        .stat_drop          (stat_drop),
        .stat_error         (stat_error)
    );

    // ================================================================
    // Lane 3 clock gate
    // ================================================================
    logic clk_lane3;

    clock_gate u_lane3_gate (
        .clk         (clk_core),
        .enable      (lane3_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_lane3)
    );

    // ================================================================
    // Output lanes
    // ================================================================
    logic             take;
    logic [3:0][17:0] data_char;
    logic [3:0][17:0] pattern_char;
    logic [3:0]       pattern_active;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        lane_clk;
        logic        lane_clear;
        logic        regen_clear;
        logic        lane_enable;
        logic [19:0] head;
        logic [17:0] next_char;

        // A restart does not clear the regenerators, which complete the
        // open block instead. Lane 3 is still cleared while it is idle.
        if (lane == 3) begin : g_gated
            assign lane_clk    = clk_lane3;
            assign lane_clear  = lane3_clear;
            assign regen_clear = lane3_clear && !elastic_restart;
            assign lane_enable = lane3_enable;
        end else begin : g_free
            assign lane_clk    = clk_core;
            assign lane_clear  = elastic_restart;
            assign regen_clear = 1'b0;
            assign lane_enable = 1'b1;
        end

        elastic_lane u_elastic_lane (
            .clk             (lane_clk),
            .rst_n           (core_rst_n),
            .clear           (lane_clear),
            .in_char         (select_char[18*lane+17:18*lane]),
            .in_mark         (select_mark[lane]),
            .in_splice       (select_splice),
            .in_valid        (select_valid[0]),
            .write_slot      (write_slot),
            .write_address   (write_address),
            .fix_address     (fix_address),
            .fix_hits_read   (fix_hits_read),
            .fix_hits_loaded (fix_hits_loaded),
            .read_enable     (read_enable),
            .read_address    (read_address),
            .read_slot       (read_slot),
            .head            (head),
            .next_char       (next_char)
        );

        parity_regen u_parity_regen (
            .clk          (lane_clk),
            .rst_n        (core_rst_n),
            .clear        (regen_clear),
            .cut          (elastic_restart),
            .take         (take),
            .char_ready   (char_ready),
            .head_slot    (read_slot),
            .head         (head),
            .next_char    (next_char),
            .add_pending  (add_pending),
            .drop_pending (drop_pending),
            .out_char     (data_char[lane]),
            .advance      (advance[lane]),
            .need_char    (need_char[lane]),
            .add_done     (add_done[lane]),
            .drop_done    (drop_done[lane]),
            .splice_done  (splice_done[lane])
        );

        ltp_gen u_ltp_gen (
            .clk            (clk_core),
            .rst_n          (core_rst_n),
            .scan_en        (scan_en),
            .lane_enable    (lane_enable),
            .request        (cfg_ltp_request[4*lane+3:4*lane]),
            .take           (take),
            .pattern_char   (pattern_char[lane]),
            .pattern_active (pattern_active[lane])
        );
    end

    // ================================================================
    // Transmit output
    // ================================================================
    tx_out u_tx_out (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .tx_ready       (tx_ready),
        .take           (take),
        .data_char      (data_char),
        .pattern_char   (pattern_char),
        .pattern_active (pattern_active),
        .three_lane     (out_three_lane),
        .tx_data        (tx_data)
    );

    // ================================================================
    // Housekeeping
    // ================================================================
    logic [4:0][7:0] scdc_frl_rate;
    logic [4:0][7:0] scdc_ltp_req01;
    logic [4:0][7:0] scdc_ltp_req23;
    logic [4:0]      scdc_update;
    logic [119:0]    scdc_values;

    for (genvar channel = 0; channel < 5; channel++) begin : g_scdc
        scdc_snoop u_scdc_snoop (
            .clk_hk     (clk_hk),
            .rst_hk_n   (hk_rst_n),
            .scl        (ddc_scl[channel]),
            .sda        (ddc_sda[channel]),
            .frl_rate   (scdc_frl_rate[channel]),
            .ltp_req01  (scdc_ltp_req01[channel]),
            .ltp_req23  (scdc_ltp_req23[channel]),
            .update     (scdc_update[channel])
        );

        assign scdc_values[24*channel+23:24*channel] = {scdc_ltp_req23[channel],
                                                        scdc_ltp_req01[channel],
                                                        scdc_frl_rate[channel]};
    end

    logic       core_in_reset;
    logic       reg_write;
    logic       reg_read;
    logic [7:0] reg_addr;
    logic [7:0] reg_wdata;
    logic [7:0] reg_rdata;

    ddc_target u_ddc_target (
        .clk_hk        (clk_hk),
        .rst_hk_n      (hk_rst_n),
        .scl           (ddc_scl[4]),
        .sda           (ddc_sda[4]),
        .strap_addr    (ctl_strap_addr),
        .core_in_reset (core_in_reset),
        .reg_rdata     (reg_rdata),
        .sda_oe        (ddc_sda_oe),
        .reg_write     (reg_write),
        .reg_read      (reg_read),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata)
    );

    config_regs u_config_regs (
        .clk_hk              (clk_hk),
        .rst_hk_n            (hk_rst_n),
        .clk_core            (clk_core),
        .rst_core_n          (core_rst_n),
        .strap_port          (ctl_strap_port),
        .reg_write           (reg_write),
        .reg_read            (reg_read),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .scdc_values         (scdc_values),
        .scdc_update         (scdc_update),
        .core_lock           (stat_locked),
        .core_block_fail     (stat_block_fail),
        .core_deskew_error   (stat_deskew_error),
        .core_elastic_fill   (stat_fill),
        .core_add            (stat_add),
        .core_drop           (stat_drop),
        .core_elastic_error  (stat_error),
        .reg_rdata           (reg_rdata),
        .core_in_reset       (core_in_reset),
        .irq_n               (ctl_irq_n),
        .core_port_select    (cfg_port_select),
        .core_lane_mode      (cfg_lane_mode),
        .core_elastic_start  (cfg_elastic_start),
        .core_elastic_margin (cfg_elastic_margin),
        .core_ltp_request    (cfg_ltp_request)
    );

endmodule
