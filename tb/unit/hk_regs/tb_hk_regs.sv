// ====================================================================
// tb_hk_regs.sv  configuration and status crossing bench
// ====================================================================

module tb_hk_regs;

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
    // Design
    // ================================================================
    logic [1:0]   strap_port         = 2'd3;
    logic         reg_write          = 1'b0;
    logic [7:0]   reg_addr           = 8'h00;
    logic [7:0]   reg_wdata          = 8'h00;
    logic [7:0]   reg_rdata;
    logic [119:0] scdc_values        = '0;
    logic [4:0]   scdc_update        = 5'h00;
    logic [15:0]  core_lock          = 16'h0000;
    logic [15:0]  core_block_fail    = 16'h0000;
    logic [3:0]   core_deskew_error  = 4'h0;
    logic [7:0]   core_elastic_fill  = 8'h00;
    logic         core_add           = 1'b0;
    logic         core_drop          = 1'b0;
    logic         core_elastic_error = 1'b0;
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
        .scdc_values         (scdc_values),
        .scdc_update         (scdc_update),
        .core_in_reset       (core_in_reset),
        .irq_n               (irq_n),
        .core_lock           (core_lock),
        .core_block_fail     (core_block_fail),
        .core_deskew_error   (core_deskew_error),
        .core_elastic_fill   (core_elastic_fill),
        .core_add            (core_add),
        .core_drop           (core_drop),
        .core_elastic_error  (core_elastic_error),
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
    // Held words
    // ----------------------------------------------------------------
    // A capture must see a word that has been still for at least one
    // period of the capturing clock, whatever reset came between.
    realtime status_changed = 0.0;
    realtime config_changed = 0.0;
    int      unstable       = 0;
    int      captures       = 0;

    always @(u_dut.status_held) status_changed = $realtime;
    always @(u_dut.config_held) config_changed = $realtime;

    always @(posedge clk_hk) begin
        if (rst_hk_n && u_dut.status_capture) begin
            captures++;
            if ($realtime - status_changed < 10.0) begin
                unstable++;
                $error("status word changed %0.2f ns before its capture", $realtime - status_changed);
            end
        end
    end

    always @(posedge clk_core) begin
        if (rst_core_n && u_dut.config_capture) begin
            captures++;
            if ($realtime - config_changed < 0.888) begin
                unstable++;
                $error("configuration word changed %0.2f ns before its capture", $realtime - config_changed);
            end
        end
    end

    // ================================================================
    // Register model
    // ================================================================
    logic [7:0] model [8'h02:8'h06];

    task automatic model_reset();
        model[8'h02] = {6'h00, strap_port};
        model[8'h03] = 8'h00;
        model[8'h04] = 8'h20;
        model[8'h05] = 8'h10;
        model[8'h06] = 8'h00;
    endtask

    function automatic logic [33:0] expected_word();
        logic [5:0]  start;
        logic [15:0] request;
        start   = (model[8'h04][5:0] == 6'd0) ? 6'd1 : model[8'h04][5:0];
        request = model[8'h06][0] ? {4{model[8'h06][7:4]}} : scdc_values[119:104];
        return {model[8'h02][1:0], model[8'h03][3:0], start, model[8'h05][5:0], request};
    endfunction

    function automatic logic [33:0] core_word();
        return {core_port_select, core_lane_mode, core_elastic_start, core_elastic_margin,
                core_ltp_request};
    endfunction

    // ================================================================
    // Register access
    // ================================================================
    task automatic write_register(input logic [7:0] address, input logic [7:0] data);
        @(negedge clk_hk);
        reg_write = 1'b1;
        reg_addr  = address;
        reg_wdata = data;
        case (address)
            8'h02:   model[address] = data & 8'h03;
            8'h03:   model[address] = data & 8'h0F;
            8'h04:   model[address] = data & 8'h3F;
            8'h05:   model[address] = data & 8'h3F;
            8'h06:   model[address] = data & 8'hF1;
            default: ;
        endcase
        @(negedge clk_hk);
        reg_write = 1'b0;
    endtask

    task automatic read_register(input logic [7:0] address, output logic [7:0] data);
        @(negedge clk_hk);
        reg_addr = address;
        #1;
        data = reg_rdata;
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [7:0] value, input string what);
        logic [7:0] data;
        read_register(address, data);
        check(data === value, $sformatf("%s: 0x%02h reads 0x%02h, expected 0x%02h",
                                        what, address, data, value));
    endtask

    // Core stimulus changes just after the clock edge, so the design
    // sees each value for whole cycles in any simulator.
    task automatic core_cycle();
        @(posedge clk_core);
        #0.05;
    endtask

    task automatic wait_ns(input int nanoseconds);
        #(nanoseconds * 1.0);
    endtask

    task automatic pulse_core_reset(input int cycles);
        core_cycle();
        rst_core_n = 1'b0;
        repeat (cycles) core_cycle();
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_hk_reset(input int cycles);
        @(negedge clk_hk);
        rst_hk_n = 1'b0;
        repeat (cycles) @(negedge clk_hk);
        rst_hk_n = 1'b1;
    endtask

    // ================================================================
    // Sequences
    // ================================================================
    task automatic run_reset_values();
        expect_register(8'h00, 8'h4D, "device id");
        expect_register(8'h01, 8'h01, "revision");
        for (int address = 2; address <= 6; address++) begin
            expect_register(8'(address), model[address], "reset value");
        end
        expect_register(8'h07, 8'h00, "irq mask reset");
        expect_register(8'h08, 8'h00, "irq status reset");
        for (int address = 8'h10; address <= 8'h1E; address++) begin
            expect_register(8'(address), 8'h00, "status reset");
        end
        check(core_word() == expected_word(), "core word after power-up");
        check(irq_n === 1'b1, "interrupt released after reset");
    endtask

    task automatic run_write_bursts();
        int mismatches = 0;

        // a second write while the first is in flight
        write_register(8'h03, 8'h03);
        write_register(8'h03, 8'h0A);
        wait_ns(300);
        check(core_lane_mode == 4'hA, "back-to-back writes, later value wins");

        // random writes with random spacing
        for (int burst = 0; burst < 40; burst++) begin
            int count;
            count = $urandom_range(1, 6);
            for (int index = 0; index < count; index++) begin
                write_register(8'($urandom_range(2, 6)), 8'($urandom));
                repeat ($urandom_range(0, 12)) @(negedge clk_hk);
            end
            wait_ns(300);
            if (core_word() != expected_word()) begin
                mismatches++;
            end
        end
        check(mismatches == 0, $sformatf("random bursts, %0d core words stale", mismatches));

        write_register(8'h04, 8'h00);
        wait_ns(300);
        check(core_elastic_start == 6'd1, "ELASTIC_START 0 sent as 1");
        write_register(8'h06, 8'h00);
    endtask

    task automatic run_core_resets();
        int mismatches = 0;
        int early      = 0;

        for (int trial = 0; trial < 24; trial++) begin
            write_register(8'h02, 8'($urandom_range(0, 3)));
            if (trial % 2 == 1) begin
                write_register(8'h03, 8'($urandom));
            end
            repeat ($urandom_range(0, 40)) @(posedge clk_core);
            core_cycle();
            rst_core_n = 1'b0;
            repeat (trial < 12 ? 1 + trial % 3 : $urandom_range(4, 200)) core_cycle();
            if (core_port_select != strap_port || core_lane_mode != 4'h0) begin
                early++;
            end
            rst_core_n = 1'b1;
            wait_ns(300);
            if (core_word() != expected_word()) begin
                mismatches++;
            end
        end
        check(early == 0, "core copy takes reset values during a core reset");
        check(mismatches == 0, $sformatf("core refresh after core reset, %0d stale", mismatches));

        // a write landing inside a long core reset is sent afterwards
        pulse_core_reset(1);
        core_cycle();
        rst_core_n = 1'b0;
        wait_ns(100);
        check(core_in_reset, "core reset state crosses to housekeeping");
        write_register(8'h05, 8'h2C);
        wait_ns(200);
        rst_core_n = 1'b1;
        wait_ns(300);
        check(!core_in_reset && core_elastic_margin == 6'h2C, "write during core reset delivered");
        for (int address = 2; address <= 6; address++) begin
            expect_register(8'(address), model[address], "registers survive core reset");
        end
    endtask

    task automatic run_hk_reset();
        logic [7:0] fill;

        write_register(8'h02, 8'h01);
        write_register(8'h05, 8'h3F);
        core_elastic_fill = 8'h77;
        wait_ns(300);
        check(core_port_select == 2'd1, "written value before housekeeping reset");
        strap_port = 2'd2;
        @(negedge clk_hk);
        rst_hk_n = 1'b0;
        repeat (3) @(negedge clk_hk);
        expect_register(8'h1C, 8'h00, "status cleared by housekeeping reset");
        check(irq_n === 1'b1 && core_port_select == 2'd1, "core keeps its word during housekeeping reset");
        @(negedge clk_hk);
        rst_hk_n = 1'b1;
        model_reset();
        wait_ns(400);
        check(core_word() == expected_word() && core_port_select == 2'd2,
              "reset word sent after housekeeping reset");
        check(core_lane_mode == 4'h0 && core_elastic_margin == 6'h10, "reset values in core");
        expect_register(8'h1C, 8'h77, "status refreshed after housekeeping reset");
        expect_register(8'h02, 8'h02, "strapped port select");
    endtask

    task automatic run_counters();
        int block_model  [4] = '{0, 0, 0, 0};
        int deskew_model [4] = '{0, 0, 0, 0};
        int adds  = 0;
        int drops = 0;

        pulse_core_reset(4);
        wait_ns(300);
        for (int cycle = 0; cycle < 2000; cycle++) begin
            core_cycle();
            core_block_fail   = 16'($urandom) & {(cycle % 50 == 0) ? 4'hF : 4'h0, 4'hF,
                                                  (cycle % 20 == 0) ? 4'h1 : 4'h0, 4'hF};
            core_deskew_error = (cycle % 5 == 0) ? 4'($urandom) & 4'b0111 : 4'h0;
            core_add          = (cycle % 3 == 0);
            core_drop         = (cycle % 7 == 0);
            core_elastic_fill = 8'(cycle);
            for (int port = 0; port < 4; port++) begin
                block_model[port]  += $countones(core_block_fail[4 * port +: 4]);
                deskew_model[port] += core_deskew_error[port];
            end
            adds  += core_add;
            drops += core_drop;
        end
        core_cycle();
        core_block_fail   = 16'h0000;
        core_deskew_error = 4'h0;
        core_add          = 1'b0;
        core_drop         = 1'b0;
        wait_ns(400);
        for (int port = 0; port < 4; port++) begin
            expect_register(8'h18 + 8'(port), 8'(block_model[port] > 255 ? 255 : block_model[port]),
                            $sformatf("block errors of port %0d (%0d)", port, block_model[port]));
            expect_register(8'h14 + 8'(port), 8'(deskew_model[port] > 255 ? 255 : deskew_model[port]),
                            $sformatf("deskew errors of port %0d (%0d)", port, deskew_model[port]));
        end
        expect_register(8'h1D, 8'(adds), $sformatf("add count modulo 256 (%0d)", adds));
        expect_register(8'h1E, 8'(drops), $sformatf("drop count modulo 256 (%0d)", drops));
        expect_register(8'h1C, 8'(1999), "elastic fill");

        // deskew saturation on port 3
        for (int cycle = 0; cycle < 300; cycle++) begin
            core_cycle();
            core_deskew_error = 4'h8;
        end
        core_cycle();
        core_deskew_error = 4'h0;
        wait_ns(400);
        expect_register(8'h17, 8'hFF, "deskew errors saturate");

        // a core reset clears counts, fill and registers keep
        core_elastic_fill = 8'h00;
        pulse_core_reset(2);
        wait_ns(400);
        for (int address = 8'h14; address <= 8'h1E; address++) begin
            expect_register(8'(address), 8'h00, "counts cleared by core reset");
        end
        expect_register(8'h02, model[8'h02], "register kept over core reset");
    endtask

    task automatic run_lock_events();
        int missed = 0;
        logic [7:0] data;

        write_register(8'h07, 8'h01);
        for (int trial = 0; trial < 40; trial++) begin
            int bit_index;
            int spacing;
            bit_index = $urandom_range(0, 15);
            spacing   = (trial % 4 == 0) ? 1 : 3;
            write_register(8'h08, 8'h0F);
            wait_ns(200);
            repeat ($urandom_range(0, 11)) core_cycle();
            core_lock[bit_index] = 1'b1;
            repeat (spacing) core_cycle();
            core_lock[bit_index] = 1'b0;
            wait_ns(400);
            read_register(8'h08, data);
            if (data[0] !== 1'b1 || irq_n !== 1'b0) begin
                missed++;
            end
        end
        check(missed == 0, $sformatf("two lock changes 1 or 3 core cycles apart, %0d missed", missed));

        // levels show the final state
        core_lock = 16'hA5C3;
        wait_ns(100);
        expect_register(8'h10, 8'h03, "LOCK_0");
        expect_register(8'h11, 8'h0C, "LOCK_1");
        expect_register(8'h12, 8'h05, "LOCK_2");
        expect_register(8'h13, 8'h0A, "LOCK_3");
        write_register(8'h08, 8'h01);
        wait_ns(50);
        check(irq_n === 1'b1, "lock interrupt cleared");
        core_lock = 16'h0000;
        wait_ns(400);
        write_register(8'h08, 8'h0F);
        write_register(8'h07, 8'h00);
    endtask

    task automatic run_other_events();
        logic [7:0] data;

        write_register(8'h07, 8'h06);
        core_cycle();
        core_deskew_error = 4'h2;
        core_cycle();
        core_deskew_error = 4'h0;
        wait_ns(400);
        expect_register(8'h08, 8'h02, "deskew error event");
        check(irq_n === 1'b0, "deskew error interrupt");
        core_cycle();
        core_elastic_error = 1'b1;
        core_cycle();
        core_elastic_error = 1'b0;
        wait_ns(400);
        expect_register(8'h08, 8'h06, "elastic error event");
        write_register(8'h08, 8'h02);
        expect_register(8'h08, 8'h04, "write one clears only its bit");
        write_register(8'h07, 8'h02);
        wait_ns(50);
        check(irq_n === 1'b1, "masked event leaves the interrupt released");
        write_register(8'h08, 8'h0F);
        write_register(8'h07, 8'h00);
    endtask

    task automatic run_clear_races();
        logic [7:0] data;
        int         cycles;

        // training request change against a clear of bit 3
        @(negedge clk_hk);
        scdc_values[119:104] = 16'h1234;
        scdc_update[4]       = 1'b1;
        reg_write            = 1'b1;
        reg_addr             = 8'h08;
        reg_wdata            = 8'h08;
        @(negedge clk_hk);
        scdc_update[4] = 1'b0;
        reg_write      = 1'b0;
        expect_register(8'h08, 8'h08, "event wins over clear, bit 3");
        write_register(8'h08, 8'h08);
        expect_register(8'h08, 8'h00, "clear of bit 3");

        // a frame-rate change alone is no training event
        @(negedge clk_hk);
        scdc_values[103:96] = 8'h55;
        scdc_update[4]      = 1'b1;
        @(negedge clk_hk);
        scdc_update[4] = 1'b0;
        expect_register(8'h08, 8'h00, "rate change raises nothing");
        wait_ns(300);
        check(core_ltp_request == 16'h1234, "core follows the snooped requests");

        // status event against a clear of bit 0, in the capture cycle
        core_cycle();
        core_lock[2] = 1'b1;
        core_cycle();
        core_lock[2] = 1'b0;
        cycles = 0;
        @(negedge clk_hk);
        while (!(u_dut.status_capture && u_dut.status_held.lock_change) && cycles < 100) begin
            @(negedge clk_hk);
            cycles++;
        end
        check(cycles < 100, "lock event reaches a status capture");
        reg_write = 1'b1;
        reg_addr  = 8'h08;
        reg_wdata = 8'h01;
        @(negedge clk_hk);
        reg_write = 1'b0;
        expect_register(8'h08, 8'h01, "event wins over clear, bit 0");
        write_register(8'h08, 8'h01);
        wait_ns(400);
        expect_register(8'h08, 8'h00, "lock event delivered once");
    endtask

    // ================================================================
    // Main
    // ================================================================
    initial begin
        model_reset();
        repeat (10) @(negedge clk_hk);
        rst_hk_n = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        wait_ns(300);

        run_reset_values();
        run_write_bursts();
        run_core_resets();
        run_hk_reset();
        run_counters();
        run_lock_events();
        run_other_events();
        run_clear_races();

        check(captures > 1000 && unstable == 0,
              $sformatf("%0d captures, %0d of a moving word", captures, unstable));
        $display("hk_regs: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "hk_regs failed");
        end
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "hk_regs timed out");
    end

endmodule
