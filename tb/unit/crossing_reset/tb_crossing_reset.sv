// ====================================================================
// tb_crossing_reset.sv  resets of one domain against crossing captures
// ====================================================================

`timescale 1ns / 1fs

// ====================================================================
// Held word check
// ====================================================================
module crossing_hold_check #(
    parameter int    WIDTH = 8,
    parameter string NAME  = "crossing"
) (
    input logic             dst_clk,
    input logic             dst_rst_n,
    input logic             dst_capture,
    input logic [WIDTH-1:0] held_word
);

    int captures   = 0;
    int violations = 0;

    always @(posedge dst_clk) begin
        if (dst_rst_n && dst_capture) begin
            captures++;
        end
    end

    // Simulation never goes metastable and always captures some whole
    // value, so a mixed word can only be shown by its timing. Every capture
    // must see a word that has not moved for two receiving cycles.
    assert property (@(posedge dst_clk)
                     dst_rst_n && dst_capture |-> $stable(held_word) && $past($stable(held_word)))
    else begin
        violations++;
        $error("%s word changed within two receiving cycles of its capture at %0.3f ns",
               NAME, $realtime);
    end

endmodule

module tb_crossing_reset;

    localparam int      CONFIG_BITS   = 34;
    localparam int      STATUS_BITS   = 91;
    localparam realtime NEAR_WINDOW   = 20.0;
    localparam int      HK_TRIALS     = 750;
    localparam int      NEAR_REQUIRED = 100;
    localparam int      PHASE_BINS    = 16;

    // ================================================================
    // Clocks and resets
    // ================================================================
    logic clk_hk     = 1'b0;
    logic clk_core   = 1'b0;
    logic rst_hk_n   = 1'b0;
    logic rst_core_n = 1'b0;

    function automatic real period_ps(input string name, input real default_ps);
        real value;
        if (!$value$plusargs({name, "=%f"}, value)) begin
            value = default_ps;
        end
        return value;
    endfunction

    // Periods in ps, 888.8 and 10,000 unless +core_period_ps and
    // +hk_period_ps give others
    real core_period_ps = period_ps("core_period_ps", 888.8);
    real hk_period_ps   = period_ps("hk_period_ps", 10000.0);
    realtime core_start = 0.123457;

    // The core clock starts 123.457 ps late, which is no multiple of the
    // step by which the two clocks slide (0.8 ps at 888.8 and 10,000 ps).
    // The edges then never coincide and every relative phase comes round,
    // each 11.11 us at those periods.
    initial begin
        forever #(hk_period_ps / 2000.0) clk_hk = ~clk_hk;
    end

    initial begin
        #(core_start);
        forever #(core_period_ps / 2000.0) clk_core = ~clk_core;
    end

    // Where a few cycles of one clock span a whole number of the other's,
    // the edges keep to a few relative phases and the trials never see
    // the rest. Every housekeeping edge after the first reset release is
    // binned by the phase of the core clock, and each bin must be seen.
    bit phase_seen [PHASE_BINS];
    bit phase_running = 1'b0;

    always @(posedge clk_hk) begin
        realtime since;
        real     phase;
        if (phase_running) begin
            since = $realtime - core_start - core_period_ps / 2000.0;
            phase = since - (core_period_ps / 1000.0) * $floor(since / (core_period_ps / 1000.0));
            phase_seen[int'($floor(phase * PHASE_BINS / (core_period_ps / 1000.0))) % PHASE_BINS] = 1'b1;
        end
    end

    // ================================================================
    // Design
    // ================================================================
    logic [1:0]   strap_port         = 2'd0;
    logic         reg_write          = 1'b0;
    logic [7:0]   reg_addr           = 8'h00;
    logic [7:0]   reg_wdata          = 8'h00;
    logic [7:0]   reg_rdata;
    logic [15:0]  core_block_fail    = 16'h0000;
    logic [3:0]   core_deskew_error  = 4'h0;
    logic [7:0]   core_elastic_fill  = 8'h00;
    logic         core_add           = 1'b0;
    logic         core_drop          = 1'b0;
    logic         core_in_reset;
    logic         irq_n;
    logic [1:0]   core_port_select;
    logic [3:0]   core_lane_mode;
    logic [5:0]   core_elastic_start;
    logic [5:0]   core_elastic_margin;
    logic [15:0]  core_ltp_request;

    config_regs u_dut (
        .clk_hk              (clk_hk),
        .rst_hk_n            (rst_hk_n),
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .strap_port          (strap_port),
        .reg_write           (reg_write),
        .reg_read            (1'b0),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .scdc_values         (120'd0),
        .scdc_update         (5'h00),
        .core_in_reset       (core_in_reset),
        .irq_n               (irq_n),
        .core_lock           (16'h0000),
        .core_block_fail     (core_block_fail),
        .core_deskew_error   (core_deskew_error),
        .core_elastic_fill   (core_elastic_fill),
        .core_add            (core_add),
        .core_drop           (core_drop),
        .core_elastic_error  (1'b0),
        .core_port_select    (core_port_select),
        .core_lane_mode      (core_lane_mode),
        .core_elastic_start  (core_elastic_start),
        .core_elastic_margin (core_elastic_margin),
        .core_ltp_request    (core_ltp_request)
    );

    // ================================================================
    // Crossing monitors
    // ================================================================
    crossing_hold_check #(
        .WIDTH (CONFIG_BITS),
        .NAME  ("configuration")
    ) u_config_hold (
        .dst_clk     (clk_core),
        .dst_rst_n   (rst_core_n),
        .dst_capture (u_dut.u_config_crossing.dst_capture),
        .held_word   (u_dut.u_config_crossing.held_word)
    );

    crossing_hold_check #(
        .WIDTH (STATUS_BITS),
        .NAME  ("status")
    ) u_status_hold (
        .dst_clk     (clk_hk),
        .dst_rst_n   (rst_hk_n),
        .dst_capture (u_dut.u_status_crossing.dst_capture),
        .held_word   (u_dut.u_status_crossing.held_word)
    );

    // ================================================================
    // Words sent whole
    // ================================================================
    bit      config_sent [bit [CONFIG_BITS-1:0]];
    bit      status_sent [bit [STATUS_BITS-1:0]];
    realtime config_captures [$];
    realtime status_captures [$];
    realtime config_cancels  [$];
    int      errors = 0;

    task automatic fail(input string what);
        errors++;
        $error("%s", what);
    endtask

    // Only the words of the current trial count, so that a stale word
    // cannot pass as sent.
    task automatic forget_sent();
        config_sent.delete();
        status_sent.delete();
        config_sent[u_dut.u_config_crossing.held_word] = 1'b1;
        status_sent[u_dut.u_status_crossing.held_word] = 1'b1;
    endtask

    always @(posedge clk_hk) begin
        if (u_dut.u_config_crossing.src_load && u_dut.u_config_crossing.src_ready) begin
            config_sent[u_dut.u_config_crossing.src_data] = 1'b1;
            if (!rst_hk_n) begin
                config_cancels.push_back($realtime);
            end
        end
    end

    always @(posedge clk_core) begin
        if (u_dut.u_status_crossing.src_load && u_dut.u_status_crossing.src_ready) begin
            status_sent[u_dut.u_status_crossing.src_data] = 1'b1;
        end
    end

    // ----------------------------------------------------------------
    // Core copy of the configuration
    // ----------------------------------------------------------------
    always @(posedge clk_core) begin
        if (rst_core_n && u_dut.config_capture) begin
            config_captures.push_back($realtime);
            if (!config_sent.exists(u_dut.config_held)) begin
                fail($sformatf("core captured configuration %h, never sent", u_dut.config_held));
            end
        end
    end

    always @(core_port_select) begin
        if (core_port_select inside {2'd1, 2'd2}) begin
            fail($sformatf("core port select %0d, selected by nobody", core_port_select));
        end
    end

    // ----------------------------------------------------------------
    // Housekeeping copy of the status
    // ----------------------------------------------------------------
    always @(posedge clk_hk) begin
        if (rst_hk_n && u_dut.status_capture) begin
            status_captures.push_back($realtime);
            if (!status_sent.exists(u_dut.status_held)) begin
                fail($sformatf("housekeeping captured status %h, never sent", u_dut.status_held));
            end
        end
    end

    // ================================================================
    // Reset placement
    // ================================================================
    int hk_resets          = 0;
    int core_resets        = 0;
    int config_on_load     = 0;
    int config_near_after  = 0;
    int status_near        = 0;
    int status_near_before = 0;
    int status_near_after  = 0;

    function automatic bit capture_within(ref realtime captures [$], input realtime from_time,
                                          input realtime to_time);
        foreach (captures[index]) begin
            if (captures[index] >= from_time && captures[index] <= to_time) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // A configuration capture always falls two or three core cycles
    // after the housekeeping edge that raised its request, well inside
    // that housekeeping cycle. A housekeeping reset edge can therefore
    // never come within two core cycles of one, and the nearest it gets
    // is the loading edge itself or the edge after the capture. Both
    // crossings are judged on a window of two housekeeping cycles.
    task automatic place_hk_reset(input realtime reset_edge);
        hk_resets++;
        if (capture_within(config_cancels, reset_edge, reset_edge)) begin
            config_on_load++;
        end else if (capture_within(config_captures, reset_edge - NEAR_WINDOW, reset_edge)) begin
            config_near_after++;
        end
    endtask

    task automatic place_core_reset(input realtime reset_edge);
        bit followed;
        bit preceded;

        core_resets++;
        followed = capture_within(status_captures, reset_edge, reset_edge + NEAR_WINDOW);
        preceded = capture_within(status_captures, reset_edge - NEAR_WINDOW, reset_edge);
        status_near        += followed || preceded;
        status_near_before += followed;
        status_near_after  += preceded;
    endtask

    // ================================================================
    // Stimulus
    // ================================================================
    task automatic hk_cycles(input int count);
        repeat (count) @(posedge clk_hk);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [7:0] data);
        @(posedge clk_hk);
        reg_write <= 1'b1;
        reg_addr  <= address;
        reg_wdata <= data;
        @(posedge clk_hk);
        reg_write <= 1'b0;
    endtask

    task automatic read_register(input logic [7:0] address, output logic [7:0] data);
        @(posedge clk_hk);
        reg_addr <= address;
        @(negedge clk_hk);
        data = reg_rdata;
    endtask

    // Status inputs
    bit status_running = 1'b0;

    always @(posedge clk_core) begin
        if (status_running) begin
            core_elastic_fill <= core_elastic_fill + 8'd37;
            core_add          <= ($urandom_range(0, 2) == 0);
            core_drop         <= ($urandom_range(0, 4) == 0);
            core_block_fail   <= ($urandom_range(0, 7) == 0) ? 16'($urandom) : 16'h0000;
            core_deskew_error <= ($urandom_range(0, 15) == 0) ? 4'($urandom) : 4'h0;
        end else begin
            core_add          <= 1'b0;
            core_drop         <= 1'b0;
            core_block_fail   <= 16'h0000;
            core_deskew_error <= 4'h0;
        end
    end

    // ----------------------------------------------------------------
    // Housekeeping reset alone
    // ----------------------------------------------------------------
    // The write is sampled one edge after it is driven and the word is
    // loaded on the next, so offset 1 puts the first reset edge on the
    // loading edge and offset 0 on the write itself.
    task automatic hk_reset_trial(input int offset, input int length);
        realtime reset_edge;

        forget_sent();
        fork
            write_register(8'h02, 8'h03);
            begin
                hk_cycles(offset + 1);
                rst_hk_n <= 1'b0;
                @(posedge clk_hk);
                reset_edge = $realtime;
                hk_cycles(length - 1);
                rst_hk_n <= 1'b1;
            end
        join

        hk_cycles(20);
        place_hk_reset(reset_edge);
        if (core_port_select !== strap_port || core_lane_mode !== 4'h0
            || core_elastic_start !== 6'h20 || core_elastic_margin !== 6'h10) begin
            fail($sformatf("core did not end on the reset word: port %0d, offset %0d, length %0d",
                           core_port_select, offset, length));
        end
        hk_cycles($urandom_range(0, 7));
    endtask

    // ----------------------------------------------------------------
    // Core reset alone
    // ----------------------------------------------------------------
    // A status transfer takes six housekeeping cycles, 68 core cycles at
    // 888.8 ps when rounded up, so delays of up to one cycle fewer after a
    // capture put the reset edge at every point of the next transfer.
    task automatic core_reset_trial(input int delay, input int length);
        realtime reset_edge;

        forget_sent();
        @(posedge clk_hk iff (rst_hk_n && u_dut.status_capture));
        repeat (delay) @(posedge clk_core);

        rst_core_n <= 1'b0;
        @(posedge clk_core);
        reset_edge = $realtime;
        repeat (length - 1) @(posedge clk_core);
        rst_core_n <= 1'b1;

        hk_cycles(12);
        place_core_reset(reset_edge);
        hk_cycles($urandom_range(0, 3));
    endtask

    task automatic check_status_registers();
        logic [7:0] fill;
        logic [7:0] adds;
        logic [7:0] drops;

        status_running = 1'b0;
        hk_cycles(30);
        read_register(8'h1C, fill);
        read_register(8'h1D, adds);
        read_register(8'h1E, drops);
        if (fill !== u_dut.counts_core.fill || adds !== u_dut.counts_core.add_count
            || drops !== u_dut.counts_core.drop_count) begin
            fail($sformatf("status registers read %h %h %h, core holds %h %h %h",
                           fill, adds, drops, u_dut.counts_core.fill,
                           u_dut.counts_core.add_count, u_dut.counts_core.drop_count));
        end
        status_running = 1'b1;
    endtask

    // ================================================================
    // Main
    // ================================================================
    initial begin
        int hk_reset_min;
        int transfer_cycles;
        int phases;
        int hk_violations;
        int core_violations;
        int near;
        int captures;
        int violations;

        if ($bits(u_dut.config_held) != CONFIG_BITS || $bits(u_dut.status_held) != STATUS_BITS) begin
            $fatal(1, "held word widths differ from the bench");
        end
        // A housekeeping reset of one cycle reaches config_regs only from
        // a short pin pulse that lands at a clock edge. It is swept unless
        // +hk_reset_min=2 is given.
        if (!$value$plusargs("hk_reset_min=%d", hk_reset_min)) begin
            hk_reset_min = 1;
        end

        transfer_cycles = int'($ceil(6.0 * hk_period_ps / core_period_ps));

        hk_cycles(4);
        rst_hk_n <= 1'b1;
        @(posedge clk_core);
        rst_core_n <= 1'b1;
        status_running = 1'b1;
        phase_running  = 1'b1;
        hk_cycles(30);

        // ------------------------------------------------------------
        // Housekeeping resets
        // ------------------------------------------------------------
        for (int trial = 0; trial < HK_TRIALS; trial++) begin
            hk_reset_trial(trial % 5, hk_reset_min + (trial / 5) % 3);
        end
        check_status_registers();
        hk_violations = u_config_hold.violations + u_status_hold.violations + errors;

        // ------------------------------------------------------------
        // Core resets
        // ------------------------------------------------------------
        for (int trial = 0; trial < 10 * transfer_cycles; trial++) begin
            core_reset_trial(trial % transfer_cycles, 1 + (trial / transfer_cycles) % 4);
            if (trial % transfer_cycles == transfer_cycles - 1) begin
                check_status_registers();
            end
        end
        violations      = u_config_hold.violations + u_status_hold.violations + errors;
        core_violations = violations - hk_violations;

        // ------------------------------------------------------------
        // Summary
        // ------------------------------------------------------------
        near     = config_on_load + config_near_after + status_near;
        captures = u_config_hold.captures + u_status_hold.captures;

        $display("crossing: %0d hk resets of %0d to %0d cycles, near a configuration capture %0d (on the loading edge %0d, after %0d), violations %0d",
                 hk_resets, hk_reset_min, hk_reset_min + 2, config_on_load + config_near_after,
                 config_on_load, config_near_after, hk_violations);
        $display("crossing: %0d core resets of 1 to 4 cycles, near a status capture %0d (before %0d, after %0d), violations %0d",
                 core_resets, status_near, status_near_before,
                 status_near_after, core_violations);
        $display("crossing: resets near a capture %0d, captures checked %0d (configuration %0d, status %0d), violations %0d",
                 near, captures, u_config_hold.captures, u_status_hold.captures, violations);

        phases = 0;
        foreach (phase_seen[bin]) begin
            phases += phase_seen[bin];
        end
        $display("crossing: core clock %0.2f ps, housekeeping clock %0.2f ps, %0d core cycles a status transfer, %0d of %0d relative phases seen",
                 core_period_ps, hk_period_ps, transfer_cycles, phases, PHASE_BINS);

        if (violations != 0) begin
            $display("CROSSING FAIL %0d violations", violations);
            $fatal(1, "crossing reset check failed");
        end
        if (config_on_load < NEAR_REQUIRED || config_near_after < NEAR_REQUIRED
            || status_near_before < NEAR_REQUIRED || status_near_after < NEAR_REQUIRED) begin
            $display("CROSSING FAIL fewer than %0d resets in a placement class", NEAR_REQUIRED);
            $fatal(1, "crossing reset check failed");
        end
        if (phases != PHASE_BINS) begin
            $display("CROSSING FAIL the clocks took %0d of %0d relative phases", phases, PHASE_BINS);
            $fatal(1, "crossing reset check failed");
        end
        $display("CROSSING PASS %0d resets near a capture, %0d captures", near, captures);
        $finish;
    end

    initial begin
        #2ms;
        $display("CROSSING FAIL timed out");
        $fatal(1, "crossing reset check timed out");
    end

endmodule
