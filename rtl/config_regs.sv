// ====================================================================
// config_regs.sv  housekeeping registers and their core crossings
// ====================================================================

module config_regs (
    input  logic         clk_hk,
    input  logic         rst_hk_n,
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic [1:0]   strap_port,

    input  logic         reg_write,
    input  logic         reg_read,
    input  logic [7:0]   reg_addr,
    input  logic [7:0]   reg_wdata,
    output logic [7:0]   reg_rdata,

    input  logic [119:0] scdc_values,
    input  logic [4:0]   scdc_update,
    output logic         core_in_reset,
    output logic         irq_n,

    input  logic [15:0]  core_lock,
    input  logic [15:0]  core_block_fail,
    input  logic [3:0]   core_deskew_error,
    input  logic [7:0]   core_elastic_fill,
    input  logic         core_add,
    input  logic         core_drop,
    input  logic         core_elastic_error,

    output logic [1:0]   core_port_select,
    output logic [3:0]   core_lane_mode,
    output logic [5:0]   core_elastic_start,
    output logic [5:0]   core_elastic_margin,
    output logic [15:0]  core_ltp_request
);

    localparam logic [7:0] DEVICE_ID = 8'h4D;
    localparam logic [7:0] REVISION  = 8'h01;

    localparam logic [7:0] ADDR_DEVICE_ID      = 8'h00;
    localparam logic [7:0] ADDR_REVISION       = 8'h01;
    localparam logic [7:0] ADDR_PORT_SELECT    = 8'h02;
    localparam logic [7:0] ADDR_LANE_MODE      = 8'h03;
    localparam logic [7:0] ADDR_ELASTIC_START  = 8'h04;
    localparam logic [7:0] ADDR_ELASTIC_MARGIN = 8'h05;
    localparam logic [7:0] ADDR_LTP_CTRL       = 8'h06;
    localparam logic [7:0] ADDR_IRQ_MASK       = 8'h07;
    localparam logic [7:0] ADDR_IRQ_STATUS     = 8'h08;
    localparam logic [7:0] ADDR_ELASTIC_FILL   = 8'h1C;
    localparam logic [7:0] ADDR_ADD_COUNT      = 8'h1D;
    localparam logic [7:0] ADDR_DROP_COUNT     = 8'h1E;

    localparam logic [5:0] ELASTIC_START_RESET  = 6'h20;
    localparam logic [5:0] ELASTIC_MARGIN_RESET = 6'h10;

    // Status source waits 48 core cycles (42.7 ns) after a core reset,
    // longer than the three housekeeping cycles a late capture can take.
    localparam int STATUS_HOLDOFF = 48;
    localparam int CONFIG_HOLDOFF = 1;

    typedef struct packed {
        logic [1:0]  port_select;
        logic [3:0]  lane_mode;
        logic [5:0]  elastic_start;
        logic [5:0]  elastic_margin;
        logic [15:0] ltp_request;
    } config_word_t;

    typedef struct packed {
        logic [31:0] block_errors;
        logic [31:0] deskew_errors;
        logic [7:0]  drop_count;
        logic [7:0]  add_count;
        logic [7:0]  fill;
    } status_counts_t;

    typedef struct packed {
        logic           elastic_error;
        logic           deskew_error;
        logic           lock_change;
        status_counts_t counts;
    } status_word_t;

    // ================================================================
    // Reset state and lock crossings
    // ================================================================
    logic        core_running_hk;
    logic        refresh_request;
    logic        refresh_request_hk;
    logic        hk_running_core;
    logic [15:0] lock_hk;

    sync_2ff #(
        .WIDTH (1)
    ) u_sync_core_reset (
        .clk (clk_hk),
        .d   (rst_core_n),
        .q   (core_running_hk)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_sync_refresh (
        .clk (clk_hk),
        .d   (refresh_request),
        .q   (refresh_request_hk)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_sync_hk_reset (
        .clk (clk_core),
        .d   (rst_hk_n),
        .q   (hk_running_core)
    );

    sync_2ff #(
        .WIDTH (16)
    ) u_sync_lock (
        .clk (clk_hk),
        .d   (core_lock),
        .q   (lock_hk)
    );

    assign core_in_reset = ~core_running_hk;

    // ================================================================
    // Housekeeping registers
    // ================================================================
    logic [1:0]     port_select;
    logic [3:0]     lane_mode;
    logic [5:0]     elastic_start;
    logic [5:0]     elastic_margin;
    logic           ltp_override;
    logic [3:0]     ltp_pattern;
    logic [3:0]     irq_mask;
    logic [3:0]     irq_status;
    logic [15:0]    ltp_snooped;
    logic [15:0]    ltp_seen;
    logic           ltp_change;
    logic           config_write;
    logic [3:0]     irq_set;
    logic [3:0]     irq_clear;
    status_counts_t counts_hk;
    status_word_t   status_held;
    logic           status_capture;

    assign config_write = reg_write
                        & (reg_addr >= ADDR_PORT_SELECT)
                        & (reg_addr <= ADDR_LTP_CTRL);

    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            port_select    <= strap_port;
            lane_mode      <= 4'h0;
            elastic_start  <= ELASTIC_START_RESET;
            elastic_margin <= ELASTIC_MARGIN_RESET;
            ltp_override   <= 1'b0;
            ltp_pattern    <= 4'h0;
            irq_mask       <= 4'h0;
        end else if (reg_write) begin
            case (reg_addr)
                ADDR_PORT_SELECT:    port_select    <= reg_wdata[1:0];
                ADDR_LANE_MODE:      lane_mode      <= reg_wdata[3:0];
                ADDR_ELASTIC_START:  elastic_start  <= reg_wdata[5:0];
                ADDR_ELASTIC_MARGIN: elastic_margin <= reg_wdata[5:0];
                ADDR_LTP_CTRL: begin
                    ltp_override <= reg_wdata[0];
                    ltp_pattern  <= reg_wdata[7:4];
                end
                ADDR_IRQ_MASK:       irq_mask       <= reg_wdata[3:0];
                default: begin
                end
            endcase
        end
    end

    // ----------------------------------------------------------------
    // Training request change
    // ----------------------------------------------------------------
    assign ltp_snooped = scdc_values[119:104];
    assign ltp_change  = scdc_update[4] & (ltp_snooped != ltp_seen);

    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            ltp_seen <= 16'h0000;
        end else begin
            ltp_seen <= ltp_snooped;
        end
    end

    // ----------------------------------------------------------------
    // Interrupt
    // ----------------------------------------------------------------
    assign irq_set   = {ltp_change,
                        status_capture & status_held.elastic_error,
                        status_capture & status_held.deskew_error,
                        status_capture & status_held.lock_change};
    assign irq_clear = (reg_write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[3:0] : 4'h0;

    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            irq_status <= 4'h0;
            irq_n      <= 1'b1;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq_n      <= ~|(irq_status & irq_mask);
        end
    end

    // ----------------------------------------------------------------
    // Register read
    // ----------------------------------------------------------------
    logic [127:0] scdc_table;

    assign scdc_table = {8'h00, scdc_values};

    // Read data follows reg_addr without a register. No register has a
    // read side effect, so reg_read is not used here.
    always_comb begin
        reg_rdata = 8'h00;
        case (reg_addr)
            ADDR_DEVICE_ID:      reg_rdata = DEVICE_ID;
            ADDR_REVISION:       reg_rdata = REVISION;
            ADDR_PORT_SELECT:    reg_rdata = {6'h00, port_select};
            ADDR_LANE_MODE:      reg_rdata = {4'h0, lane_mode};
            ADDR_ELASTIC_START:  reg_rdata = {2'b00, elastic_start};
            ADDR_ELASTIC_MARGIN: reg_rdata = {2'b00, elastic_margin};
            ADDR_LTP_CTRL:       reg_rdata = {ltp_pattern, 3'b000, ltp_override};
            ADDR_IRQ_MASK:       reg_rdata = {4'h0, irq_mask};
            ADDR_IRQ_STATUS:     reg_rdata = {4'h0, irq_status};
            ADDR_ELASTIC_FILL:   reg_rdata = counts_hk.fill;
            ADDR_ADD_COUNT:      reg_rdata = counts_hk.add_count;
            ADDR_DROP_COUNT:     reg_rdata = counts_hk.drop_count;
            default: begin
                case (reg_addr[7:2])
                    6'b000100: reg_rdata = {4'h0, lock_hk[4 * reg_addr[1:0] +: 4]};
                    6'b000101: reg_rdata = counts_hk.deskew_errors[8 * reg_addr[1:0] +: 8];
                    6'b000110: reg_rdata = counts_hk.block_errors[8 * reg_addr[1:0] +: 8];
                    default: begin
                        if (reg_addr[7:4] == 4'h2) begin
                            reg_rdata = scdc_table[8 * reg_addr[3:0] +: 8];
                        end
                    end
                endcase
            end
        endcase
    end

    // ================================================================
    // Configuration crossing, housekeeping to core
    // ================================================================
    config_word_t config_next;
    config_word_t config_held;
    logic         config_pending;
    logic         config_ready;
    logic         config_capture;

    assign config_next.port_select    = port_select;
    assign config_next.lane_mode      = lane_mode;
    assign config_next.elastic_start  = (elastic_start == 6'd0) ? 6'd1 : elastic_start;
    assign config_next.elastic_margin = elastic_margin;
    assign config_next.ltp_request    = ltp_override ? {4{ltp_pattern}} : ltp_snooped;

    // A refresh request is only taken between transfers. By then the
    // request of the transfer that answered it has left the synchronizer,
    // so no second copy is sent.
    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            config_pending <= 1'b1;
        end else begin
            config_pending <= config_write
                            | ltp_change
                            | (refresh_request_hk & config_ready)
                            | (config_pending & ~config_ready);
        end
    end

    cdc_handshake #(
        .WIDTH   ($bits(config_word_t)),
        .HOLDOFF (CONFIG_HOLDOFF)
    ) u_config_crossing (
        .src_clk     (clk_hk),
        .src_rst_n   (rst_hk_n),
        .src_load    (config_pending),
        .src_data    (config_next),
        .src_ready   (config_ready),
        .src_done    (),
        .held_word   (config_held),
        .dst_clk     (clk_core),
        .dst_rst_n   (rst_core_n),
        .dst_capture (config_capture)
    );

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_port_select    <= strap_port;
            core_lane_mode      <= 4'h0;
            core_elastic_start  <= ELASTIC_START_RESET;
            core_elastic_margin <= ELASTIC_MARGIN_RESET;
            core_ltp_request    <= 16'h0000;
            refresh_request     <= 1'b1;
        end else if (config_capture) begin
            core_port_select    <= config_held.port_select;
            core_lane_mode      <= config_held.lane_mode;
            core_elastic_start  <= config_held.elastic_start;
            core_elastic_margin <= config_held.elastic_margin;
            core_ltp_request    <= config_held.ltp_request;
            refresh_request     <= 1'b0;
        end
    end

    // ================================================================
    // Core status
    // ================================================================
    logic [15:0]    lock_q;
    logic [15:0]    block_fail_q;
    logic [3:0]     deskew_error_q;
    logic           add_q;
    logic           drop_q;
    logic           elastic_error_q;
    status_counts_t counts_core;
    logic           sticky_lock;
    logic           sticky_deskew;
    logic           sticky_elastic;
    status_word_t   status_next;
    logic           status_done;

    // ----------------------------------------------------------------
    // Input registers
    // ----------------------------------------------------------------
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            lock_q          <= 16'h0000;
            block_fail_q    <= 16'h0000;
            deskew_error_q  <= 4'h0;
            add_q           <= 1'b0;
            drop_q          <= 1'b0;
            elastic_error_q <= 1'b0;
        end else begin
            lock_q          <= core_lock;
            block_fail_q    <= core_block_fail;
            deskew_error_q  <= core_deskew_error;
            add_q           <= core_add;
            drop_q          <= core_drop;
            elastic_error_q <= core_elastic_error;
        end
    end

    // ----------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------
    logic [3:0][8:0] block_sum;

    always_comb begin
        for (int port = 0; port < 4; port++) begin
            block_sum[port] = {1'b0, counts_core.block_errors[8 * port +: 8]}
                            + 9'(block_fail_q[4 * port])
                            + 9'(block_fail_q[4 * port + 1])
                            + 9'(block_fail_q[4 * port + 2])
                            + 9'(block_fail_q[4 * port + 3]);
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            counts_core <= '0;
        end else begin
            counts_core.fill <= core_elastic_fill;

            if (add_q) begin
                counts_core.add_count <= counts_core.add_count + 8'd1;
            end

            if (drop_q) begin
                counts_core.drop_count <= counts_core.drop_count + 8'd1;
            end

            for (int port = 0; port < 4; port++) begin
                counts_core.block_errors[8 * port +: 8] <= block_sum[port][8] ? 8'hFF : block_sum[port][7:0];

                if (deskew_error_q[port] && counts_core.deskew_errors[8 * port +: 8] != 8'hFF) begin
                    counts_core.deskew_errors[8 * port +: 8] <= counts_core.deskew_errors[8 * port +: 8] + 8'd1;
                end
            end
        end
    end

    // ----------------------------------------------------------------
    // Sticky events
    // ----------------------------------------------------------------
    // An event is cleared only by the acknowledge of a transfer that
    // carried it. A new event in that same cycle keeps the bit set.
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            sticky_lock    <= 1'b0;
            sticky_deskew  <= 1'b0;
            sticky_elastic <= 1'b0;
        end else begin
            sticky_lock    <= (sticky_lock & ~(status_done & status_held.lock_change))
                            | (core_lock != lock_q);
            sticky_deskew  <= (sticky_deskew & ~(status_done & status_held.deskew_error))
                            | (|deskew_error_q);
            sticky_elastic <= (sticky_elastic & ~(status_done & status_held.elastic_error))
                            | elastic_error_q;
        end
    end

    // ================================================================
    // Status crossing, core to housekeeping
    // ================================================================
    assign status_next.elastic_error = sticky_elastic;
    assign status_next.deskew_error  = sticky_deskew;
    assign status_next.lock_change   = sticky_lock;
    assign status_next.counts        = counts_core;

    // Transfers run back to back while the housekeeping side is out of
    // reset, so the registers trail the core by one round trip.
    cdc_handshake #(
        .WIDTH   ($bits(status_word_t)),
        .HOLDOFF (STATUS_HOLDOFF)
    ) u_status_crossing (
        .src_clk     (clk_core),
        .src_rst_n   (rst_core_n),
        .src_load    (hk_running_core),
        .src_data    (status_next),
        .src_ready   (),
        .src_done    (status_done),
        .held_word   (status_held),
        .dst_clk     (clk_hk),
        .dst_rst_n   (rst_hk_n),
        .dst_capture (status_capture)
    );

    always_ff @(posedge clk_hk) begin
        if (!rst_hk_n) begin
            counts_hk <= '0;
        end else if (status_capture) begin
            counts_hk <= status_held.counts;
        end
    end

endmodule
