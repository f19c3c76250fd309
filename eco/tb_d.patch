# ====================================================================
# tb_d.patch  revision D: idle port hold, relock and sink decode tests
# ====================================================================

--- a/tb/rtmr_tb.sv
+++ b/tb/rtmr_tb.sv
@@ -26,11 +26,17 @@
     localparam int LOCK_WORDS       = ALIGN_GROUPS * GROUP_WORDS;
     localparam int LOCK_PIPELINE    = 12;
 
+    // A lane locks within this many valid words of a lock loss, with its
+    // candidates cleared as at reset (the specification, 8.2)
+    localparam int RELOCK_WORDS = 288;
+
     localparam logic [6:0] TARGET_ADDRESS = 7'h2A;
 
-    // A configuration word reaches the core within this many cycles of
-    // the end of its write or housekeeping reset.
-    localparam int CFG_SETTLE = 400;
+    // A configuration word reaches the core within 400 cycles of the end
+    // of its write or housekeeping reset, and the selector reads a new
+    // PORT_SELECT REQUEST_CYCLES after the core-side copy (8.1).
+    localparam int REQUEST_CYCLES = 5;
+    localparam int CFG_SETTLE     = 400 + REQUEST_CYCLES;
 
     localparam logic [7:0] REG_PORT_SELECT    = 8'h02;
     localparam logic [7:0] REG_ELASTIC_START  = 8'h04;
@@ -535,6 +541,10 @@
     int         drop_count;
     int         latency_max;
     int         latency_samples;
+    int         sink_blocks;
+    int         sink_clean;
+    int         sink_moved       [LANES];
+    int         lane_delta       [LANES];
     bit         latency_check;
     int         window_start;
     int         window_end;
@@ -856,6 +866,7 @@
             lane_error(lane, $sformatf("start character does not match block %0d", block));
         end
         delta = lane_gaps_out[lane] - block_gaps[port][block];
+        lane_delta[lane] = delta;
         if (delta < -1 || delta > 1) begin
             lane_error(lane, $sformatf("%0d gaps sent for a block of %0d", lane_gaps_out[lane], block_gaps[port][block]));
         end
@@ -903,6 +914,7 @@
         int     next = (block + 1) % LOOP_BLOCKS;
         int     delta = lane_gaps_out[lane] - gaps;
 
+        lane_delta[lane] = delta;
         if (char != stream_char(port, lane, base + 1 + gaps)) begin
             lane_error(lane, $sformatf("merged block starts its data with %05h, expected %05h",
                                        char, stream_char(port, lane, base + 1 + gaps)));
@@ -947,6 +959,7 @@
 
     // A block that ends in filler right after its start and gaps
     function automatic void pad_from_start(int lane, logic [17:0] char);
+        lane_delta[lane] = 0;
         if (lane_sync[lane] == 0) begin
             lane_block[lane] = lane_next_block[lane];
             lane_base[lane] = lane_next_base[lane];
@@ -1041,6 +1054,11 @@
             lane_error(lane, $sformatf("decoder verdict %0d on a %s block", verdict,
                                        lane_padding[lane] ? "filled" : (lane_forced[lane] ? "forced" : "clean")));
         end
+        if (lane_merged[lane] == 0) begin
+            sink_blocks++;
+            if (verdict == 0) sink_clean++;
+            if (verdict == 0 && lane_delta[lane] != 0) sink_moved[lane]++;
+        end
         if (lane_forced[lane] && lane == 0) forced_marked++;
         if (lane_forced[lane]) forced_seen[port][lane]++;
         if (lane == 0) blocks_checked++;
@@ -1241,7 +1259,6 @@
                                   port, lane, line_offset[port][lane], stream_words[port][lane],
                                   LOCK_WORDS + LOCK_PIPELINE));
         end
-        search_corrupted[port][lane] = 1'b0;
         if (cold_lock_first[port][lane] >= 0) begin
             if (stream_words[port][lane] < cold_lock_first[port][lane] ||
                 stream_words[port][lane] > cold_lock_last[port][lane]) begin
@@ -1256,6 +1273,40 @@
             bench_error($sformatf("port %0d lane %0d (offset %0d, group %0d) locks after only %0d words",
                                   port, lane, line_offset[port][lane], group, search_words[port][lane]));
         end
+        if (lock_dropped[port][lane]) check_relock(port, lane);
+        search_corrupted[port][lane] = 1'b0;
+    endfunction
+
+    // After a lock loss every candidate starts clear, so the lane needs a
+    // start character and a whole block at its offset before it locks
+    // again, and locks within RELOCK_WORDS. Words are counted at the pins
+    // from the fall of rx_locked, which the pipeline delays as much as
+    // the rise, and a split character or the 16-of-27 pattern moves the
+    // count by a word or two.
+    localparam int BLOCK_LEAST = 63;
+    localparam int COUNT_SLACK = 3;
+
+    int lock_dropped [PORTS][LANES];
+    int relock_words [PORTS][LANES];
+    int relocks;
+    int relock_least;
+    int relock_most;
+
+    function automatic void check_relock(int port, int lane);
+        int words = stream_words[port][lane];
+        lock_dropped[port][lane] = 0;
+        relock_words[port][lane] = words;
+        relocks++;
+        if (words < relock_least) relock_least = words;
+        if (words > relock_most && !search_corrupted[port][lane]) relock_most = words;
+        if (words < BLOCK_LEAST - COUNT_SLACK) begin
+            bench_error($sformatf("port %0d lane %0d (offset %0d) locks again %0d words after its lock fell, before a whole block",
+                                  port, lane, line_offset[port][lane], words));
+        end
+        if (words > RELOCK_WORDS + LOCK_PIPELINE && !search_corrupted[port][lane]) begin
+            bench_error($sformatf("port %0d lane %0d (offset %0d) locks again %0d words after its lock fell, bound %0d",
+                                  port, lane, line_offset[port][lane], words, RELOCK_WORDS));
+        end
     endfunction
 
     // A lane whose stream starts from idle, with group 0 searching and an
@@ -1274,6 +1325,24 @@
     // ================================================================
     logic [71:0] tx_sample;
 
+    // The output registers load at the rising edge that ends a take
+    // (4.4), so tx_data holds from each falling edge to the next rising
+    // edge.
+    logic [71:0] tx_falling;
+    bit          tx_falling_seen;
+
+    always @(negedge clk_core) begin
+        tx_falling = tx_data;
+        tx_falling_seen = 1'b1;
+    end
+
+    always @(posedge clk_core) begin
+        if (tx_falling_seen && tx_data !== tx_falling) begin
+            bench_error($sformatf("tx_data changed from %018h to %018h between a falling and a rising edge",
+                                  tx_falling, tx_data));
+        end
+    end
+
     always @(posedge clk_core) begin
         cycle = cycle + 1;
         cycle_time[history_slot(cycle)] = $realtime;
@@ -1311,7 +1380,9 @@
             for (int lane = 0; lane < LANES; lane++) begin
                 if (lock_last[port][lane] && !rx_locked[port][lane] && rst_core_n) begin
                     lock_drops[port][lane]++;
+                    lock_dropped[port][lane] = 1;
                 end
+                if (!rst_core_n) lock_dropped[port][lane] = 0;
                 // A netlist starts from random state, so a lock seen
                 // before the first reset has acted is not judged.
                 if (!lock_last[port][lane] && rx_locked[port][lane] && rst_core_n && core_reset_cycles > 2) begin
@@ -1610,10 +1681,15 @@
         drop_count = 0;
         latency_max = 0;
         latency_samples = 0;
+        sink_blocks = 0;
+        sink_clean = 0;
         latency_check = 1'b0;
         window_start = 0;
         window_end = 0;
         for (int group = 0; group < ALIGN_GROUPS; group++) locks_by_group[group] = 0;
+        relocks = 0;
+        relock_least = 32'h7FFF_FFFF;
+        relock_most = 0;
         for (int port = 0; port < PORTS; port++) begin
             rx_data[port] = '0;
             rx_valid[port] = '0;
@@ -1626,6 +1702,8 @@
                 garbage_lane[port][lane] = 1'b0;
                 lock_drops[port][lane] = 0;
                 lock_rise_cycle[port][lane] = 0;
+                lock_dropped[port][lane] = 0;
+                relock_words[port][lane] = -1;
                 forced_seen[port][lane] = 0;
                 search_words[port][lane] = 0;
                 stream_words[port][lane] = 0;
@@ -1652,6 +1730,8 @@
             pattern_state[lane] = '0;
             delivered[lane] = 0;
             splice_take[lane] = 0;
+            sink_moved[lane] = 0;
+            lane_delta[lane] = 0;
         end
     endtask
 
@@ -1690,7 +1770,7 @@
         // deskew and link_training take them to about 245 and 280 us.
         case (test_name)
             "reset_hk":      watchdog_us = 900.0;
-            "port_switch":   watchdog_us = 500.0;
+            "port_switch":   watchdog_us = 700.0;
             "irq":           watchdog_us = 2000.0;
             "deskew":        watchdog_us = 350.0;
             "link_training": watchdog_us = 350.0;
@@ -1771,7 +1851,8 @@
     // Runs
     // ================================================================
     // Selected with +test=NAME. Every run also checks each output lane
-    // on every take against the source streams.
+    // on every take against the source streams, and in revision D that
+    // tx_data changes only at rising edges of clk_core.
     //
     //   Run             Checks
     //   --------------  ------------------------------------------------------
@@ -1797,13 +1878,23 @@
     //                   old block ending in each elastic slot, a switch
     //                   asked after the old port ran the buffer dry and
     //                   filled at the new port's rate with the takes held,
-    //                   a switch away from a stopped port, a stalled port
+    //                   a switch away from a stopped port, a stalled port;
+    //                   revision D: the switch to 3 after it was held since
+    //                   power-up, with a failed block and no deskew error
+    //                   counted while held, a cancel with the current port
+    //                   running in step 1, a core reset while a port is held
+    //                   and a switch to it after, and at full rate the new
+    //                   port's SB_START beside the old port's next start,
+    //                   taken with no GAP between the blocks
     //   switch_cut      the first, parity and cancel cases of port_switch
     //   switch_stopped  the stopped port and the stall of port_switch
     //   switch_silent   the silent-port switches of port_switch
     //   switch_dry      the switch after the buffer ran dry
     //   bit_slip        R5: slip on a locked lane, relock, others unaffected,
-    //                   every lane through every offset
+    //                   every lane through every offset; revision D: the
+    //                   first slip on a lane of held port 2, four more slips
+    //                   of every lane at 48 Gbps, and every relock after a
+    //                   whole block and within 288 valid words
     //   deskew          R6: skew 60, skew 70, dead lane, three-lane mode;
     //                   revision C: IRQ_STATUS bit 1 after deskew errors,
     //                   its clear, and ctl_irq_n with it enabled
@@ -1819,14 +1910,18 @@
     //                   reset and a housekeeping reset in traffic with a
     //                   read from the first cycle after, and an event lost
     //                   to a core reset before it was sent; revision C1:
-    //                   REVISION 0x04, the re-arm of ctl_irq_n after
+    //                   the re-arm of ctl_irq_n after
     //                   IRQ_STATUS writes and its absence after IRQ_MASK
     //                   writes, compared with the model at every edge,
     //                   writes in consecutive transactions, a housekeeping
     //                   reset in the pulse, and a failed block in the cycle
-    //                   of a status acknowledge and one core cycle before
-    //   elastic_fast    source 0.5% faster than the takes, gaps dropped
-    //   elastic_slow    source 0.5% slower than the takes, gaps added
+    //                   of a status acknowledge and one core cycle before;
+    //                   revision D: REVISION 0x05
+    //   elastic_fast    source 0.5% faster than the takes, gaps dropped;
+    //                   revision D: every block decodes at the sink, one
+    //                   with a dropped gap at least on every lane
+    //   elastic_slow    source 0.5% slower than the takes, gaps added;
+    //                   revision D: as elastic_fast, with added gaps
     //   link_training   SCDC requests on channel 4, LTP_CTRL, vendor writes;
     //                   revision C: IRQ_STATUS bit 3 after request changes,
     //                   its clear, and ctl_irq_n with it enabled
@@ -2617,7 +2712,10 @@
 
     // The switch is cancelled by writing PORT_SELECT back while the old
     // block is held open, and the other port's SB_STARTs pass meanwhile.
-    task automatic switch_cancel(int old, int other);
+    // With run_chars, the old port sends that many more characters of
+    // its block while the request to the other port is in force, which a
+    // current port does with its outputs live (8.1).
+    task automatic switch_cancel(int old, int other, int run_chars = 0);
         int     switches = switch_count;
         int     gaps = fill_gaps;
         int     padded = padded_count;
@@ -2628,6 +2726,16 @@
         passed = emitted[other][0];
         hk_reset(other);
         wait_cycles(CFG_SETTLE);
+        if (run_chars > 0) begin
+            @(negedge clk_core);
+            source_mode[old] = 1;
+            wait_position(old, 20 + run_chars);
+            source_mode[old] = 0;
+            wait_cycles(CFG_SETTLE);
+            if (block_base(old, block_of(old, emitted[old][0])) != base) begin
+                bench_error($sformatf("port %0d left its block at stream index %0d during the cancelled switch", old, base));
+            end
+        end
         select_port(old, 1'b1);
         wait_cycles(CFG_SETTLE);
         if (next_super_start(other, passed) >= emitted[other][0]) begin
@@ -2957,24 +3065,165 @@
         bench_error($sformatf("port %0d never reached position %0d of a super block's first block", port, position));
     endtask
 
+    // ----------------------------------------------------------------
+    // port_switch, revision D: idle port hold
+    // ----------------------------------------------------------------
+    // A port that is neither current nor requested is held (8.1). Its
+    // lanes stay locked, its deskew runs on and its status outputs stay
+    // live, and a request brings its characters back before the selector
+    // reads it. The bench notes the last cycle in which each port was
+    // selected or on the output.
+    localparam int HELD_LONG = 2000;
+
+    int         last_requested [PORTS];
+    logic [7:0] deskew_setup;
+
+    always @(posedge clk_core) begin
+        for (int port = 0; port < PORTS; port++) begin
+            if (port == cfg_port || (lane_any_block[0] && port == lane_port[0])) last_requested[port] = cycle;
+        end
+    end
+
+    // DESKEW_ERRORS_P once the ports have locked at power-up
+    task automatic note_deskew_errors(int port);
+        logic [7:0] data[$];
+        core_clock_run = 1'b0;
+        reg_read_bytes(REG_DESKEW_ERRORS + 8'(port), 1, data);
+        core_clock_run = 1'b1;
+        deskew_setup = data[0];
+    endtask
+
+    // A switch in mid-block to a port held since power-up. One block of
+    // its lane 2 fails while it is held, which BLOCK_ERRORS_P counts
+    // alone, and its deskew counts no error. Its characters then follow
+    // the splice on every lane.
+    task automatic held_switch(int old, int port);
+        logic [7:0] data[$];
+        longint     failed;
+        int         waited = 0;
+        int         held = cycle - last_requested[port];
+
+        if (held < HELD_LONG) begin
+            bench_error($sformatf("port %0d selected %0d cycles before its switch, not held long", port, held));
+        end
+        failed = block_of(port, emitted[port][2]) + 2;
+        corrupt(port, 2, failed, 20, 18'h00040);
+        while (emitted[port][2] < block_base(port, failed + 1) + 4 && waited < 1000) begin
+            @(posedge clk_core);
+            waited++;
+        end
+        wait_cycles(400);
+
+        // DESKEW_ERRORS_P on to BLOCK_ERRORS_3 in one read
+        core_clock_run = 1'b0;
+        reg_read_bytes(REG_DESKEW_ERRORS + 8'(port), 8 - port, data);
+        core_clock_run = 1'b1;
+        if (data[0] !== deskew_setup) begin
+            bench_error($sformatf("held port %0d: DESKEW_ERRORS_%0d went from %0d to %0d", port, port, deskew_setup, data[0]));
+        end
+        for (int other = 0; other < PORTS; other++) begin
+            logic [7:0] count = data[4 - port + other];
+            if (count !== (other == port ? 8'h01 : 8'h00)) begin
+                bench_error($sformatf("held port %0d: BLOCK_ERRORS_%0d reads %0d, expected %0d", port, other, count,
+                                      other == port ? 1 : 0));
+            end
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (lock_drops[port][lane] != 0) bench_error($sformatf("held port %0d lane %0d lost its lock", port, lane));
+        end
+        held = cycle - last_requested[port];
+        switch_in_block(old, port);
+        if (lane_port[0] == port) begin
+            $display("switch to port %0d after %0d cycles held", port, held);
+            held_switches++;
+        end
+    endtask
+
+    // A core reset while a port is held. Every port locks again, the held
+    // one while it is held again, the output starts again on the selected
+    // port, and a switch in mid-block then carries the held port's
+    // characters after the splice.
+    task automatic reset_held(int old, int port);
+        core_reset(40);
+        wait_output(6000);
+        wait_locked(port, 4'hF);
+        wait_blocks(2);
+        if (lane_port[0] != old) bench_error($sformatf("output on port %0d after the core reset, port %0d selected", lane_port[0], old));
+        switch_in_block(old, port);
+        if (lane_port[0] == port) held_switches++;
+    endtask
+
+    int held_switches;
+
+    // The new port's SB_START reaches the selector in the cycle of the old
+    // port's next start, so step 2 is empty (4.1): that SB_START is taken
+    // and no GAP goes between the blocks. Both ports and the takes run at
+    // full rate, where a deskew word's partner always comes a cycle after
+    // its first character, so characters that leave the pins together
+    // reach the selector together.
+    int same_cycle_switches;
+
+    task automatic switch_same_cycle(int old, int port);
+        int     switches = switch_count;
+        longint base;
+        longint next;
+        longint aligned;
+
+        hold_port(old, 20, base);
+        next = block_base(old, block_of(old, base) + 1);
+        hk_reset(port);
+        wait_cycles(CFG_SETTLE);
+        source_mode[port] = 2;
+        take_every = 1'b1;
+        release_aligned(old, port, int'(next - base) - 20, aligned);
+        source_mode[old] = 2;
+        wait_port(port, 4000);
+        if (arrival(port, aligned) < 0 || arrival(port, aligned) != arrival(old, next)) begin
+            bench_error($sformatf("port %0d's SB_START left the pins at cycle %0d, port %0d's next start at cycle %0d",
+                                  port, arrival(port, aligned), old, arrival(old, next)));
+        end else if (check_one_switch(old, port, switches)) begin
+            if (switch_restarted || switch_old_base != base || switch_old_forced || switch_base != aligned || switch_gaps != 0) begin
+                bench_error($sformatf("switch with port %0d's SB_START beside port %0d's next start lands on stream index %0d (%0d expected) after %0d GAP",
+                                      port, old, switch_base, aligned, switch_gaps));
+            end else begin
+                same_cycle_switches++;
+            end
+        end
+
+        // back to 48 Gbps
+        @(negedge clk_core);
+        source_mode[old] = 1;
+        source_mode[port] = 1;
+        source_accum[old] = source_accum[port];
+        set_take(16, 27);
+        wait_blocks(2);
+    endtask
+
     task automatic run_port_switch();
         int dry;
 
+        held_switches = 0;
+        same_cycle_switches = 0;
         switch_setup();
+        note_deskew_errors(3);
         switch_review(0, 1);
         switch_in_block(1, 2);
         switch_in_block(2, 0);
-        switch_in_block(0, 3);
+        held_switch(0, 3);
         switch_at_parity(3, 1);
         switch_cancel(1, 2);
+        switch_cancel(1, 0, 10);
         watch_elastic_errors();
         switch_silent_slots(1, 2);
         dry = lane_port[0];
         switch_dry(dry, 3);
         switch_stopped(3, 0);
         stall_selected(0, dry == 1 ? 2 : 1);
-        if (review_landed != 1 || parity_landed != 1 || cancelled != 1 || stopped_switches != 1 || stalls != 1 ||
-            silent_slots != 3 || dry_switches != 1 || switch_count != 7 + silent_switches) begin
+        reset_held(0, dry == 1 ? 2 : 1);
+        switch_same_cycle(dry == 1 ? 2 : 1, 0);
+        if (review_landed != 1 || parity_landed != 1 || cancelled != 2 || stopped_switches != 1 || stalls != 1 ||
+            silent_slots != 3 || dry_switches != 1 || held_switches != 2 || same_cycle_switches != 1 ||
+            switch_count != 9 + silent_switches) begin
             bench_error("not every switch case landed");
         end
         for (int lane = 1; lane < LANES; lane++) begin
@@ -3050,6 +3299,17 @@
             waited++;
         end
         if (!rx_locked[2][1]) bench_error("lane 1 of port 2 did not lock again");
+
+        // Port 2 is neither selected nor requested, so it is held, and its
+        // lane 1 had been locked with the candidate bank's clock stopped
+        // since power-up. The relock is judged by check_relock.
+        wait_cycles(2);
+        if (relocks != 1 || relock_words[2][1] < 0) begin
+            bench_error($sformatf("%0d relocks measured after the slip on the held port 2", relocks));
+        end else begin
+            $display("lane 1 of held port 2 locks again %0d valid words after its lock fell, bound %0d",
+                     relock_words[2][1], RELOCK_WORDS);
+        end
         wait_blocks(2);
         for (int port = 0; port < PORTS; port++) begin
             for (int lane = 0; lane < LANES; lane++) begin
@@ -3099,12 +3359,34 @@
         take_every = 1'b1;
         for (int port = 0; port < PORTS; port++) source_mode[port] = 2;
         for (sweep_pass = 0; sweep_pass < 2; sweep_pass++) sweep_offsets(18);
+
+        // Four more slips of every lane at 48 Gbps, where a lock or a lock
+        // loss can fall in a cycle without a word. The bank must still be
+        // cleared before it tests the next word. The cycle limits of the
+        // sweep are doubled, since a word comes in at least every other
+        // cycle.
         for (int port = 0; port < PORTS; port++) source_mode[port] = 1;
+        sweep_stretch = 2;
+        sweep_offsets(4);
+        sweep_stretch = 1;
         set_take(16, 27);
         wait_cycles(1500);
         checker_quiet = 1'b0;
         for (int lane = 0; lane < LANES; lane++) lane_restart(lane, LANE_RESYNC);
         wait_blocks(4);
+
+        // every lock loss of the run is followed by a relock
+        begin
+            int drops = 0;
+            for (int port = 0; port < PORTS; port++) begin
+                for (int lane = 0; lane < LANES; lane++) drops += lock_drops[port][lane];
+            end
+            $display("relocks: %0d after %0d lock losses, at least %0d valid words, at most %0d where no header was corrupted, bound %0d",
+                     relocks, drops, relock_least, relock_most, RELOCK_WORDS);
+            if (relocks != drops || relocks < 2 + (2 * 18 + 4) * PORTS * LANES) begin
+                bench_error($sformatf("%0d relocks after %0d lock losses", relocks, drops));
+            end
+        end
     endtask
 
     // ----------------------------------------------------------------
@@ -3128,6 +3410,7 @@
     longint      sweep_earliest[PORTS][LANES];
     longint      sweep_deadline[PORTS][LANES];
     int          sweep_pass;
+    int          sweep_stretch = 1;
 
     localparam int RELOCK_LAG = 12;
     int          sweep_early;
@@ -3226,7 +3509,7 @@
                     plan_relock(port, lane);
                     sweep_since[port][lane] = 0;
                     sweep_step[port][lane] = SWEEP_RELOCK;
-                end else if (sweep_since[port][lane] > 600) begin
+                end else if (sweep_since[port][lane] > 600 * sweep_stretch) begin
                     bench_error($sformatf("port %0d lane %0d kept its lock after a slip to offset %0d",
                                           port, lane, line_offset[port][lane]));
                     sweep_step[port][lane] = SWEEP_DONE;
@@ -3244,16 +3527,16 @@
                 end else if (rx_locked[port][lane]) begin
                     sweep_drops[port][lane] = lock_drops[port][lane];
                     sweep_since[port][lane] = 0;
-                    sweep_hold[port][lane] = 300;
+                    sweep_hold[port][lane] = 300 * sweep_stretch;
                     if (sweep_slips[port][lane] % 6 == 1) begin
                         longint next = block_of(port, emitted[port][lane]) + 2;
                         for (int k = 0; k < 7; k++) begin
                             if (k != 3) corrupt(port, lane, next + k, 1 + block_gaps[port][int'((first_block[port] + (next + k) % LOOP_BLOCKS) % LOOP_BLOCKS)] + 20, 18'h00010);
                         end
-                        sweep_hold[port][lane] = 11 * 66;
+                        sweep_hold[port][lane] = 11 * 66 * sweep_stretch;
                     end
                     sweep_step[port][lane] = SWEEP_HOLD;
-                end else if (sweep_since[port][lane] > 3 * LOCK_WORDS) begin
+                end else if (sweep_since[port][lane] > 3 * LOCK_WORDS * sweep_stretch) begin
                     bench_error($sformatf("port %0d lane %0d did not lock again at offset %0d",
                                           port, lane, line_offset[port][lane]));
                     sweep_step[port][lane] = SWEEP_DONE;
@@ -3455,7 +3738,7 @@
     // accesses with the core clock stopped unless a case needs the core.
     localparam logic [7:0] REG_DEVICE_ID = 8'h00;
     localparam logic [7:0] DEVICE_ID     = 8'h4D;
-    localparam logic [7:0] REVISION_C1   = 8'h04;
+    localparam logic [7:0] REVISION_D    = 8'h05;
 
     // The pulse of a failed block leaves the partition five core cycles
     // after the cycle in which the block's last character is on the pins:
@@ -4121,9 +4404,9 @@
         source_mode[2] = 2;
         reg_read_bytes(REG_DEVICE_ID, 2, data);
         $display("DEVICE_ID 0x%02h, REVISION 0x%02h", data[0], data[1]);
-        if (data[0] !== DEVICE_ID || data[1] !== REVISION_C1) begin
+        if (data[0] !== DEVICE_ID || data[1] !== REVISION_D) begin
             bench_error($sformatf("DEVICE_ID and REVISION read 0x%02h 0x%02h, expected 0x%02h 0x%02h",
-                                  data[0], data[1], DEVICE_ID, REVISION_C1));
+                                  data[0], data[1], DEVICE_ID, REVISION_D));
         end
         write_reg(REG_IRQ_STATUS, 8'hFF);
         expect_reg(REG_IRQ_STATUS, 8'h00, 8'hFF, "IRQ_STATUS written with 0xFF");
@@ -4283,6 +4566,7 @@
         int         adds_before;
         int         drops_before;
         logic [7:0] data[$];
+        string      moved;
 
         set_sources(1);
         if (direction > 0) set_take(16000, 27135);
@@ -4316,6 +4600,20 @@
                 bench_error($sformatf("DROP_COUNT reads %0d, the bench counted %0d to %0d", data[1], drops_before, drop_count));
             end
         end
+
+        // Every block at the sink decodes clean, those with a gap added or
+        // dropped on every lane included. No block of these runs is marked
+        // or cut.
+        moved = direction > 0 ? "dropped" : "added";
+        $display("sink: %0d of %0d blocks decode clean, with a gap %s on lanes 0 to 3 in %0d %0d %0d %0d of them",
+                 sink_clean, sink_blocks, moved, sink_moved[0], sink_moved[1], sink_moved[2], sink_moved[3]);
+        if (sink_blocks < 4 * blocks_checked || sink_clean != sink_blocks) begin
+            bench_error($sformatf("%0d of %0d blocks decode clean at the sink, %0d checked on lane 0",
+                                  sink_clean, sink_blocks, blocks_checked));
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+            if (sink_moved[lane] == 0) bench_error($sformatf("no block with a gap %s on lane %0d", moved, lane));
+        end
     endtask
 
     function automatic void check_elastic_counts(int direction);
