// ====================================================================
// tb_hk_bus.sv  housekeeping DDC bench with an I2C master
// ====================================================================

module tb_hk_bus;

    // ================================================================
    // Clocks and resets
    // ================================================================
    logic clk_hk     = 1'b0;
    logic clk_core   = 1'b0;
    logic rst_hk_n   = 1'b0;
    logic rst_core_n = 1'b0;

    always #5.0    clk_hk   = ~clk_hk;
    always #0.4444 clk_core = ~clk_core;

    // ================================================================
    // DDC buses
    // ================================================================
    // Every line is open drain. The master also plays the SCDC sink
    // of the snooped channels, which looks the same on the wire.
    logic [4:0] master_scl = 5'h1F;
    logic [4:0] master_sda = 5'h1F;
    logic       sda_oe;
    logic [4:0] bus_scl;
    logic [4:0] bus_sda;

    assign bus_scl = master_scl;
    assign bus_sda = master_sda & {~sda_oe, 4'hF};

    // ================================================================
    // Design
    // ================================================================
    logic         strap_addr = 1'b0;
    logic [1:0]   strap_port = 2'd2;
    logic         core_in_reset;
    logic         irq_n;
    logic         reg_write;
    logic         reg_read;
    logic [7:0]   reg_addr;
    logic [7:0]   reg_wdata;
    logic [7:0]   reg_rdata;
    logic [119:0] scdc_values;
    logic [4:0]   scdc_update;
    logic [1:0]   core_port_select;
    logic [3:0]   core_lane_mode;
    logic [5:0]   core_elastic_start;
    logic [5:0]   core_elastic_margin;
    logic [15:0]  core_ltp_request;

    for (genvar channel = 0; channel < 5; channel++) begin : g_snoop
        scdc_snoop u_snoop (
            .clk_hk    (clk_hk),
            .rst_hk_n  (rst_hk_n),
            .scl       (bus_scl[channel]),
            .sda       (bus_sda[channel]),
            .frl_rate  (scdc_values[24 * channel +: 8]),
            .ltp_req01 (scdc_values[24 * channel + 8 +: 8]),
            .ltp_req23 (scdc_values[24 * channel + 16 +: 8]),
            .update    (scdc_update[channel])
        );
    end

    ddc_target u_target (
        .clk_hk        (clk_hk),
        .rst_hk_n      (rst_hk_n),
        .scl           (bus_scl[4]),
        .sda           (bus_sda[4]),
        .strap_addr    (strap_addr),
        .core_in_reset (core_in_reset),
        .reg_rdata     (reg_rdata),
        .sda_oe        (sda_oe),
        .reg_write     (reg_write),
        .reg_read      (reg_read),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata)
    );

    config_regs u_regs (
        .clk_hk              (clk_hk),
        .rst_hk_n            (rst_hk_n),
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .strap_port          (strap_port),
        .reg_write           (reg_write),
        .reg_read            (reg_read),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .scdc_values         (scdc_values),
        .scdc_update         (scdc_update),
        .core_in_reset       (core_in_reset),
        .irq_n               (irq_n),
        .core_lock           (16'h0000),
        .core_block_fail     (16'h0000),
        .core_deskew_error   (4'h0),
        .core_elastic_fill   (8'h00),
        .core_add            (1'b0),
        .core_drop           (1'b0),
        .core_elastic_error  (1'b0),
        .core_port_select    (core_port_select),
        .core_lane_mode      (core_lane_mode),
        .core_elastic_start  (core_elastic_start),
        .core_elastic_margin (core_elastic_margin),
        .core_ltp_request    (core_ltp_request)
    );

    // ================================================================
    // Checks
    // ================================================================
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("FAIL %s", what);
        end
    endtask

    // ----------------------------------------------------------------
    // SDA drive delay
    // ----------------------------------------------------------------
    // Every change of sda_oe must fall 300 to 310 ns after the last SCL
    // fall on the output channel.
    realtime last_scl_fall = 0.0;
    int      drive_changes = 0;
    int      drive_late    = 0;

    always @(negedge bus_scl[4]) begin
        last_scl_fall = $realtime;
    end

    always @(sda_oe) begin
        if (rst_hk_n) begin
            drive_changes++;
            if ($realtime - last_scl_fall < 300.0 || $realtime - last_scl_fall > 310.0) begin
                drive_late++;
                $error("sda_oe moved %0.1f ns after the SCL fall", $realtime - last_scl_fall);
            end
        end
    end

    int updates [5] = '{0, 0, 0, 0, 0};

    always @(posedge clk_hk) begin
        for (int channel = 0; channel < 5; channel++) begin
            if (scdc_update[channel]) begin
                updates[channel]++;
            end
        end
    end

    // ================================================================
    // I2C master
    // ================================================================
    realtime bit_time = 1000.0;

    // Data changes a few ns after SCL falls, near the zero hold time
    // that the bus allows, to stress the START and STOP decode.
    task automatic bus_bit(input int channel, input bit value, output bit sampled);
        realtime hold;
        hold = 2.0 + real'($urandom_range(0, 40));
        #(hold);
        master_sda[channel] = value;
        #(bit_time / 2.0 - hold);
        master_scl[channel] = 1'b1;
        #(bit_time / 4.0);
        sampled = bus_sda[channel];
        #(bit_time / 4.0);
        master_scl[channel] = 1'b0;
    endtask

    task automatic bus_start(input int channel);
        if (!master_scl[channel]) begin
            #(bit_time / 10.0);
            master_sda[channel] = 1'b1;
            #(bit_time / 2.0 - bit_time / 10.0);
            master_scl[channel] = 1'b1;
            #(bit_time / 2.0);
        end
        master_sda[channel] = 1'b0;
        #(bit_time / 2.0);
        master_scl[channel] = 1'b0;
    endtask

    task automatic bus_stop(input int channel);
        #(bit_time / 10.0);
        master_sda[channel] = 1'b0;
        #(bit_time / 2.0 - bit_time / 10.0);
        master_scl[channel] = 1'b1;
        #(bit_time / 2.0);
        master_sda[channel] = 1'b1;
        #(bit_time);
    endtask

    // Sends data MSB first and then the ninth bit as given; returns the
    // bus as sampled, so a released bit reads what the target drove.
    task automatic bus_byte(input int channel, input logic [7:0] data, input bit ninth,
                            output logic [7:0] seen, output bit ninth_seen);
        bit sampled;
        for (int index = 7; index >= 0; index--) begin
            bus_bit(channel, data[index], sampled);
            seen[index] = sampled;
        end
        bus_bit(channel, ninth, ninth_seen);
    endtask

    // ----------------------------------------------------------------
    // Vendor target transactions
    // ----------------------------------------------------------------
    logic [6:0] target_address = 7'h2A;

    task automatic target_write(input logic [7:0] offset, input logic [7:0] data [],
                                output bit address_ack);
        logic [7:0] seen;
        bit         ack;
        bus_start(4);
        bus_byte(4, {target_address, 1'b0}, 1'b1, seen, ack);
        address_ack = !ack;
        if (address_ack) begin
            bus_byte(4, offset, 1'b1, seen, ack);
            check(!ack, $sformatf("offset 0x%02h acknowledged", offset));
            foreach (data[index]) begin
                bus_byte(4, data[index], 1'b1, seen, ack);
                check(!ack, $sformatf("data byte %0d acknowledged", index));
            end
        end
        bus_stop(4);
    endtask

    task automatic target_read_current(input int count, output logic [7:0] data [],
                                       output bit address_ack);
        logic [7:0] seen;
        bit         ack;
        data = new[count];
        bus_start(4);
        bus_byte(4, {target_address, 1'b1}, 1'b1, seen, ack);
        address_ack = !ack;
        if (address_ack) begin
            for (int index = 0; index < count; index++) begin
                bus_byte(4, 8'hFF, (index == count - 1), data[index], ack);
            end
        end
        bus_stop(4);
    endtask

    task automatic target_read(input logic [7:0] offset, input int count, output logic [7:0] data []);
        logic [7:0] seen;
        bit         ack;
        data = new[count];
        bus_start(4);
        bus_byte(4, {target_address, 1'b0}, 1'b1, seen, ack);
        check(!ack, "read address (write phase) acknowledged");
        bus_byte(4, offset, 1'b1, seen, ack);
        bus_start(4);
        bus_byte(4, {target_address, 1'b1}, 1'b1, seen, ack);
        check(!ack, "read address acknowledged");
        for (int index = 0; index < count; index++) begin
            bus_byte(4, 8'hFF, (index == count - 1), data[index], ack);
        end
        bus_stop(4);
    endtask

    task automatic expect_register(input logic [7:0] offset, input logic [7:0] value);
        logic [7:0] data [];
        target_read(offset, 1, data);
        check(data[0] == value, $sformatf("register 0x%02h reads 0x%02h, expected 0x%02h",
                                          offset, data[0], value));
    endtask

    // ----------------------------------------------------------------
    // SCDC traffic
    // ----------------------------------------------------------------
    // The sink's acknowledges and read data are driven by the master.
    task automatic scdc_write(input int channel, input logic [7:0] offset, input logic [7:0] data []);
        logic [7:0] seen;
        bit         ack;
        bus_start(channel);
        bus_byte(channel, 8'hA8, 1'b0, seen, ack);
        bus_byte(channel, offset, 1'b0, seen, ack);
        foreach (data[index]) begin
            bus_byte(channel, data[index], 1'b0, seen, ack);
        end
        bus_stop(channel);
    endtask

    task automatic scdc_read(input int channel, input logic [7:0] offset, input logic [7:0] data []);
        logic [7:0] seen;
        bit         ack;
        bus_start(channel);
        bus_byte(channel, 8'hA8, 1'b0, seen, ack);
        bus_byte(channel, offset, 1'b0, seen, ack);
        bus_start(channel);
        bus_byte(channel, 8'hA9, 1'b0, seen, ack);
        foreach (data[index]) begin
            bus_byte(channel, data[index], (index == data.size() - 1), seen, ack);
        end
        bus_stop(channel);
    endtask

    // ================================================================
    // Helpers
    // ================================================================
    task automatic reset_hk(input int cycles);
        @(negedge clk_hk);
        rst_hk_n = 1'b0;
        repeat (cycles) @(negedge clk_hk);
        rst_hk_n = 1'b1;
    endtask

    task automatic wait_core(input int nanoseconds);
        #(nanoseconds * 1.0);
    endtask

    function automatic logic [7:0] snooped(input int channel, input int index);
        return scdc_values[24 * channel + 8 * index +: 8];
    endfunction

    // ================================================================
    // Sequences
    // ================================================================
    task automatic run_register_access(input string speed);
        logic [7:0] data [];
        bit         ack;

        // identity and reset values
        target_read(8'h00, 2, data);
        check(data[0] == 8'h4D && data[1] == 8'h01, {speed, " device id and revision"});
        target_read(8'h02, 5, data);
        check(data[0] == 8'h02 && data[1] == 8'h00 && data[2] == 8'h20 && data[3] == 8'h10
              && data[4] == 8'h00, {speed, " configuration reset values"});

        // burst write with auto-increment
        target_write(8'h02, '{8'h01, 8'h05, 8'h00, 8'h0A, 8'h51}, ack);
        check(ack, {speed, " burst write acknowledged"});
        target_read(8'h02, 5, data);
        check(data[0] == 8'h01 && data[1] == 8'h05 && data[2] == 8'h00 && data[3] == 8'h0A
              && data[4] == 8'h51, {speed, " burst read back"});
        wait_core(200);
        check(core_port_select == 2'd1 && core_lane_mode == 4'h5 && core_elastic_start == 6'd1
              && core_elastic_margin == 6'h0A && core_ltp_request == 16'h5555,
              {speed, " core word after burst write"});

        // read-only and unlisted offsets
        target_write(8'h00, '{8'hFF}, ack);
        check(ack, {speed, " write to DEVICE_ID acknowledged"});
        target_write(8'h40, '{8'hFF}, ack);
        check(ack, {speed, " write to unlisted offset acknowledged"});
        expect_register(8'h00, 8'h4D);
        expect_register(8'h40, 8'h00);

        // current-offset read continues after the last byte
        target_read(8'h03, 1, data);
        target_read_current(2, data, ack);
        check(ack && data[0] == 8'h00 && data[1] == 8'h0A, {speed, " current-offset read"});

        // restore reset values
        target_write(8'h02, '{8'h02, 8'h00, 8'h20, 8'h10, 8'h00}, ack);
    endtask

    task automatic run_snoops(input string speed, input logic [7:0] seed);
        logic [7:0] data [];
        int         baseline [5];

        for (int channel = 0; channel < 5; channel++) begin
            baseline[channel] = updates[channel];
        end

        // writes at 0x31, and 0x40 to 0x43 through auto-increment
        for (int channel = 0; channel < 5; channel++) begin
            scdc_write(channel, 8'h31, '{seed + 8'(channel)});
            scdc_write(channel, 8'h40, '{8'hEE, seed + 8'h10 + 8'(channel), seed + 8'h20 + 8'(channel), 8'hDD});
            check(snooped(channel, 0) == seed + 8'(channel)
                  && snooped(channel, 1) == seed + 8'h10 + 8'(channel)
                  && snooped(channel, 2) == seed + 8'h20 + 8'(channel),
                  $sformatf("%s snoop %0d captured writes", speed, channel));
            check(updates[channel] - baseline[channel] == 3,
                  $sformatf("%s snoop %0d update count %0d", speed, channel,
                            updates[channel] - baseline[channel]));
        end

        // unchanged values give no update
        scdc_write(1, 8'h31, '{seed + 8'd1});
        check(updates[1] - baseline[1] == 3, {speed, " no update for an unchanged value"});

        // a read is captured, its last byte without an acknowledge
        scdc_read(2, 8'h41, '{8'h93, 8'h27});
        check(snooped(2, 1) == 8'h93 && snooped(2, 2) == 8'h27, {speed, " snoop captured read bytes"});

        // another address is ignored
        bus_start(3);
        begin
            logic [7:0] seen;
            bit         ack;
            bus_byte(3, 8'hA0, 1'b0, seen, ack);
            bus_byte(3, 8'h41, 1'b0, seen, ack);
            bus_byte(3, 8'h77, 1'b0, seen, ack);
        end
        bus_stop(3);
        check(snooped(3, 1) == seed + 8'h13, {speed, " other address ignored"});

        // the registers show every channel
        target_read(8'h20, 15, data);
        for (int channel = 0; channel < 5; channel++) begin
            for (int index = 0; index < 3; index++) begin
                check(data[3 * channel + index] == snooped(channel, index),
                      $sformatf("%s register 0x%02h", speed, 8'h20 + 3 * channel + index));
            end
        end
    endtask

    // ================================================================
    // Main
    // ================================================================
    initial begin
        logic [7:0] data [];
        bit         ack;

        repeat (10) @(negedge clk_hk);
        rst_hk_n = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        wait_core(300);

        check(core_port_select == 2'd2 && core_elastic_start == 6'h20 && core_elastic_margin == 6'h10,
              "core word after power-up");

        // ------------------------------------------------------------
        // Register access and snoops at both speeds
        // ------------------------------------------------------------
        bit_time = 1000.0;
        run_register_access("1 MHz");
        run_snoops("1 MHz", 8'h40);

        bit_time = 10000.0;
        run_register_access("100 kHz");
        run_snoops("100 kHz", 8'h80);
        bit_time = 1000.0;

        // ------------------------------------------------------------
        // Training request change on the output channel
        // ------------------------------------------------------------
        target_write(8'h07, '{8'h08}, ack);
        target_write(8'h08, '{8'h0F}, ack);
        wait_core(100);
        check(irq_n, "interrupt released after clear");
        scdc_write(4, 8'h41, '{8'h21, 8'h43});
        check(!irq_n, "training request change raises the interrupt");
        wait_core(200);
        check(core_ltp_request == 16'h4321, "core takes the snooped requests");
        expect_register(8'h08, 8'h08);
        target_write(8'h08, '{8'h08}, ack);
        wait_core(100);
        check(irq_n, "training interrupt cleared");
        scdc_write(4, 8'h31, '{8'h99});
        expect_register(8'h08, 8'h00);
        target_write(8'h06, '{8'h71}, ack);
        wait_core(200);
        check(core_ltp_request == 16'h7777, "override pattern on all lanes");
        scdc_write(4, 8'h41, '{8'h65});
        wait_core(200);
        check(core_ltp_request == 16'h7777, "override holds over snooped change");
        target_write(8'h06, '{8'h00}, ack);
        wait_core(200);
        check(core_ltp_request == 16'h4365, "snooped requests after override off");
        target_write(8'h07, '{8'h00, 8'h0F}, ack);

        // ------------------------------------------------------------
        // Write during core reset
        // ------------------------------------------------------------
        // The offset is set beforehand, because a read during the reset
        // can only start from the current offset.
        data = new[0];
        target_write(8'h02, data, ack);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        wait_core(100);
        check(core_in_reset, "core reset seen by the target side");
        target_write(8'h02, '{8'h03}, ack);
        check(!ack, "write address refused during core reset");
        target_read_current(1, data, ack);
        check(ack && data[0] == 8'h02, "read acknowledged, refused write stored nothing");
        check(core_port_select == 2'd2, "core copy at reset value");
        @(negedge clk_core);
        rst_core_n = 1'b1;
        @(negedge core_in_reset);
        target_write(8'h02, '{8'h03}, ack);
        check(ack, "retry acknowledged right after core reset");
        wait_core(200);
        check(core_port_select == 2'd3, "retried write reaches the core");

        // ------------------------------------------------------------
        // Core reset alone after one and after two writes
        // ------------------------------------------------------------
        for (int writes = 1; writes <= 2; writes++) begin
            target_write(8'h03, '{8'h01}, ack);
            if (writes == 2) begin
                target_write(8'h03, '{8'h0C}, ack);
            end
            wait_core(200);
            @(negedge clk_core);
            rst_core_n = 1'b0;
            repeat (3) @(negedge clk_core);
            rst_core_n = 1'b1;
            @(negedge clk_core);
            check(core_lane_mode == 4'h0, $sformatf("core copy reset after %0d writes", writes));
            wait_core(300);
            check(core_lane_mode == (writes == 1 ? 4'h1 : 4'hC) && core_port_select == 2'd3,
                  $sformatf("core refreshed after reset following %0d writes", writes));
            expect_register(8'h03, writes == 1 ? 8'h01 : 8'h0C);
        end

        // ------------------------------------------------------------
        // Housekeeping reset alone
        // ------------------------------------------------------------
        strap_port = 2'd1;
        strap_addr = 1'b1;
        reset_hk(4);
        wait_core(300);
        check(core_port_select == 2'd1 && core_lane_mode == 4'h0 && core_elastic_start == 6'h20
              && core_ltp_request == 16'h0000, "reset word sent after housekeeping reset");
        check(scdc_values == '0 && irq_n, "snoops and interrupt cleared");
        target_write(8'h02, '{8'h00}, ack);
        check(!ack, "old address not answered after strap change");
        target_address = 7'h2B;
        target_read(8'h02, 1, data);
        check(data[0] == 8'h01, "strapped port select after housekeeping reset");

        // access starting in the first cycle after each reset
        reset_hk(2);
        target_write(8'h05, '{8'h22}, ack);
        check(ack, "write right after housekeeping reset");
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (20) @(negedge clk_core);
        rst_core_n = 1'b1;
        target_write(8'h05, '{8'h23}, ack);
        wait_core(300);
        check(ack && core_elastic_margin == 6'h23, "write right after core reset");

        // ------------------------------------------------------------
        // Summary
        // ------------------------------------------------------------
        check(drive_changes > 100 && drive_late == 0,
              $sformatf("%0d SDA drive changes, %0d outside 300 to 310 ns", drive_changes, drive_late));
        $display("hk_bus: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "hk_bus failed");
        end
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "hk_bus timed out");
    end

endmodule
