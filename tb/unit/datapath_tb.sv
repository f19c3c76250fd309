// ====================================================================
// datapath_tb.sv  unit testbench of the top data path
// ====================================================================

`timescale 1ns / 1ps

module datapath_tb;
    import rtmr_pkg::*;
    import gf_pkg::*;

    // ================================================================
    // Clock, reset and configuration
    // ================================================================
    logic        clk = 1'b0;
    logic        rst_n;
    logic        scan_en = 1'b0;
    logic        tx_ready;
    logic [1:0]  cfg_port_select;
    logic [3:0]  cfg_lane_mode;
    logic [5:0]  cfg_elastic_start;
    logic [5:0]  cfg_elastic_margin;
    logic [15:0] cfg_ltp_request;

    always #0.4444 clk = !clk;

    // ================================================================
    // Data path under test, wired as in the top
    // ================================================================
    logic [3:0][71:0] lane_char;
    logic [3:0][3:0]  lane_valid;
    logic [3:0][3:0]  lane_mark;

    logic [71:0] select_char;
    logic [3:0]  select_valid;
    logic [3:0]  select_mark;
    logic        select_splice;
    logic        select_three_lane_out;
    logic        select_three_lane_in;

    port_select u_port_select (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_port_select   (cfg_port_select),
        .cfg_lane_mode     (cfg_lane_mode),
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

    logic [1:0] write_slot;
    logic [5:0] write_address;
    logic [5:0] fix_address;
    logic       fix_hits_read;
    logic       fix_hits_loaded;
    logic       read_enable;
    logic [5:0] read_address;
    logic [1:0] read_slot;
    logic       char_ready;
    logic       elastic_restart;
    logic       add_pending;
    logic       drop_pending;
    logic       out_three_lane;
    logic       lane3_enable;
    logic       lane3_clear;
    logic [7:0] stat_fill;
    logic       stat_add;
    logic       stat_drop;
    logic       stat_error;

    logic [3:0][1:0] advance;
    logic [3:0]      need_char;
    logic [3:0]      add_done;
    logic [3:0]      drop_done;
    logic [3:0]      splice_done;

    elastic_ctrl u_elastic_ctrl (
        .clk                (clk),
        .rst_n              (rst_n),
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

    logic clk_lane3;

    clock_gate u_lane3_gate (
        .clk         (clk),
        .enable      (lane3_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_lane3)
    );

    logic             take;
    logic [3:0][17:0] data_char;
    logic [3:0][17:0] pattern_char;
    logic [3:0]       pattern_active;
    logic [71:0]      tx_data;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        lane_clk;
        logic        lane_clear;
        logic        lane_enable;
        logic [19:0] head;
        logic [17:0] next_char;

        if (lane == 3) begin : g_gated
            assign lane_clk    = clk_lane3;
            assign lane_clear  = lane3_clear;
            assign lane_enable = lane3_enable;
        end else begin : g_free
            assign lane_clk    = clk;
            assign lane_clear  = elastic_restart;
            assign lane_enable = 1'b1;
        end

        elastic_lane u_elastic_lane (
            .clk             (lane_clk),
            .rst_n           (rst_n),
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
            .rst_n        (rst_n),
            .clear        (lane_clear),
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
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .lane_enable    (lane_enable),
            .request        (cfg_ltp_request[4*lane+3:4*lane]),
            .take           (take),
            .pattern_char   (pattern_char[lane]),
            .pattern_active (pattern_active[lane])
        );
    end

    tx_out u_tx_out (
        .clk            (clk),
        .rst_n          (rst_n),
        .tx_ready       (tx_ready),
        .take           (take),
        .data_char      (data_char),
        .pattern_char   (pattern_char),
        .pattern_active (pattern_active),
        .three_lane     (out_three_lane),
        .tx_data        (tx_data)
    );

    // ================================================================
    // Block code reference
    // ================================================================
    function automatic logic [31:0] remainder_of(input logic [7:0] symbols[$]);
        logic [7:0] r3;
        logic [7:0] r2;
        logic [7:0] r1;
        logic [7:0] r0;
        logic [7:0] feedback;
        r3 = 8'h0;
        r2 = 8'h0;
        r1 = 8'h0;
        r0 = 8'h0;
        foreach (symbols[index]) begin
            feedback = symbols[index] ^ r3;
            r3 = r2 ^ gf_apply(feedback, gf_matrix(8'd15));
            r2 = r1 ^ gf_apply(feedback, gf_matrix(8'd54));
            r1 = r0 ^ gf_apply(feedback, gf_matrix(8'd120));
            r0 = gf_apply(feedback, gf_matrix(8'd64));
        end
        return {r3, r2, r1, r0};
    endfunction

    // Syndromes of a whole codeword, by Horner's rule at alpha^0..3
    function automatic bit syndromes_zero(input logic [7:0] symbols[$]);
        logic [7:0] syndrome;
        for (int root = 0; root < 4; root++) begin
            syndrome = 8'h0;
            foreach (symbols[index]) begin
                syndrome = gf_apply(syndrome, gf_matrix(gf_alpha_power(root))) ^ symbols[index];
            end
            if (syndrome != 8'h0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // ================================================================
    // Sources
    // ================================================================
    typedef enum int {KIND_START, KIND_GAP, KIND_DATA, KIND_PARITY} kind_t;

    typedef struct {
        logic [17:0] value;
        kind_t       kind;
        bit          mark;
        bit          failed;
    } source_char_t;

    source_char_t source_queue[4][4][$];
    int           block_index[4];
    int           fail_rate;
    int           gap_limit;
    int           full_rate[4];
    int           input_skip_period;
    int           cycle;

    task automatic build_block(input int port);
        int          gaps;
        logic [17:0] start;
        gaps  = $urandom_range(gap_limit, 0);
        start = (block_index[port] % 4 == 0) ? CHAR_SB_START : CHAR_B_START;
        block_index[port]++;
        for (int lane = 0; lane < 4; lane++) begin
            logic [7:0]   symbols[$];
            source_char_t entry;
            logic [31:0]  parity;
            bit           failed;
            int           bad_index;
            failed    = ($urandom_range(99, 0) < fail_rate);
            bad_index = $urandom_range(DATA_CHARS - 1, 0);
            symbols   = {};
            entry.mark   = 1'b0;
            entry.failed = failed;
            entry.kind   = KIND_START;
            entry.value  = start;
            source_queue[port][lane].push_back(entry);
            symbols.push_back(start[15:8]);
            symbols.push_back(start[7:0]);
            for (int gap = 0; gap < gaps; gap++) begin
                entry.kind  = KIND_GAP;
                entry.value = CHAR_GAP;
                source_queue[port][lane].push_back(entry);
                symbols.push_back(CHAR_GAP[15:8]);
                symbols.push_back(CHAR_GAP[7:0]);
            end
            for (int index = 0; index < DATA_CHARS; index++) begin
                entry.kind  = KIND_DATA;
                entry.value = {HDR_DATA, 16'($urandom())};
                symbols.push_back(entry.value[15:8]);
                symbols.push_back(entry.value[7:0]);
                // A failed block carries one corrupted data character
                if (failed && (index == bad_index)) begin
                    entry.value[3:0] = entry.value[3:0] ^ 4'h5;
                end
                source_queue[port][lane].push_back(entry);
            end
            parity      = remainder_of(symbols);
            entry.kind  = KIND_PARITY;
            entry.value = {HDR_DATA, parity[31:16]};
            source_queue[port][lane].push_back(entry);
            entry.value = {HDR_DATA, parity[15:0]};
            entry.mark  = failed;
            source_queue[port][lane].push_back(entry);
        end
    endtask

    // North bus of each port, as its registered partition outputs
    source_char_t driven[4][4];

    always @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            bit send;
            if (full_rate[port] != 0) begin
                send = 1'b1;
            end else begin
                send = ((cycle * 16) % 27) < 16;
            end
            if ((input_skip_period != 0) && ((cycle % input_skip_period) == 0)) begin
                send = 1'b0;
            end
            if (!rst_n) begin
                send = 1'b0;
            end
            if (send && (source_queue[port][0].size() < 2)) begin
                build_block(port);
            end
            for (int lane = 0; lane < 4; lane++) begin
                bit           active;
                source_char_t entry;
                active       = send && !((lane == 3) && cfg_lane_mode[port]);
                entry.value  = 18'h0;
                entry.kind   = KIND_GAP;
                entry.mark   = 1'b0;
                entry.failed = 1'b0;
                if (send) begin
                    entry = source_queue[port][lane].pop_front();
                end
                driven[port][lane]             <= entry;
                lane_valid[port][lane]         <= active;
                lane_char[port][18*lane +: 18] <= active ? entry.value : 18'h0;
                lane_mark[port][lane]          <= active && entry.mark;
            end
        end
    end

    // ================================================================
    // Reference selector and expected characters
    // ================================================================
    typedef struct {
        logic [17:0] value;
        kind_t       kind;
        bit          failed;
        bit          splice;
        int          in_cycle;
    } expect_t;

    expect_t expect_queue[4][$];
    int      model_port;
    bit      model_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            model_valid = 1'b0;
            model_port  = 0;
        end else begin
            bit super_start;
            bit switch_now;
            super_start = lane_valid[cfg_port_select][0] &&
                          (lane_char[cfg_port_select][17:0] == CHAR_SB_START);
            switch_now  = (!model_valid || (cfg_port_select != 2'(model_port))) && super_start;
            if (switch_now) begin
                model_port  = cfg_port_select;
                model_valid = 1'b1;
            end
            if (model_valid && lane_valid[model_port][0]) begin
                for (int lane = 0; lane < 4; lane++) begin
                    expect_t entry;
                    if (lane_valid[model_port][lane] &&
                        (driven[model_port][lane].kind != KIND_GAP)) begin
                        entry.value    = lane_char[model_port][18*lane +: 18];
                        entry.kind     = driven[model_port][lane].kind;
                        entry.failed   = driven[model_port][lane].failed;
                        entry.splice   = switch_now;
                        entry.in_cycle = cycle;
                        expect_queue[lane].push_back(entry);
                    end
                end
            end
        end
    end

    // ================================================================
    // Output checker
    // ================================================================
    typedef enum int {OUT_IDLE, OUT_GAPS, OUT_DATA, OUT_PARITY1, OUT_PARITY2, OUT_CLOSE2} out_phase_t;

    out_phase_t  out_phase[4];
    logic [7:0]  out_symbols[4][$];
    logic [31:0] out_remainder[4];
    bit          out_failed[4];
    int          out_gaps[4];
    int          out_data[4];
    bit          out_seen_start[4];
    int          errors;
    int          blocks_checked;
    int          blocks_forced;
    int          blocks_closed;
    int          max_latency;
    int          adds_seen;
    int          drops_seen;
    int          elastic_errors;
    bit          check_latency;
    bit          check_lane[4];
    logic [15:0] pattern_state[4];
    logic [3:0]  pattern_request[4];

    logic [15:0] request_d1;
    logic [15:0] request_d2;
    logic        three_lane_d1;

    task automatic fail(input string text);
        errors++;
        if (errors < 20) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    function automatic bit splice_next(input int lane);
        return (expect_queue[lane].size() > 0) && (expect_queue[lane][0].kind == KIND_START) &&
               expect_queue[lane][0].splice;
    endfunction

    function automatic bit parity_next(input int lane);
        return (expect_queue[lane].size() > 0) && (expect_queue[lane][0].kind == KIND_PARITY);
    endfunction

    task automatic match_expected(input int lane, input logic [17:0] value);
        expect_t entry;
        if (expect_queue[lane].size() == 0) begin
            fail($sformatf("lane %0d sent %h with nothing expected", lane, value));
            return;
        end
        entry = expect_queue[lane].pop_front();
        if (entry.kind == KIND_PARITY) begin
            return;
        end
        if (entry.value != value) begin
            fail($sformatf("lane %0d sent %h, expected %h", lane, value, entry.value));
        end
        if (check_latency && (cycle - entry.in_cycle > max_latency)) begin
            max_latency = cycle - entry.in_cycle;
        end
        if (entry.kind == KIND_START) begin
            out_failed[lane] = entry.failed;
        end
    endtask

    task automatic check_parity(input int lane, input logic [31:0] sent, input bit forced);
        logic [31:0] expected;
        logic [7:0]  codeword[$];
        expected = remainder_of(out_symbols[lane]) ^ (forced ? FORCE_PATTERN : 32'h0);
        if (sent != expected) begin
            fail($sformatf("lane %0d parity %h, expected %h (forced %0d)", lane, sent, expected, forced));
        end
        codeword = out_symbols[lane];
        codeword.push_back(sent[31:24] ^ (forced ? FORCE_PATTERN[31:24] : 8'h0));
        codeword.push_back(sent[23:16] ^ (forced ? FORCE_PATTERN[23:16] : 8'h0));
        codeword.push_back(sent[15:8]  ^ (forced ? FORCE_PATTERN[15:8]  : 8'h0));
        codeword.push_back(sent[7:0]   ^ (forced ? FORCE_PATTERN[7:0]   : 8'h0));
        if (!syndromes_zero(codeword)) begin
            fail($sformatf("lane %0d block syndromes not zero", lane));
        end
        blocks_checked++;
        if (forced) begin
            blocks_forced++;
        end
    endtask

    task automatic check_char(input int lane, input logic [17:0] value);
        bit is_start;
        is_start = (value == CHAR_SB_START) || (value == CHAR_B_START);

        if (!out_seen_start[lane]) begin
            if (!is_start) begin
                return;
            end
            out_seen_start[lane] = 1'b1;
        end

        if (is_start) begin
            if (out_phase[lane] != OUT_IDLE) begin
                fail($sformatf("lane %0d block cut short", lane));
            end
            match_expected(lane, value);
            out_symbols[lane]  = {value[15:8], value[7:0]};
            out_gaps[lane]     = 0;
            out_data[lane]     = 0;
            out_phase[lane]    = OUT_GAPS;
            return;
        end

        case (out_phase[lane])
            OUT_IDLE: begin
                fail($sformatf("lane %0d sent %h outside a block", lane, value));
            end
            OUT_GAPS, OUT_DATA: begin
                if ((out_phase[lane] == OUT_GAPS) && (value == CHAR_GAP)) begin
                    out_gaps[lane]++;
                    if (out_gaps[lane] > 3) begin
                        fail($sformatf("lane %0d block with %0d gaps", lane, out_gaps[lane]));
                    end
                    out_symbols[lane].push_back(value[15:8]);
                    out_symbols[lane].push_back(value[7:0]);
                end else if (splice_next(lane)) begin
                    out_remainder[lane][31:16] = value[15:0];
                    out_phase[lane]            = OUT_CLOSE2;
                end else begin
                    match_expected(lane, value);
                    out_symbols[lane].push_back(value[15:8]);
                    out_symbols[lane].push_back(value[7:0]);
                    out_data[lane]++;
                    out_phase[lane] = (out_data[lane] == DATA_CHARS) ? OUT_PARITY1 : OUT_DATA;
                end
            end
            OUT_PARITY1: begin
                out_remainder[lane][31:16] = value[15:0];
                if (parity_next(lane)) begin
                    match_expected(lane, value);
                    out_phase[lane] = OUT_PARITY2;
                end else begin
                    out_phase[lane] = OUT_CLOSE2;
                end
            end
            OUT_PARITY2: begin
                bit forced;
                forced = out_failed[lane];
                out_remainder[lane][15:0] = value[15:0];
                if (parity_next(lane)) begin
                    match_expected(lane, value);
                    check_parity(lane, out_remainder[lane], forced);
                end else begin
                    logic [31:0] expected;
                    expected = remainder_of(out_symbols[lane]) ^ FORCE_PATTERN;
                    if (value[15:0] != expected[15:0]) begin
                        fail($sformatf("lane %0d late close %h, expected %h", lane, value[15:0], expected[15:0]));
                    end
                    blocks_closed++;
                end
                out_phase[lane] = OUT_IDLE;
            end
            OUT_CLOSE2: begin
                out_remainder[lane][15:0] = value[15:0];
                check_parity(lane, out_remainder[lane], 1'b1);
                blocks_closed++;
                out_phase[lane] = OUT_IDLE;
            end
            default: begin
                fail("checker state");
            end
        endcase
    endtask

    function automatic logic [15:0] lfsr_step(input logic [15:0] state);
        return {state[14:0], state[15] ^ state[4] ^ state[3] ^ state[2]};
    endfunction

    task automatic check_pattern(input int lane, input logic [17:0] value);
        logic [3:0]  request;
        logic [17:0] expected;
        request = request_d2[4*lane +: 4];
        if (request != pattern_request[lane]) begin
            pattern_request[lane] = request;
            case (request)
                4'd5:    pattern_state[lane] = 16'hFFFF;
                4'd6:    pattern_state[lane] = 16'h8000;
                4'd7:    pattern_state[lane] = 16'h0001;
                default: pattern_state[lane] = 16'h00FF;
            endcase
        end
        case (request)
            4'd1:    expected = 18'h3FFFF;
            4'd2:    expected = 18'h00000;
            4'd3:    expected = 18'h15555;
            default: begin
                for (int bit_index = 0; bit_index < 18; bit_index++) begin
                    expected[bit_index] = pattern_state[lane][15];
                    pattern_state[lane] = lfsr_step(pattern_state[lane]);
                end
            end
        endcase
        if (value != expected) begin
            fail($sformatf("lane %0d pattern %h, expected %h", lane, value, expected));
        end
    endtask


    always @(posedge clk) begin
        cycle      <= cycle + 1;
        request_d1 <= cfg_ltp_request;
        request_d2 <= request_d1;
        three_lane_d1 <= out_three_lane;
        if (rst_n) begin
            adds_seen      += int'(stat_add);
            drops_seen     += int'(stat_drop);
            elastic_errors += int'(stat_error);
        end
        if (rst_n && take) begin
            for (int lane = 0; lane < 4; lane++) begin
                logic [17:0] value;
                value = tx_data[18*lane +: 18];
                if ((lane == 3) && three_lane_d1 && (value != 18'h0)) begin
                    fail("lane 3 not zero in three-lane mode");
                end
                if (request_d2[4*lane +: 4] != 4'd0) begin
                    check_pattern(lane, value);
                end else if (check_lane[lane]) begin
                    check_char(lane, value);
                end
            end
        end
    end

    // ================================================================
    // Phases
    // ================================================================
    task automatic start_phase(input string name, input int start_words, input int margin);
        $display("phase %s", name);
        rst_n              = 1'b0;
        cfg_elastic_start  = 6'(start_words);
        cfg_elastic_margin = 6'(margin);
        repeat (4) @(posedge clk);
        for (int port = 0; port < 4; port++) begin
            for (int lane = 0; lane < 4; lane++) begin
                source_queue[port][lane] = {};
            end
            block_index[port] = 0;
        end
        for (int lane = 0; lane < 4; lane++) begin
            expect_queue[lane]   = {};
            out_phase[lane]      = OUT_IDLE;
            out_seen_start[lane] = 1'b0;
            check_lane[lane]     = 1'b1;
            pattern_request[lane] = 4'd0;
        end
        max_latency     = 0;
        blocks_checked  = 0;
        blocks_forced   = 0;
        blocks_closed   = 0;
        adds_seen       = 0;
        drops_seen      = 0;
        elastic_errors  = 0;
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic end_phase(input int min_blocks);
        $display("  blocks %0d, forced %0d, closed %0d, adds %0d, drops %0d, elastic errors %0d, latency %0d",
                 blocks_checked, blocks_forced, blocks_closed, adds_seen, drops_seen, elastic_errors, max_latency);
        if (blocks_checked < min_blocks) begin
            fail($sformatf("only %0d blocks checked", blocks_checked));
        end
    endtask

    initial begin
        int start_errors;
        rst_n              = 1'b0;
        tx_ready           = 1'b1;
        cfg_port_select    = 2'd0;
        cfg_lane_mode      = 4'h0;
        cfg_elastic_start  = 6'd1;
        cfg_elastic_margin = 6'd16;
        cfg_ltp_request    = 16'h0;
        fail_rate          = 0;
        gap_limit          = 2;
        input_skip_period  = 0;
        check_latency      = 1'b0;
        errors             = 0;
        for (int port = 0; port < 4; port++) begin
            full_rate[port] = 1;
        end

        // Full rate, marks, latency
        start_phase("full_rate", 1, 16);
        fail_rate     = 15;
        check_latency = 1'b1;
        repeat (4000) @(posedge clk);
        end_phase(200);
        if (max_latency > 7) begin
            fail($sformatf("latency %0d cycles through the top", max_latency));
        end
        check_latency = 1'b0;

        // Port switches in mid-block
        start_phase("switch", 1, 16);
        fail_rate = 10;
        repeat (700) @(posedge clk);
        cfg_port_select <= 2'd3;
        repeat (1500) @(posedge clk);
        cfg_port_select <= 2'd1;
        repeat (1300) @(posedge clk);
        cfg_port_select <= 2'd0;
        repeat (3) @(posedge clk);
        cfg_port_select <= 2'd2;
        repeat (1500) @(posedge clk);
        end_phase(100);
        if (blocks_closed < 8) begin
            fail("too few spliced blocks");
        end

        // Slow input, gaps added
        start_phase("add", 4, 2);
        fail_rate         = 5;
        input_skip_period = 61;
        repeat (5000) @(posedge clk);
        end_phase(200);
        if (adds_seen == 0) begin
            fail("no gap added");
        end

        // Slow take, gaps dropped
        start_phase("drop", 4, 2);
        input_skip_period = 0;
        fork
            begin
                repeat (5000) begin
                    @(posedge clk);
                    tx_ready <= ((cycle % 59) != 0);
                end
            end
        join
        tx_ready = 1'b1;
        end_phase(200);
        if (drops_seen == 0) begin
            fail("no gap dropped");
        end

        // 48 Gbps on both sides
        start_phase("rate_48g", 8, 16);
        fail_rate = 10;
        for (int port = 0; port < 4; port++) begin
            full_rate[port] = 0;
        end
        fork
            begin
                repeat (8000) begin
                    @(posedge clk);
                    tx_ready <= (((cycle + 5) * 16) % 27) < 16;
                end
            end
        join
        tx_ready = 1'b1;
        end_phase(150);

        // 48 Gbps with the smallest start fill
        start_phase("rate_48g_start1", 1, 16);
        fork
            begin
                repeat (6000) begin
                    @(posedge clk);
                    tx_ready <= (((cycle + 11) * 16) % 27) < 16;
                end
            end
        join
        tx_ready = 1'b1;
        end_phase(100);
        for (int port = 0; port < 4; port++) begin
            full_rate[port] = 1;
        end

        // Three-lane port, patterns, switch back to four lanes
        cfg_lane_mode   = 4'b0100;
        cfg_port_select = 2'd2;
        start_phase("three_lane", 2, 16);
        check_lane[3]   = 1'b1;
        repeat (600) @(posedge clk);
        cfg_ltp_request <= 16'h0350;
        check_lane[1]   = 1'b0;
        check_lane[2]   = 1'b0;
        repeat (400) @(posedge clk);
        cfg_ltp_request <= 16'h0180;
        repeat (400) @(posedge clk);
        cfg_ltp_request <= 16'h0;
        repeat (2) @(posedge clk);
        cfg_port_select <= 2'd0;
        repeat (2000) @(posedge clk);
        end_phase(50);
        if (three_lane_d1) begin
            fail("lane 3 still idle after the switch to a four-lane port");
        end

        if (errors == 0) begin
            $display("PASS datapath_tb");
        end else begin
            $error("FAIL datapath_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
