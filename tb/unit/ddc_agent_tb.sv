// ====================================================================
// ddc_agent_tb.sv  unit bench of the DDC agent
// ====================================================================

// --------------------------------------------------------------------
// Behavioural vendor target
// --------------------------------------------------------------------

// Samples the bus on a 100 MHz clock through two flops and moves SDA
// response_cycles after it sees SCL fall. Writes at offsets 0xF0 and up
// are refused with a NACK. fault_mode 1 pulls SDA low in the fourth bit
// of every offset byte, and fault_mode 2 holds SDA low all the time.
module ddc_agent_tb_target (
    input  logic       clk,
    input  logic       scl,
    input  logic       sda,
    input  logic [6:0] address,
    input  logic       refuse_writes,
    input  int         response_cycles,
    input  int         fault_mode,
    output logic       sda_oe
);

    timeunit 1ns;
    timeprecision 1ps;

    typedef enum logic [2:0] {
        TARGET_IDLE,
        TARGET_ADDRESS,
        TARGET_OFFSET,
        TARGET_WRITE,
        TARGET_READ
    } target_state_e;

    logic [7:0]    registers [256];
    logic [1:0]    scl_sync;
    logic [1:0]    sda_sync;
    logic          scl_previous;
    logic          sda_previous;
    target_state_e state;
    logic [3:0]    bit_count;
    logic [7:0]    shift;
    logic [7:0]    offset;
    logic [7:0]    read_byte;
    logic          master_acked;
    logic          drive_low;
    int            countdown;
    int            address_matches;

    initial begin
        foreach (registers[index]) begin
            registers[index] = 8'(index ^ 8'h5A);
        end
        scl_sync        = '1;
        sda_sync        = '1;
        scl_previous    = 1'b1;
        sda_previous    = 1'b1;
        state           = TARGET_IDLE;
        bit_count       = '0;
        shift           = '0;
        offset          = '0;
        read_byte       = '1;
        master_acked    = 1'b0;
        drive_low       = 1'b0;
        countdown       = 0;
        address_matches = 0;
    end

    assign sda_oe = drive_low || fault_mode == 2;

    always @(posedge clk) begin
        scl_sync     <= {scl_sync[0], scl};
        sda_sync     <= {sda_sync[0], sda};
        scl_previous <= scl_sync[1];
        sda_previous <= sda_sync[1];

        // START and STOP
        if (scl_previous && scl_sync[1] && sda_previous && !sda_sync[1]) begin
            state     <= TARGET_ADDRESS;
            bit_count <= '0;
            drive_low <= 1'b0;
            countdown <= 0;
        end
        else if (scl_previous && scl_sync[1] && !sda_previous && sda_sync[1]) begin
            state     <= TARGET_IDLE;
            drive_low <= 1'b0;
            countdown <= 0;
        end

        // Rising SCL
        else if (!scl_previous && scl_sync[1] && state != TARGET_IDLE) begin
            if (bit_count < 4'd8) begin
                shift <= {shift[6:0], sda_sync[1]};
            end
            else begin
                master_acked <= !sda_sync[1];
            end
            bit_count <= bit_count + 4'd1;
        end

        // Falling SCL
        else if (scl_previous && !scl_sync[1] && state != TARGET_IDLE) begin
            countdown <= response_cycles;
        end

        // Response
        else if (countdown == 1) begin
            countdown <= 0;
            drive_low <= 1'b0;

            if (bit_count == 4'd8) begin
                case (state)
                    TARGET_ADDRESS: begin
                        if (shift[7:1] != address) begin
                            state <= TARGET_IDLE;
                        end
                        else if (shift[0]) begin
                            drive_low       <= 1'b1;
                            state           <= TARGET_READ;
                            address_matches <= address_matches + 1;
                        end
                        else if (!refuse_writes) begin
                            drive_low       <= 1'b1;
                            state           <= TARGET_OFFSET;
                            address_matches <= address_matches + 1;
                        end
                        else begin
                            state <= TARGET_IDLE;
                        end
                    end
                    TARGET_OFFSET: begin
                        drive_low <= 1'b1;
                        offset    <= shift;
                        state     <= TARGET_WRITE;
                    end
                    TARGET_WRITE: begin
                        if (offset < 8'hF0) begin
                            drive_low         <= 1'b1;
                            registers[offset] <= shift;
                            offset            <= offset + 8'd1;
                        end
                    end
                    default: begin
                    end
                endcase
            end

            else if (bit_count == 4'd9) begin
                bit_count <= '0;
                if (state == TARGET_READ) begin
                    if (master_acked) begin
                        read_byte <= registers[offset];
                        offset    <= offset + 8'd1;
                        drive_low <= !registers[offset][7];
                    end
                    else begin
                        state <= TARGET_IDLE;
                    end
                end
            end

            else if (state == TARGET_READ) begin
                read_byte <= {read_byte[6:0], 1'b1};
                drive_low <= !read_byte[6];
            end

            else if (state == TARGET_OFFSET && bit_count == 4'd3 && fault_mode == 1) begin
                drive_low <= 1'b1;
            end
        end

        else if (countdown > 1) begin
            countdown <= countdown - 1;
        end
    end

endmodule

// --------------------------------------------------------------------
// Bench
// --------------------------------------------------------------------

module ddc_agent_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int START = -1;
    localparam int STOP  = -2;
    localparam int NACK  = 'h100;

    // SCL period and target response; 42 cycles leaves 50 ns of set-up
    localparam real SETTINGS [3][2] = '{'{1000.0, 30.0}, '{1000.0, 42.0}, '{10000.0, 30.0}};

    localparam int ORDERS [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2},
                                     '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

    logic [4:0] ddc_scl;
    logic [4:0] ddc_sda;
    logic       ddc_sda_oe;
    logic       clk_hk;
    logic [6:0] target_address;
    logic       refuse_writes;
    int         response_cycles;
    int         fault_mode;
    real        period_ns;
    int         failures;

    int bus_log [5][$];

    ddc_agent u_ddc (
        .ddc_scl    (ddc_scl),
        .ddc_sda    (ddc_sda),
        .ddc_sda_oe (ddc_sda_oe)
    );

    ddc_agent_tb_target u_target (
        .clk             (clk_hk),
        .scl             (ddc_scl[4]),
        .sda             (ddc_sda[4]),
        .address         (target_address),
        .refuse_writes   (refuse_writes),
        .response_cycles (response_cycles),
        .fault_mode      (fault_mode),
        .sda_oe          (ddc_sda_oe)
    );

    initial begin
        clk_hk = 1'b0;
        forever #5 clk_hk = ~clk_hk;
    end

    initial begin
        #50ms;
        $fatal(1, "watchdog expired");
    end

    // ----------------------------------------------------------------
    // Independent bus monitor
    // ----------------------------------------------------------------

    // Logs every START, STOP and byte (with NACK in bit 8) per channel and
    // checks the SCL phases, the START and STOP set-up and hold times and, where
    // only the agent drives, that SDA moves a quarter period after SCL falls.
    for (genvar channel = 0; channel < 5; channel++) begin : g_monitor

        logic       active;
        logic [3:0] bit_count;
        logic [7:0] shift;
        logic       previous_scl;
        logic       previous_sda;
        realtime    scl_fall_time;
        realtime    scl_rise_time;
        realtime    start_time;
        realtime    slack;

        initial begin
            active        = 1'b0;
            bit_count     = '0;
            shift         = '0;
            previous_scl  = 1'b1;
            previous_sda  = 1'b1;
            scl_fall_time = 0.0;
            scl_rise_time = 0.0;
            start_time    = 0.0;
            slack         = 0.001;
        end

        always @(ddc_scl[channel] or ddc_sda[channel]) begin
            if (previous_scl === 1'b1 && ddc_scl[channel] === 1'b1 && previous_sda !== ddc_sda[channel]) begin
                if ($realtime - scl_rise_time < period_ns / 2.0 - slack) begin
                    $error("monitor: channel %0d START or STOP %0.1f ns after SCL rise",
                           channel, $realtime - scl_rise_time);
                    failures++;
                end
                if (ddc_sda[channel] === 1'b0) begin
                    start_time = $realtime;
                    bus_log[channel].push_back(START);
                    active    = 1'b1;
                    bit_count = '0;
                end
                else begin
                    bus_log[channel].push_back(STOP);
                    active = 1'b0;
                end
            end

            else if (previous_scl === 1'b0 && ddc_scl[channel] === 1'b1) begin
                if ($realtime - scl_fall_time < period_ns / 2.0 - slack) begin
                    $error("monitor: channel %0d SCL low for %0.1f ns",
                           channel, $realtime - scl_fall_time);
                    failures++;
                end
                scl_rise_time = $realtime;
                if (active) begin
                    if (bit_count < 4'd8) begin
                        shift     = {shift[6:0], ddc_sda[channel]};
                        bit_count = bit_count + 4'd1;
                    end
                    else begin
                        bus_log[channel].push_back(int'(shift) | (ddc_sda[channel] ? NACK : 0));
                        bit_count = '0;
                    end
                end
            end

            else if (previous_scl === 1'b1 && ddc_scl[channel] === 1'b0) begin
                if ($realtime - scl_rise_time < period_ns / 2.0 - slack) begin
                    $error("monitor: channel %0d SCL high for %0.1f ns",
                           channel, $realtime - scl_rise_time);
                    failures++;
                end
                if ($realtime - start_time < period_ns / 2.0 - slack) begin
                    $error("monitor: channel %0d SCL fell %0.1f ns after START",
                           channel, $realtime - start_time);
                    failures++;
                end
                scl_fall_time = $realtime;
            end

            else if (ddc_scl[channel] === 1'b0 && previous_sda !== ddc_sda[channel] && channel != 4) begin
                if ($realtime - scl_fall_time < period_ns / 4.0 - slack ||
                    $realtime - scl_fall_time > period_ns / 4.0 + slack) begin
                    $error("monitor: channel %0d SDA moved %0.1f ns after SCL fell",
                           channel, $realtime - scl_fall_time);
                    failures++;
                end
            end

            previous_scl = ddc_scl[channel];
            previous_sda = ddc_sda[channel];
        end

    end

    // ----------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------

    function automatic string log_text(input int entries[$]);
        string text;

        text = "";
        foreach (entries[index]) begin
            if (entries[index] == START) text = {text, " S"};
            else if (entries[index] == STOP) text = {text, " P"};
            else if ((entries[index] & NACK) != 0) text = {text, $sformatf(" %02hn", entries[index][7:0])};
            else text = {text, $sformatf(" %02h", entries[index][7:0])};
        end
        return text;
    endfunction

    task automatic expect_log(input string name, input int channel, input int expected[$]);
        if (bus_log[channel] != expected) begin
            $error("%s: channel %0d bus carried%s, expected%s",
                   name, channel, log_text(bus_log[channel]), log_text(expected));
            failures++;
        end
        bus_log[channel] = {};
    endtask

    task automatic expect_true(input string name, input bit condition);
        if (!condition) begin
            $error("%s failed", name);
            failures++;
        end
    endtask

    function automatic void write_frame(input logic [6:0] address, input logic [7:0] offset,
                                        input logic [7:0] data[$], output int frame[$]);
        frame = {START, int'({address, 1'b0}), int'(offset)};
        foreach (data[index]) begin
            frame.push_back(int'(data[index]));
        end
        frame.push_back(STOP);
    endfunction

    function automatic void read_frame(input logic [6:0] address, input logic [7:0] offset,
                                       input logic [7:0] data[$], output int frame[$]);
        frame = {START, int'({address, 1'b0}), int'(offset), START, int'({address, 1'b1})};
        foreach (data[index]) begin
            frame.push_back(int'(data[index]) | (index == data.size() - 1 ? NACK : 0));
        end
        frame.push_back(STOP);
    endfunction

    // ----------------------------------------------------------------
    // Sequences
    // ----------------------------------------------------------------

    task automatic vendor_sequence(input string name);
        logic [7:0] written[$];
        logic [7:0] read_back[$];
        logic [7:0] expected_bytes[$];
        int         frame[$];
        bit         acked;

        written = '{8'h11, 8'h22, 8'h33, 8'hC4};
        u_ddc.vendor_write(7'h2A, 8'h10, written, acked);
        expect_true({name, " write acknowledged"}, acked);
        write_frame(7'h2A, 8'h10, written, frame);
        expect_log({name, " write"}, 4, frame);
        for (int index = 0; index < 4; index++) begin
            expect_true({name, " target register"}, u_target.registers[8'(8'h10 + index)] == written[index]);
        end

        u_ddc.vendor_read(7'h2A, 8'h10, 4, read_back, acked);
        expect_true({name, " read acknowledged"}, acked);
        expect_true({name, " read data"}, read_back == written);
        read_frame(7'h2A, 8'h10, written, frame);
        expect_log({name, " read"}, 4, frame);

        u_ddc.vendor_read(7'h2A, 8'h00, 1, read_back, acked);
        expect_true({name, " single read"}, acked && read_back.size() == 1 && read_back[0] == 8'h5A);
        expected_bytes = '{8'h5A};
        read_frame(7'h2A, 8'h00, expected_bytes, frame);
        expect_log({name, " single read"}, 4, frame);
    endtask

    task automatic refusal_sequence(input string name);
        logic [7:0] written[$];
        logic [7:0] read_back[$];
        int         frame[$];
        bit         acked;

        // Another address
        written = '{8'h01};
        u_ddc.vendor_write(7'h2B, 8'h20, written, acked);
        expect_true({name, " other address write refused"}, !acked);
        frame = {START, int'(8'h56) | NACK, STOP};
        expect_log({name, " other address write"}, 4, frame);

        u_ddc.vendor_read(7'h2B, 8'h20, 2, read_back, acked);
        expect_true({name, " other address read refused"}, !acked && read_back.size() == 0);
        expect_log({name, " other address read"}, 4, frame);

        // Write address refused, which also stops a read at its offset
        refuse_writes = 1'b1;
        u_ddc.vendor_write(7'h2A, 8'h20, written, acked);
        expect_true({name, " refused write"}, !acked && u_target.registers[8'h20] == (8'h20 ^ 8'h5A));
        frame = {START, int'(8'h54) | NACK, STOP};
        expect_log({name, " refused write"}, 4, frame);
        u_ddc.vendor_read(7'h2A, 8'h21, 2, read_back, acked);
        expect_true({name, " read while writes refused"}, !acked && read_back.size() == 0);
        expect_log({name, " read while writes refused"}, 4, frame);
        refuse_writes = 1'b0;

        // Data byte refused, transfer ends there
        written = '{8'hA0, 8'hA1, 8'hA2, 8'hA3};
        u_ddc.vendor_write(7'h2A, 8'hEE, written, acked);
        expect_true({name, " data NACK"}, !acked);
        expect_true({name, " data NACK stored"}, u_target.registers[8'hEE] == 8'hA0 && u_target.registers[8'hEF] == 8'hA1);
        frame = {START, int'(8'h54), int'(8'hEE), int'(8'hA0), int'(8'hA1), int'(8'hA2) | NACK, STOP};
        expect_log({name, " data NACK"}, 4, frame);

        // Offset only
        written = {};
        u_ddc.vendor_write(7'h2A, 8'h30, written, acked);
        expect_true({name, " offset-only write"}, acked);
        frame = {START, int'(8'h54), int'(8'h30), STOP};
        expect_log({name, " offset-only write"}, 4, frame);
    endtask

    task automatic scdc_write_sequence(input string name);
        logic [7:0] written[$];
        logic [7:0] received[$];
        int         frame[$];
        int         frames[3][$];
        int         matches_before;
        bit         acked;
        bit         serialised;
        realtime    started;

        // One SCDC write on each channel, with a vendor write on the output
        // that must wait for the SCDC write of channel 4.
        matches_before = u_target.address_matches;
        started        = $realtime;
        fork
            u_ddc.scdc_write(0, 8'h31, '{8'h50});
            u_ddc.scdc_write(1, 8'h41, '{8'h21, 8'h43});
            u_ddc.scdc_write(2, 8'h42, '{8'h65});
            u_ddc.scdc_write(3, 8'h30, '{8'h00, 8'h7E, 8'h81});
            u_ddc.scdc_write(4, 8'h31, '{8'hF0, 8'h0F});
        join
        expect_true({name, " concurrent channels"}, $realtime - started < 8.0 * 9.0 * period_ns);
        expect_true({name, " target ignored SCDC"}, u_target.address_matches == matches_before);

        write_frame(7'h54, 8'h31, '{8'h50}, frame);
        expect_log({name, " channel 0"}, 0, frame);
        write_frame(7'h54, 8'h41, '{8'h21, 8'h43}, frame);
        expect_log({name, " channel 1"}, 1, frame);
        write_frame(7'h54, 8'h42, '{8'h65}, frame);
        expect_log({name, " channel 2"}, 2, frame);
        write_frame(7'h54, 8'h30, '{8'h00, 8'h7E, 8'h81}, frame);
        expect_log({name, " channel 3"}, 3, frame);
        write_frame(7'h54, 8'h31, '{8'hF0, 8'h0F}, frame);
        expect_log({name, " channel 4"}, 4, frame);

        received = '{8'h30, 8'h00, 8'h7E, 8'h81};
        expect_true({name, " sink capture"}, u_ddc.sink_write_bytes[3] == received);
        received = '{8'h31, 8'hF0, 8'h0F};
        expect_true({name, " sink capture channel 4"}, u_ddc.sink_write_bytes[4] == received);

        // Same channel, one at a time in any order
        written = '{8'h12};
        fork
            u_ddc.scdc_write(4, 8'h41, '{8'h33});
            u_ddc.vendor_write(7'h2A, 8'h40, written, acked);
            u_ddc.scdc_read(4, 8'h42, '{8'h44, 8'h55});
        join
        expect_true({name, " serialised vendor write"}, acked && u_target.registers[8'h40] == 8'h12);

        write_frame(7'h54, 8'h41, '{8'h33}, frames[0]);
        write_frame(7'h2A, 8'h40, written, frames[1]);
        read_frame(7'h54, 8'h42, '{8'h44, 8'h55}, frames[2]);
        serialised = 1'b0;
        foreach (ORDERS[order]) begin
            frame = {frames[ORDERS[order][0]], frames[ORDERS[order][1]], frames[ORDERS[order][2]]};
            serialised |= (bus_log[4] == frame);
        end
        if (!serialised) begin
            $error("%s: channel 4 carried%s", name, log_text(bus_log[4]));
            failures++;
        end
        bus_log[4] = {};
    endtask

    task automatic scdc_read_sequence(input string name);
        int frame[$];
        int matches_before;

        matches_before = u_target.address_matches;
        fork
            u_ddc.scdc_read(0, 8'h31, '{8'h50});
            u_ddc.scdc_read(1, 8'h41, '{8'h21, 8'h43});
            u_ddc.scdc_read(2, 8'h40, '{8'hFF, 8'h00, 8'hA5});
            u_ddc.scdc_read(3, 8'h42, '{8'h87});
            u_ddc.scdc_read(4, 8'h41, '{8'h5A, 8'hC3});
        join
        expect_true({name, " target ignored SCDC reads"}, u_target.address_matches == matches_before);

        read_frame(7'h54, 8'h31, '{8'h50}, frame);
        expect_log({name, " channel 0"}, 0, frame);
        read_frame(7'h54, 8'h41, '{8'h21, 8'h43}, frame);
        expect_log({name, " channel 1"}, 1, frame);
        read_frame(7'h54, 8'h40, '{8'hFF, 8'h00, 8'hA5}, frame);
        expect_log({name, " channel 2"}, 2, frame);
        read_frame(7'h54, 8'h42, '{8'h87}, frame);
        expect_log({name, " channel 3"}, 3, frame);
        read_frame(7'h54, 8'h41, '{8'h5A, 8'hC3}, frame);
        expect_log({name, " channel 4"}, 4, frame);
    endtask

    task automatic fault_sequence(input int mode);
        logic [7:0] written[$];
        bit         acked;

        written = '{8'h01};
        case (mode)
            1: begin
                fault_mode = 1;
                u_ddc.vendor_write(7'h2A, 8'hFF, written, acked);
            end
            2: begin
                fault_mode = 2;
                #(2.0 * period_ns);
                u_ddc.vendor_write(7'h2A, 8'h20, written, acked);
            end
            3: begin
                response_cycles = 60;
                u_ddc.vendor_write(7'h2A, 8'h20, written, acked);
            end
            default: begin
            end
        endcase
    endtask

    // ----------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------

    initial begin
        int    fault;
        string name;

        target_address  = 7'h2A;
        refuse_writes   = 1'b0;
        response_cycles = 30;
        fault_mode      = 0;
        period_ns       = 1000.0;
        failures        = 0;
        #(3.0 * period_ns);

        // A fault run always ends in BENCH FAIL, after the agent's own error.
        if ($value$plusargs("fault=%d", fault)) begin
            fault_sequence(fault);
            $display("BENCH FAIL: fault run %0d, which must show an agent error above", fault);
            $finish;
        end

        // Each sequence has one call site, which keeps the inlined process
        // small enough for the simulator to build with its fork.
        foreach (SETTINGS[index]) begin
            period_ns       = SETTINGS[index][0];
            response_cycles = int'(SETTINGS[index][1]);
            u_ddc.set_scl_period(period_ns);
            name = $sformatf("%0.0f ns, response %0d cycles:", period_ns, response_cycles);
            vendor_sequence({name, " vendor"});
            refusal_sequence({name, " refusal"});
            scdc_write_sequence({name, " SCDC write"});
            scdc_read_sequence({name, " SCDC read"});
        end

        if (failures == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
