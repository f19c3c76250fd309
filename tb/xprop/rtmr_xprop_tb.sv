// ====================================================================
// rtmr_xprop_tb.sv  control outputs known after reset, four-state
// ====================================================================

`timescale 1ns/1ps

module rtmr_xprop_tb;

    localparam real HK_PERIOD_NS   = 10.0;
    localparam int  RESET_HK       = 10;
    localparam int  SETTLE_HK      = 4;
    localparam int  RUN_HK         = 200;

    logic clk_core = 1'b0;
    logic clk_hk = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_hk_n = 1'b0;

    // Core period of the base unless +core_period_ps gives another
    function automatic real core_period_ns();
        real period_ps;
        if (!$value$plusargs("core_period_ps=%f", period_ps))
            period_ps = 888.8;
        return period_ps / 1000.0;
    endfunction

    real core_period = core_period_ns();

    initial begin
        $display("xprop: core clock %0.1f ps", 1000.0 * core_period);
        forever #(core_period / 2) clk_core = ~clk_core;
    end
    always #(HK_PERIOD_NS / 2) clk_hk = ~clk_hk;

    // ================================================================
    // Inputs
    // ================================================================
    // Receive words and takes are random but never unknown. The DDC
    // lines idle high.
    logic [71:0] rx_data [4];
    logic [3:0]  rx_valid [4];
    logic        tx_ready;

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
    end

    always @(negedge clk_core) begin
        for (int port = 0; port < 4; port++) begin
            rx_data[port]  = {$urandom, $urandom, $urandom};
            rx_valid[port] = 4'($urandom);
        end
        tx_ready = 1'($urandom);
    end

    logic [3:0]  rx_locked [4];
    logic [71:0] tx_data;
    logic        ddc_sda_oe;
    logic        ctl_irq_n;
    logic [19:0] scan_out;

    rtmr dut (
        .clk_core       (clk_core),
        .clk_hk         (clk_hk),
        .rst_core_n     (rst_core_n),
        .rst_hk_n       (rst_hk_n),
        .rx0_data       (rx_data[0]),
        .rx0_valid      (rx_valid[0]),
        .rx0_locked     (rx_locked[0]),
        .rx1_data       (rx_data[1]),
        .rx1_valid      (rx_valid[1]),
        .rx1_locked     (rx_locked[1]),
        .rx2_data       (rx_data[2]),
        .rx2_valid      (rx_valid[2]),
        .rx2_locked     (rx_locked[2]),
        .rx3_data       (rx_data[3]),
        .rx3_valid      (rx_valid[3]),
        .rx3_locked     (rx_locked[3]),
        .tx_data        (tx_data),
        .tx_ready       (tx_ready),
        .ddc_scl        (5'h1F),
        .ddc_sda        (5'h1F),
        .ddc_sda_oe     (ddc_sda_oe),
        .ctl_irq_n      (ctl_irq_n),
        .ctl_strap_addr (1'b0),
        .ctl_strap_port (2'd0),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // ================================================================
    // Reset and checks
    // ================================================================
    // Control outputs are judged from SETTLE_HK housekeeping cycles into
    // reset until the end of the run. tx_data is data and scan_out is
    // unused in func.
    logic checking = 1'b0;
    int unsigned samples = 0;
    int unsigned unknown [string];

    task automatic judge(string name, logic [31:0] value, int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                string label = width > 1 ? $sformatf("%s[%0d]", name, bit_index) : name;
                if (!unknown.exists(label)) begin
                    unknown[label] = 0;
                    $display("xprop: %s is %b at %0t ps", label, value[bit_index], $time);
                end
                unknown[label]++;
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            samples++;
            for (int port = 0; port < 4; port++)
                judge($sformatf("rx%0d_locked", port), 32'(rx_locked[port]), 4);
            judge("ddc_sda_oe", 32'(ddc_sda_oe), 1);
            judge("ctl_irq_n", 32'(ctl_irq_n), 1);
        end
    end

    initial begin
        repeat (SETTLE_HK) @(posedge clk_hk);
        checking = 1'b1;
        repeat (RESET_HK - SETTLE_HK) @(posedge clk_hk);
        #1;
        rst_core_n = 1'b1;
        rst_hk_n = 1'b1;
        repeat (RUN_HK) @(posedge clk_hk);
        checking = 1'b0;

        if (unknown.size() != 0)
            $error("XPROP FAIL: %0d control output bits unknown over %0d samples", unknown.size(), samples);
        else
            $display("XPROP PASS: 18 control output bits known over %0d samples", samples);
        $finish;
    end

endmodule
