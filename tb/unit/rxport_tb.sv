// ====================================================================
// rxport_tb.sv  unit testbench of the receive-port partition
// ====================================================================

`timescale 1ns / 1ps

module rxport_tb;
    import rtmr_pkg::*;
    import gf_pkg::*;

    parameter int ALIGN_CANDIDATES = 18;

    localparam int LATENCY_LIMIT = 8;

    // Valid words at full rate from the word that ends a block to the
    // lock seen at the status port: input register, window, candidate,
    // lock and status registers.
    localparam int LOCK_SLACK = 5;

    // Characters compared to place a segment. A start and three gaps
    // are the same on every lane, so this must reach the data.
    localparam int MATCH_CHARS = 8;

    // ----------------------------------------------------------------
    // Clock, reset and the partition
    // ----------------------------------------------------------------
    logic clk = 1'b0;
    logic rst_core_n = 1'b0;

    always #0.4444 clk = ~clk;

    logic [LANES*CHAR_BITS-1:0] rx_data = '0;
    logic [LANES-1:0]           rx_valid = '0;
    logic [LANES-1:0]           rx_locked;
    logic [3:0]                 scan_out;
    logic [LANES*CHAR_BITS-1:0] lane_char;
    logic [LANES-1:0]           lane_valid;
    logic [LANES-1:0]           lane_mark;
    logic                       cfg_three_lane = 1'b0;
    logic [LANES-1:0]           stat_locked;
    logic [LANES-1:0]           stat_block_fail;
    logic                       stat_deskew_error;

    rxport #(
        .ALIGN_CANDIDATES (ALIGN_CANDIDATES)
    ) dut (
        .clk_core          (clk),
        .rst_core_n        (rst_core_n),
        .rx_data           (rx_data),
        .rx_valid          (rx_valid),
        .rx_locked         (rx_locked),
        .scan_in           (4'b0000),
        .scan_out          (scan_out),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .lane_char         (lane_char),
        .lane_valid        (lane_valid),
        .lane_mark         (lane_mark),
        .cfg_three_lane    (cfg_three_lane),
        .stat_locked       (stat_locked),
        .stat_block_fail   (stat_block_fail),
        .stat_deskew_error (stat_deskew_error)
    );

    // ----------------------------------------------------------------
    // Test settings
    // ----------------------------------------------------------------
    string test_name;
    int    rate_percent;
    int    corrupt_percent;
    int    lead_bits [LANES];
    bit    check_latency;

    int errors;
    longint cycle;

    task automatic fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $fatal(1, "too many errors");
        end
    endtask

    // ----------------------------------------------------------------
    // Source: blocks in step on every lane
    // ----------------------------------------------------------------
    logic [CHAR_BITS-1:0] tx_char       [LANES][$];
    bit                   tx_mark       [LANES][$];
    longint               tx_last_bit   [LANES][$];
    longint               tx_last_cycle [LANES][$];
    bit                   line_bits     [LANES][$];
    longint               bits_added    [LANES];
    longint               bits_taken    [LANES];
    int                   words_given   [LANES];
    int                   next_timed    [LANES];
    int                   block_number;
    int                   corrupt_run   [LANES];
    int                   force_corrupt [LANES];
    bit                   forcing       [LANES];
    int                   corrupted_blocks [LANES];
    int                   cut_blocks;
    bit                   cut_next;

    function automatic logic [7:0] symbol_of(input logic [CHAR_BITS-1:0] value, input int index);
        return index == 0 ? value[15:8] : value[7:0];
    endfunction

    task automatic append_char(input int lane, input logic [CHAR_BITS-1:0] value, input bit mark);
        for (int b = 0; b < CHAR_BITS; b++) begin
            line_bits[lane].push_back(value[b]);
        end
        bits_added[lane] += CHAR_BITS;
        tx_char[lane].push_back(value);
        tx_mark[lane].push_back(mark);
        tx_last_bit[lane].push_back(bits_added[lane] - 1);
        tx_last_cycle[lane].push_back(-1);
    endtask

    // One block on every lane. The gap count and any cut are shared by
    // all lanes, as the source sends them.
    task automatic send_block();
        int gaps;
        int data_chars;
        logic [CHAR_BITS-1:0] block [$];
        logic [7:0] remainder [4];
        logic [7:0] feedback;
        logic [7:0] syndrome [4];

        // The first blocks carry the most gaps, so the lock check sees them
        gaps = (block_number < 2) ? MAX_GAPS : $urandom_range(0, MAX_GAPS);
        data_chars = cut_next ? $urandom_range(5, 55) : DATA_CHARS;

        for (int lane = 0; lane < LANES; lane++) begin
            int corrupt_at;

            block.delete();
            block.push_back((block_number % BLOCKS_PER_SB == 0) ? CHAR_SB_START : CHAR_B_START);
            for (int g = 0; g < gaps; g++) begin
                block.push_back(CHAR_GAP);
            end
            for (int d = 0; d < data_chars; d++) begin
                block.push_back({HDR_DATA, 16'($urandom())});
            end

            if (!cut_next) begin
                remainder = '{default: 8'h00};
                foreach (block[k]) begin
                    for (int s = 0; s < 2; s++) begin
                        feedback     = symbol_of(block[k], s) ^ remainder[3];
                        remainder[3] = remainder[2] ^ gf_apply(feedback, gf_matrix(8'h0F));
                        remainder[2] = remainder[1] ^ gf_apply(feedback, gf_matrix(8'h36));
                        remainder[1] = remainder[0] ^ gf_apply(feedback, gf_matrix(8'h78));
                        remainder[0] = gf_apply(feedback, gf_matrix(8'h40));
                    end
                end
                block.push_back({HDR_DATA, remainder[3], remainder[2]});
                block.push_back({HDR_DATA, remainder[1], remainder[0]});

                // Encoder self-check
                syndrome = '{default: 8'h00};
                foreach (block[k]) begin
                    for (int s = 0; s < 2; s++) begin
                        for (int j = 0; j < 4; j++) begin
                            syndrome[j] = gf_apply(syndrome[j], gf_matrix(gf_alpha_power(j))) ^ symbol_of(block[k], s);
                        end
                    end
                end
                if (syndrome[0] != 0 || syndrome[1] != 0 || syndrome[2] != 0 || syndrome[3] != 0) begin
                    $fatal(1, "bench encoder gives a non-zero syndrome");
                end
            end

            // Corrupt one character: a payload error or a bad header
            corrupt_at = -1;
            // A forced run starts after a clean block, so it stays one short
            if (force_corrupt[lane] > 0 && corrupt_run[lane] == 0) begin
                forcing[lane] = 1'b1;
            end
            if (!cut_next && (forcing[lane] ||
                              (corrupt_run[lane] < 2 && $urandom_range(0, 99) < corrupt_percent))) begin
                if (forcing[lane]) begin
                    force_corrupt[lane]--;
                    forcing[lane] = force_corrupt[lane] > 0;
                end
                corrupt_at = 1 + gaps + $urandom_range(0, DATA_CHARS + PARITY_CHARS - 1);
                if ($urandom_range(0, 3) == 0) begin
                    block[corrupt_at][17:16] = ($urandom_range(0, 1) == 0) ? 2'b00 : 2'b11;
                end else begin
                    block[corrupt_at][15:0] = block[corrupt_at][15:0] ^ 16'($urandom_range(1, 65535));
                end
                corrupt_run[lane]++;
                corrupted_blocks[lane]++;
            end else begin
                corrupt_run[lane] = 0;
            end

            foreach (block[k]) begin
                append_char(lane, block[k], (corrupt_at >= 0) && (k == block.size() - 1));
            end
        end

        if (cut_next) begin
            cut_blocks++;
        end
        cut_next = 1'b0;
        block_number++;
    endtask

    // ----------------------------------------------------------------
    // Line: 18 bits a valid word, bit 0 first
    // ----------------------------------------------------------------
    bit feeding;
    int slip_lane;
    int slip_index [LANES];

    task automatic drive_words();
        bit valid;

        valid = feeding && ($urandom_range(0, 99) < rate_percent);
        for (int lane = 0; lane < LANES; lane++) begin
            while (line_bits[lane].size() < CHAR_BITS) begin
                send_block();
            end
        end

        for (int lane = 0; lane < LANES; lane++) begin
            logic [CHAR_BITS-1:0] word;

            if (valid) begin
                for (int b = 0; b < CHAR_BITS; b++) begin
                    word[b] = line_bits[lane].pop_front();
                end
                bits_taken[lane] += CHAR_BITS;
                words_given[lane]++;
                while (next_timed[lane] < tx_last_bit[lane].size() &&
                       tx_last_bit[lane][next_timed[lane]] < bits_taken[lane]) begin
                    tx_last_cycle[lane][next_timed[lane]] = cycle;
                    next_timed[lane]++;
                end
            end else begin
                word = 18'($urandom());
            end
            rx_data[lane*CHAR_BITS +: CHAR_BITS] = word;
            rx_valid[lane] = valid;
        end
    endtask

    // Drop one bit from a lane's line: every later character arrives a
    // bit early, and the character that lost it is garbage.
    task automatic slip_bit(input int lane);
        longint position;
        int index;

        position = bits_taken[lane];
        void'(line_bits[lane].pop_front());
        index = next_timed[lane];
        for (int k = index; k < tx_last_bit[lane].size(); k++) begin
            tx_last_bit[lane][k]--;
        end
        bits_added[lane]--;
        slip_index[lane] = index;
        $display("cycle %0d: bit slip on lane %0d at character %0d (line bit %0d)", cycle, lane, index, position);
    endtask

    always @(negedge clk) begin
        drive_words();
    end

    // ----------------------------------------------------------------
    // Monitor: deskewed segments, checked when they end
    // ----------------------------------------------------------------
    logic [CHAR_BITS-1:0] seg_char  [LANES][$];
    bit                   seg_mark  [LANES][$];
    longint               seg_cycle [$];
    int                   search_from;
    int                   segments;
    longint               chars_checked;
    int                   marks_seen;
    int                   max_latency;
    int                   pending_break;
    int                   block_fails [LANES];
    int                   deskew_errors;
    int                   lock_drops [LANES];
    longint               last_restart;
    int                   lock_due [LANES];
    int                   words_at_lock [LANES];
    bit                   lock_dropped_since_slip [LANES];
    logic [LANES-1:0]     locked_last;

    // The last characters read before a mode change leave two cycles
    // after the registered mode has changed.
    logic mode_three_lane = 1'b0;
    logic mode_registered = 1'b0;

    function automatic logic [LANES-1:0] active_lanes();
        return mode_three_lane ? 4'b0111 : 4'b1111;
    endfunction

    // The mode used for a segment is the one in force when it closes,
    // since a mode change itself closes the segment.
    logic [LANES-1:0] segment_active;

    task automatic close_segment();
        int length;
        int start;
        bit found;

        length = seg_cycle.size();
        if (length == 0) begin
            return;
        end

        found = 1'b0;
        start = search_from;
        while (!found && start + length <= tx_char[0].size()) begin
            found = 1'b1;
            for (int lane = 0; lane < LANES && found; lane++) begin
                if (segment_active[lane]) begin
                    for (int k = 0; k < MATCH_CHARS && k < length && found; k++) begin
                        if (seg_char[lane][k] != tx_char[lane][start + k]) begin
                            found = 1'b0;
                        end
                    end
                end
            end
            if (!found) begin
                start++;
            end
        end

        if (!found) begin
            fail($sformatf("segment of %0d characters matches no sent position from %0d", length, search_from));
        end else begin
            if (tx_char[0][start] != CHAR_SB_START) begin
                fail($sformatf("segment starts at character %0d, not an SB_START", start));
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (segment_active[lane]) begin
                    for (int k = 0; k < length; k++) begin
                        int index;

                        index = start + k;
                        if (slip_index[lane] >= 0 && index >= slip_index[lane]) begin
                            continue;
                        end
                        if (seg_char[lane][k] != tx_char[lane][index]) begin
                            fail($sformatf("lane %0d character %0d: got %05h, sent %05h",
                                           lane, index, seg_char[lane][k], tx_char[lane][index]));
                        end
                        if (seg_mark[lane][k] != tx_mark[lane][index]) begin
                            fail($sformatf("lane %0d character %0d: mark %0d, expected %0d",
                                           lane, index, seg_mark[lane][k], tx_mark[lane][index]));
                        end
                        if (seg_mark[lane][k]) begin
                            marks_seen++;
                        end
                        if (check_latency) begin
                            int latency;

                            latency = int'(seg_cycle[k] - tx_last_cycle[lane][index]);
                            if (latency > max_latency) begin
                                max_latency = latency;
                            end
                            if (latency > LATENCY_LIMIT) begin
                                fail($sformatf("lane %0d character %0d: latency %0d cycles", lane, index, latency));
                            end
                        end
                        chars_checked++;
                    end
                end
            end
            search_from = start + length;
            segments++;
            $display("cycle %0d: segment %0d of %0d characters from character %0d, lanes %b",
                     cycle, segments, length, start, segment_active);
        end

        for (int lane = 0; lane < LANES; lane++) begin
            seg_char[lane].delete();
            seg_mark[lane].delete();
            if (lock_dropped_since_slip[lane]) begin
                slip_index[lane] = -1;
                lock_dropped_since_slip[lane] = 1'b0;
            end
        end
        seg_cycle.delete();
    endtask

    task automatic monitor();
        logic [LANES-1:0] active;

        active = active_lanes();

        // Valids of the active lanes move together, idle lanes stay low
        if ((lane_valid & ~active) != 0) begin
            fail($sformatf("valid on an inactive lane: %b", lane_valid));
        end
        if ((lane_valid & active) != 0 && (lane_valid & active) != active) begin
            fail($sformatf("active lanes' valids differ: %b", lane_valid));
        end
        if (lane_valid[0]) begin
            segment_active = active;
            for (int lane = 0; lane < LANES; lane++) begin
                seg_char[lane].push_back(lane_char[lane*CHAR_BITS +: CHAR_BITS]);
                seg_mark[lane].push_back(lane_mark[lane]);
            end
            seg_cycle.push_back(cycle);
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (!lane_valid[lane] && (lane_char[lane*CHAR_BITS +: CHAR_BITS] != 0 || lane_mark[lane])) begin
                fail($sformatf("lane %0d: character or mark without valid", lane));
            end
        end

        // Status
        for (int lane = 0; lane < LANES; lane++) begin
            if (stat_block_fail[lane]) begin
                block_fails[lane]++;
            end
            if (locked_last[lane] && !stat_locked[lane]) begin
                if (active[lane] && cycle - last_restart > 3) begin
                    fail($sformatf("lane %0d lost lock without a deskew restart", lane));
                end
                lock_drops[lane]++;
                lock_dropped_since_slip[lane] = slip_index[lane] >= 0;
                $display("cycle %0d: lane %0d lost lock", cycle, lane);
            end
            if (!locked_last[lane] && stat_locked[lane]) begin
                if (words_at_lock[lane] < 0) begin
                    words_at_lock[lane] = words_given[lane];
                    if (lock_due[lane] >= 0 && words_given[lane] > lock_due[lane]) begin
                        fail($sformatf("lane %0d locked after %0d valid words, due by %0d",
                                       lane, words_given[lane], lock_due[lane]));
                    end
                end
                $display("cycle %0d: lane %0d locked after %0d valid words", cycle, lane, words_given[lane]);
            end
        end
        if (rx_locked != stat_locked) begin
            fail("rx_locked and stat_locked differ");
        end
        locked_last = stat_locked;
        if (stat_deskew_error) begin
            deskew_errors++;
        end

        // A restart ends the segment after the character already in the
        // north register.
        if (pending_break != 0) begin
            pending_break--;
            if (pending_break == 0) begin
                close_segment();
            end
        end
        if (dut.deskew_restart) begin
            pending_break = 1;
            last_restart = cycle;
        end
    endtask

    always @(posedge clk) begin
        if (rst_core_n) begin
            monitor();
        end
        mode_registered <= dut.three_lane;
        mode_three_lane <= mode_registered;
        cycle <= cycle + 1;
    end

    // ----------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic expect_locked(input logic [LANES-1:0] lanes, input string when);
        if ((stat_locked & lanes) != lanes) begin
            fail($sformatf("%s: lanes locked %b, expected %b", when, stat_locked, lanes));
        end
    endtask

    task automatic summary_line();
        $display("summary: test %s N=%0d: %0d segments, %0d characters checked, %0d marks, block fails %0d/%0d/%0d/%0d, corrupted %0d/%0d/%0d/%0d, cut %0d, deskew errors %0d, lock drops %0d/%0d/%0d/%0d, max latency %0d",
                 test_name, ALIGN_CANDIDATES, segments, chars_checked, marks_seen,
                 block_fails[0], block_fails[1], block_fails[2], block_fails[3],
                 corrupted_blocks[0], corrupted_blocks[1], corrupted_blocks[2], corrupted_blocks[3],
                 cut_blocks, deskew_errors, lock_drops[0], lock_drops[1], lock_drops[2], lock_drops[3],
                 max_latency);
    endtask

    initial begin
        int run_cycles;
        int lock_words;
        int deskew_errors_before;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "basic";
        end
        rate_percent = 60;
        corrupt_percent = 0;
        check_latency = 1'b0;
        slip_lane = -1;
        for (int lane = 0; lane < LANES; lane++) begin
            lead_bits[lane] = $urandom_range(0, 20 * CHAR_BITS);
            slip_index[lane] = -1;
            words_at_lock[lane] = -1;
            lock_due[lane] = -1;
        end

        case (test_name)
            "basic": begin
                corrupt_percent = 8;
            end
            "latency": begin
                // Same word boundary on every lane, so no lane waits for another
                int offset;

                offset = $urandom_range(0, CHAR_BITS - 1);
                rate_percent = 100;
                check_latency = 1'b1;
                for (int lane = 0; lane < LANES; lane++) begin
                    lead_bits[lane] = offset;
                end
            end
            "slip": begin
                slip_lane = $urandom_range(0, LANES - 1);
            end
            "skew": begin
                // Lane 3 trails lane 0 by exactly 60 characters
                rate_percent = 100;
                lead_bits[0] = 0;
                lead_bits[1] = 17 * CHAR_BITS;
                lead_bits[2] = 40 * CHAR_BITS;
                lead_bits[3] = 60 * CHAR_BITS;
            end
            "overskew": begin
                rate_percent = 100;
                lead_bits[0] = 0;
                lead_bits[1] = 0;
                lead_bits[2] = 0;
                lead_bits[3] = 70 * CHAR_BITS;
            end
            "three": begin
                corrupt_percent = 4;
            end
            default: begin
                $fatal(1, "unknown test %s", test_name);
            end
        endcase

        for (int lane = 0; lane < LANES; lane++) begin
            for (int b = 0; b < lead_bits[lane]; b++) begin
                line_bits[lane].push_back(1'($urandom()));
            end
            bits_added[lane] = lead_bits[lane];
        end
        $display("test %s N=%0d rate %0d%% lead bits %0d %0d %0d %0d", test_name, ALIGN_CANDIDATES,
                 rate_percent, lead_bits[0], lead_bits[1], lead_bits[2], lead_bits[3]);

        // Reset
        cfg_three_lane = (test_name == "three");
        wait_cycles(12);
        if ($isunknown({rx_locked, lane_valid, lane_mark, lane_char, stat_locked, stat_block_fail,
                        stat_deskew_error, scan_out})) begin
            fail("an output is unknown in reset");
        end
        rst_core_n = 1'b1;
        wait_cycles(2);

        // With one group, a lane must lock at the end of the first block
        // whose start arrives after the window has filled.
        repeat (4) begin
            send_block();
        end
        if (ALIGN_CANDIDATES == CHAR_BITS && corrupt_percent == 0) begin
            for (int lane = 0; lane < LANES; lane++) begin
                int first;

                first = 0;
                while (!((tx_char[lane][first] == CHAR_SB_START || tx_char[lane][first] == CHAR_B_START) &&
                         tx_last_bit[lane][first] >= 2 * CHAR_BITS)) begin
                    first++;
                end
                first++;
                while (!(tx_char[lane][first] == CHAR_SB_START || tx_char[lane][first] == CHAR_B_START)) begin
                    first++;
                end
                lock_due[lane] = int'(tx_last_bit[lane][first - 1] / CHAR_BITS) + 1 + LOCK_SLACK;
            end
        end

        feeding = 1'b1;

        // Lock must come within ceil(18 / N) groups of 144 valid words.
        // A corrupted block can cost a lane another round of the search.
        lock_words = (CHAR_BITS + ALIGN_CANDIDATES - 1) / ALIGN_CANDIDATES * GROUP_WORDS;
        run_cycles = (corrupt_percent > 0 ? 3 : 1) * lock_words * 100 / rate_percent + 200;
        wait_cycles(run_cycles);
        expect_locked(active_lanes(), "after the lock time");
        if (corrupt_percent == 0) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (active_lanes()[lane] && words_at_lock[lane] > lock_words + LOCK_SLACK) begin
                    fail($sformatf("lane %0d locked after %0d valid words", lane, words_at_lock[lane]));
                end
            end
        end
        if ($isunknown({rx_locked, lane_valid, lane_mark, lane_char, stat_locked, stat_block_fail, stat_deskew_error})) begin
            fail("an output is unknown after reset");
        end

        case (test_name)
            "basic", "latency", "skew": begin
                wait_cycles(600);
                deskew_errors_before = deskew_errors;
                wait_cycles(3000);
                // One short of the lock loss count, in a row
                if (test_name == "basic") begin
                    force_corrupt[1] = LOCK_LOSS - 1;
                end
                wait_cycles(3000);
                if (deskew_errors != deskew_errors_before) begin
                    fail($sformatf("%0d deskew errors with every lane locked", deskew_errors - deskew_errors_before));
                end
                // Let the current segment end
                cut_next = (test_name == "basic");
                wait_cycles(600);
                expect_locked(4'b1111, "at the end");
            end
            "slip": begin
                wait_cycles(1200);
                slip_bit(slip_lane);
                wait_cycles(2500);
                expect_locked(4'b1111, "after the slip");
                if (lock_drops[slip_lane] != 1) begin
                    fail($sformatf("lane %0d dropped lock %0d times after the slip", slip_lane, lock_drops[slip_lane]));
                end
                wait_cycles(1500);
            end
            "overskew": begin
                deskew_errors_before = deskew_errors;
                wait_cycles(3000);
                if (deskew_errors - deskew_errors_before < 5) begin
                    fail($sformatf("only %0d deskew errors at 70 characters of skew", deskew_errors - deskew_errors_before));
                end
            end
            "three": begin
                if (stat_locked[3]) begin
                    fail("lane 3 locked in three-lane mode");
                end
                wait_cycles(3000);
                cfg_three_lane = 1'b0;
                wait_cycles(run_cycles + 3000);
                expect_locked(4'b1111, "after leaving three-lane mode");
                cfg_three_lane = 1'b1;
                wait_cycles(3000);
                if (stat_locked[3]) begin
                    fail("lane 3 still locked after three-lane mode came back");
                end
            end
            default: begin
            end
        endcase

        feeding = 1'b0;
        wait_cycles(20);
        close_segment();

        // Overall expectations
        if (test_name == "overskew") begin
            if (chars_checked != 0) begin
                fail("characters left the partition beyond the largest skew");
            end
        end else begin
            if (chars_checked < 3000) begin
                fail($sformatf("only %0d characters checked", chars_checked));
            end
        end
        if (test_name == "basic" || test_name == "latency" || test_name == "skew") begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lock_drops[lane] != 0) begin
                    fail($sformatf("lane %0d dropped lock %0d times", lane, lock_drops[lane]));
                end
            end
        end
        if (test_name == "basic" || test_name == "three") begin
            if (marks_seen == 0) begin
                fail("no failed-block mark was seen");
            end
        end

        summary_line();
        if (errors == 0) begin
            $display("PASS rxport_tb %s", test_name);
        end else begin
            $error("FAIL rxport_tb %s: %0d errors", test_name, errors);
        end
        $finish;
    end

endmodule
