# ====================================================================
# rtl_d.patch  revision D: power gating, idle port hold, ID 0x05
# ====================================================================
# Applied after rtl_c1.patch. The changes by unit, with the power each
# is meant to save (measured gains in the run record of revision D):
#
#   ram_2p_32x46, ram_2p_64x64  read and write clocks gated on their
#                               enables: the files' clock-edge energy
#   char_align                  bank kinds behind a gate, payload masked
#                               while locked: the banks' syndrome logic
#   block_check                 syndromes gated on valid: their clock pins
#   deskew_lane                 write staging gated on valid
#   elastic_lane                pack registers gated on valid
#   parity_regen, tx_out        remainder and tx_data gated on the
#                               registered take, never on valid
#   rxport, port_select, rtmr   idle port hold (cfg_hold) and a five-cycle
#                               request delay: the held ports' north buses
#                               and the selector's inputs
#   rtmr                        REVISION 0x05
#
# The block rules of revision D, which earlier revisions do not follow:
#
#   align_candidate, char_align each candidate watches all its offsets
#                               and checks at the first that shows a start
#   block_check                 GAP between blocks passes, and a start that
#                               reports a failed block carries the mark
#   deskew_lane                 first character after a restart marked
#   rxport                      north outputs masked from a reset's first edge
#   elastic_ctrl, parity_regen  first parity character waits for its
#                               follower, gaps added between blocks, any
#                               start completes an open block, and lanes 1
#                               to 3 hold with lane 0
#   parity_regen, rtmr          a gap is dropped only where every active
#                               lane holds one, and not at a start that
#                               waited for an added GAP
#   rxport, deskew_ctrl         lane mode followed through a core reset
#   deskew_lane, deskew_ctrl    an SB_START read beside a valid character
#                               of another kind is a deskew error
#
--- a/rtl/align_candidate.sv
+++ b/rtl/align_candidate.sv
@@ -9,11 +9,11 @@
     input  logic                 clk,
     input  logic                 rst_n,
     input  logic                 restart,
-    input  logic                 hold_idle,
     input  logic [15:0]          payload,
     input  logic                 char_data,
     input  logic                 char_start,
     input  logic                 char_gap,
+    output logic                 busy,
     output logic                 success
 );
 
@@ -60,6 +60,7 @@
     // its last character, which keeps the zero test out of the syndrome
     // update.
     assign success = block_last && (syndromes == 32'h0);
+    assign busy    = in_block;
 
     // The bank clock runs only on cycles with a new valid word, or to
     // clear, so every edge here takes one character without an enable.
@@ -72,11 +73,7 @@
         end else begin
             block_last <= last_char;
 
-            if (hold_idle) begin
-                in_block <= 1'b0;
-                in_body  <= 1'b0;
-                count    <= '0;
-            end else if (char_start) begin
+            if (char_start) begin
                 in_block <= 1'b1;
                 in_body  <= 1'b0;
                 count    <= '0;
--- a/rtl/block_check.sv
+++ b/rtl/block_check.sv
@@ -8,6 +8,7 @@
 (
     input  logic                 clk,
     input  logic                 rst_n,
+    input  logic                 scan_en,
     input  logic                 char_locked,
     input  logic                 char_valid,
     input  logic [CHAR_BITS-1:0] char_in,
@@ -35,9 +36,9 @@
     // ----------------------------------------------------------------
     // Block structure
     // ----------------------------------------------------------------
-    // A block is judged at every expected start position, whatever
-    // arrives there, so that a lane that slipped still fails blocks and
-    // loses its lock.
+    // A block is judged at every expected start position, whatever other
+    // than GAP arrives there, so that a lane that slipped still fails
+    // blocks and loses its lock.
     logic       in_block;
     logic       in_body;
     logic [5:0] count;
@@ -47,8 +48,10 @@
     logic       gap_allowed;
     logic       block_end;
     logic       error_next;
+    logic       idle_gap;
 
-    assign opening     = !in_block || is_start;
+    assign idle_gap    = !in_block && is_gap;
+    assign opening     = (!in_block && !is_gap) || is_start;
     assign cut_short   = in_block && is_start;
     assign gap_allowed = !in_body && is_gap && (count != 6'(MAX_GAPS));
     assign block_end   = in_body && !is_start && (count == 6'(BODY_CHARS - 1));
@@ -90,10 +93,18 @@
 
     assign block_fail = error_next || (syndromes_step != 32'h0);
 
-    always_ff @(posedge clk) begin
-        if (char_valid) begin
-            syndromes <= syndromes_next;
-        end
+    // Syndrome clock on the aligned valid
+    logic syndrome_clk;
+
+    clock_gate u_syndrome_gate (
+        .clk         (clk),
+        .enable      (char_valid),
+        .test_enable (scan_en),
+        .gated_clk   (syndrome_clk)
+    );
+
+    always_ff @(posedge syndrome_clk) begin
+        syndromes <= syndromes_next;
     end
 
     // ----------------------------------------------------------------
@@ -105,7 +116,7 @@
             in_body     <= 1'b0;
             count       <= '0;
             block_error <= 1'b0;
-        end else if (char_valid) begin
+        end else if (char_valid && !idle_gap) begin
             block_error <= error_next;
 
             if (opening) begin
@@ -141,7 +152,7 @@
             block_failed    <= 1'b0;
         end else begin
             out_valid       <= char_valid;
-            out_mark        <= char_valid && block_end && block_fail;
+            out_mark        <= char_valid && ((block_end && block_fail) || cut_short);
             out_super_start <= char_valid && (char_in == CHAR_SB_START);
             block_done      <= char_valid && (block_end || cut_short);
             block_failed    <= cut_short || block_fail;
--- a/rtl/char_align.sv
+++ b/rtl/char_align.sv
@@ -60,28 +60,58 @@
     end
 
     logic [CHAR_BITS-1:0] offset_char [OFFSETS];
-    logic [CHAR_BITS-1:0] next_char   [OFFSETS];
 
     always_comb begin
         for (int k = 0; k < OFFSETS; k++) begin
             offset_char[k] = char_at(window, k);
-            next_char[k]   = char_at(window_next, k);
         end
     end
 
+    // ----------------------------------------------------------------
+    // Bank inputs
+    // ----------------------------------------------------------------
+    // The bank's window reads zero and its kinds hold while the lane is
+    // locked. Its stopped clock alone would leave the syndrome logic
+    // toggling with every word.
+    logic                   bank_open;
+    logic                   kind_load;
+    logic                   kind_clk;
+    logic [2*CHAR_BITS-1:0] bank_window;
+    logic [2*CHAR_BITS-1:0] bank_window_next;
+    logic [CHAR_BITS-1:0]   bank_char [OFFSETS];
+    logic [CHAR_BITS-1:0]   next_char [OFFSETS];
+
+    assign bank_open        = !locked;
+    assign kind_load        = word_valid && bank_open;
+    assign bank_window      = window & {(2 * CHAR_BITS){bank_open}};
+    assign bank_window_next = window_next & {(2 * CHAR_BITS){kind_load}};
+
+    always_comb begin
+        for (int k = 0; k < OFFSETS; k++) begin
+            bank_char[k] = char_at(bank_window, k);
+            next_char[k] = char_at(bank_window_next, k);
+        end
+    end
+
+    // Kind clock, words taken while unlocked
+    clock_gate u_kind_gate (
+        .clk         (clk),
+        .enable      (kind_load),
+        .test_enable (scan_en),
+        .gated_clk   (kind_clk)
+    );
+
     // Character kinds are decoded from the next window and registered
     // with it, which takes the compares off the syndrome update.
     logic [OFFSETS-1:0] offset_data;
     logic [OFFSETS-1:0] offset_start;
     logic [OFFSETS-1:0] offset_gap;
 
-    always_ff @(posedge clk) begin
-        if (word_valid) begin
-            for (int k = 0; k < OFFSETS; k++) begin
-                offset_data[k]  <= next_char[k][17:16] == HDR_DATA;
-                offset_start[k] <= (next_char[k] == CHAR_SB_START) || (next_char[k] == CHAR_B_START);
-                offset_gap[k]   <= next_char[k] == CHAR_GAP;
-            end
+    always_ff @(posedge kind_clk) begin
+        for (int k = 0; k < OFFSETS; k++) begin
+            offset_data[k]  <= next_char[k][17:16] == HDR_DATA;
+            offset_start[k] <= (next_char[k] == CHAR_SB_START) || (next_char[k] == CHAR_B_START);
+            offset_gap[k]   <= next_char[k] == CHAR_GAP;
         end
     end
 
@@ -131,40 +161,6 @@
     end
 
     // ----------------------------------------------------------------
-    // Group search
-    // ----------------------------------------------------------------
-    logic [GROUP_BITS-1:0] group;
-    logic [GROUP_BITS-1:0] success_group;
-    logic                  next_group;
-
-    if (GROUPS > 1) begin : g_groups
-        logic [7:0] group_words;
-
-        assign next_group = window_valid && (group_words == 8'(GROUP_WORDS - 1));
-
-        always_ff @(posedge clk) begin
-            if (!rst_n || locked || any_success) begin
-                group       <= '0;
-                group_words <= '0;
-            end else if (next_group) begin
-                group       <= (group == GROUP_BITS'(GROUPS - 1)) ? '0 : group + 1'b1;
-                group_words <= '0;
-            end else if (window_valid) begin
-                group_words <= group_words + 8'd1;
-            end
-        end
-
-        // A success reports the group of the cycle before it
-        always_ff @(posedge clk) begin
-            success_group <= group;
-        end
-    end else begin : g_single_group
-        assign group         = '0;
-        assign success_group = '0;
-        assign next_group    = 1'b0;
-    end
-
-    // ----------------------------------------------------------------
     // Candidate bank
     // ----------------------------------------------------------------
     logic bank_enable;
@@ -179,39 +175,73 @@
         .gated_clk   (bank_clk)
     );
 
+    // Candidate i watches offsets i, N + i and 2N + i. An idle candidate
+    // takes the lowest of them that shows a start, and keeps it until
+    // its block ends or breaks.
+    logic [ALIGN_CANDIDATES-1:0][GROUP_BITS-1:0] candidate_group;
+
     for (genvar i = 0; i < ALIGN_CANDIDATES; i++) begin : g_candidate
-        logic [15:0]          candidate_payload;
-        logic                 candidate_data;
-        logic                 candidate_start;
-        logic                 candidate_gap;
-        logic                 candidate_tested;
+        logic                  candidate_busy;
+        logic [GROUP_BITS-1:0] group_q;
+        logic                  start_found;
+        logic [GROUP_BITS-1:0] start_group;
+        logic [GROUP_BITS-1:0] group_select;
+        logic [15:0]           candidate_payload;
+        logic                  candidate_data;
+        logic                  candidate_start;
+        logic                  candidate_gap;
 
         always_comb begin
-            candidate_payload = offset_char[i][15:0];
+            start_found = 1'b0;
+            start_group = '0;
+            for (int g = GROUPS - 1; g >= 0; g--) begin
+                if ((g * ALIGN_CANDIDATES + i < OFFSETS) && offset_start[(g * ALIGN_CANDIDATES + i) % OFFSETS]) begin
+                    start_found = 1'b1;
+                    start_group = GROUP_BITS'(g);
+                end
+            end
+        end
+
+        assign group_select = candidate_busy ? group_q : start_group;
+
+        always_comb begin
+            candidate_payload = bank_char[i][15:0];
             candidate_data    = offset_data[i];
             candidate_start   = offset_start[i];
             candidate_gap     = offset_gap[i];
-            candidate_tested  = 1'b1;
             for (int g = 1; g < GROUPS; g++) begin
-                if (group == GROUP_BITS'(g)) begin
-                    candidate_payload = offset_char[(g * ALIGN_CANDIDATES + i) % OFFSETS][15:0];
+                if ((g * ALIGN_CANDIDATES + i < OFFSETS) && (group_select == GROUP_BITS'(g))) begin
+                    candidate_payload = bank_char[(g * ALIGN_CANDIDATES + i) % OFFSETS][15:0];
                     candidate_data    = offset_data[(g * ALIGN_CANDIDATES + i) % OFFSETS];
                     candidate_start   = offset_start[(g * ALIGN_CANDIDATES + i) % OFFSETS];
                     candidate_gap     = offset_gap[(g * ALIGN_CANDIDATES + i) % OFFSETS];
-                    candidate_tested  = (g * ALIGN_CANDIDATES + i) < OFFSETS;
                 end
             end
         end
 
+        if (GROUPS > 1) begin : g_group
+            always_ff @(posedge bank_clk) begin
+                if (!rst_n || any_success || reopen) begin
+                    group_q <= '0;
+                end else if (!candidate_busy && start_found) begin
+                    group_q <= start_group;
+                end
+            end
+        end else begin : g_single_group
+            assign group_q = '0;
+        end
+
+        assign candidate_group[i] = group_q;
+
         align_candidate u_candidate (
             .clk        (bank_clk),
             .rst_n      (rst_n),
             .restart    (any_success || reopen),
-            .hold_idle  (next_group || !candidate_tested),
             .payload    (candidate_payload),
             .char_data  (candidate_data),
             .char_start (candidate_start),
             .char_gap   (candidate_gap),
+            .busy       (candidate_busy),
             .success    (success[i])
         );
     end
@@ -227,7 +257,8 @@
             for (int i = 0; i < ALIGN_CANDIDATES; i++) begin
                 if (g * ALIGN_CANDIDATES + i < OFFSETS) begin
                     success_offset[(g * ALIGN_CANDIDATES + i) % OFFSETS] =
-                        first_success[i] && (success_group == GROUP_BITS'(g));
+                        success_offset[(g * ALIGN_CANDIDATES + i) % OFFSETS] ||
+                        (first_success[i] && (candidate_group[i] == GROUP_BITS'(g)));
                 end
             end
         end
--- a/rtl/deskew_ctrl.sv
+++ b/rtl/deskew_ctrl.sv
@@ -11,6 +11,8 @@
     input  logic [LANES-1:0] lane_locked,
     input  logic [LANES-1:0] lane_has_word,
     input  logic [LANES-1:0] lane_overflow,
+    input  logic [LANES-1:0] lane_sb_start,
+    input  logic [LANES-1:0] lane_other,
     output logic [LANES-1:0] lane_active,
     output logic [LANES-1:0] lane_read,
     output logic             restart,
@@ -23,6 +25,7 @@
     logic             mode_change;
     logic             lock_drop;
     logic             read;
+    logic             step_error;
 
     assign lane_active = three_lane ? 4'b0111 : 4'b1111;
 
@@ -31,9 +34,20 @@
     // ----------------------------------------------------------------
     assign mode_change  = three_lane != three_lane_last;
     assign lock_drop    = |(lane_active & locked_last & ~lane_locked);
-    assign deskew_error = |(lane_active & lane_overflow);
+    assign deskew_error = |(lane_active & lane_overflow) || step_error;
     assign restart      = deskew_error || lock_drop || mode_change;
 
+    // An SB_START read beside a valid character of another kind means
+    // the lanes no longer read in step. An invalid character is left out,
+    // so that a character error alone restarts nothing.
+    always_ff @(posedge clk) begin
+        if (!rst_n || restart) begin
+            step_error <= 1'b0;
+        end else begin
+            step_error <= |(lane_active & lane_sb_start) && |(lane_active & lane_other);
+        end
+    end
+
     // ----------------------------------------------------------------
     // Lock-step read
     // ----------------------------------------------------------------
@@ -43,15 +57,19 @@
     assign read      = !read_last && (&(lane_has_word | ~lane_active));
     assign lane_read = lane_active & {LANES{read}};
 
+    // The mode is followed through a core reset as well, so that a
+    // mode held over the reset is no change after it.
+    always_ff @(posedge clk) begin
+        three_lane_last <= three_lane;
+    end
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            three_lane_last <= 1'b0;
-            locked_last     <= '0;
-            read_last       <= 1'b0;
+            locked_last <= '0;
+            read_last   <= 1'b0;
         end else begin
-            three_lane_last <= three_lane;
-            locked_last     <= lane_locked;
-            read_last       <= read;
+            locked_last <= lane_locked;
+            read_last   <= read;
         end
     end
 
--- a/rtl/deskew_lane.sv
+++ b/rtl/deskew_lane.sv
@@ -7,6 +7,7 @@
 (
     input  logic                 clk,
     input  logic                 rst_n,
+    input  logic                 scan_en,
     input  logic                 active,
     input  logic                 restart,
     input  logic                 read,
@@ -18,7 +19,9 @@
     output logic                 overflow,
     output logic                 out_valid,
     output logic [CHAR_BITS-1:0] out_char,
-    output logic                 out_mark
+    output logic                 out_mark,
+    output logic                 out_sb_start,
+    output logic                 out_other
 );
 
     localparam int SLOT_BITS = CHAR_BITS + 1;
@@ -82,8 +85,18 @@
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (in_valid && !pack_full) begin
+    // Staging clock on the checked valid
+    logic staging_clk;
+
+    clock_gate u_staging_gate (
+        .clk         (clk),
+        .enable      (in_valid),
+        .test_enable (scan_en),
+        .gated_clk   (staging_clk)
+    );
+
+    always_ff @(posedge staging_clk) begin
+        if (!pack_full) begin
             pack_slot <= {in_mark, in_char};
         end
     end
@@ -95,6 +108,7 @@
 
     ram_2p_32x46 u_ram (
         .clk           (clk),
+        .scan_en       (scan_en),
         .write_enable  (write_enable),
         .write_address (write_pointer),
         .write_data    ({{(WORD_BITS - 2 * SLOT_BITS){1'b0}}, in_mark, in_char, pack_slot}),
@@ -121,8 +135,27 @@
         end
     end
 
+    // The block that was open at a restart may have lost its end, so the
+    // first character sent after the restart carries a mark.
+    logic restart_mark;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            restart_mark <= 1'b0;
+        end else if (restart) begin
+            restart_mark <= 1'b1;
+        end else if (read_first) begin
+            restart_mark <= 1'b0;
+        end
+    end
+
     assign out_valid = read_first || read_second;
     assign out_char  = read_first ? read_data[CHAR_BITS-1:0] : read_data[SLOT_BITS +: CHAR_BITS];
-    assign out_mark  = read_first ? read_data[CHAR_BITS] : read_data[SLOT_BITS + CHAR_BITS];
+    assign out_mark  = read_first ? (read_data[CHAR_BITS] || restart_mark) : read_data[SLOT_BITS + CHAR_BITS];
+
+    // Kind of the character read, for the in-step check
+    assign out_sb_start = out_valid && (out_char == CHAR_SB_START);
+    assign out_other    = out_valid && ((out_char[CHAR_BITS-1 -: 2] == HDR_DATA) ||
+                                        (out_char == CHAR_B_START) || (out_char == CHAR_GAP));
 
 endmodule
--- a/rtl/elastic_ctrl.sv
+++ b/rtl/elastic_ctrl.sv
@@ -30,11 +30,13 @@
     output logic [5:0] read_address,
     output logic [1:0] read_slot,
     output logic       char_ready,
+    output logic       pair_ready,
 
     output logic       restart,
     output logic       add_pending,
     output logic       drop_pending,
     output logic       out_three_lane,
+    output logic       read_three_lane,
     output logic       lane3_enable,
     output logic       lane3_clear,
 
@@ -88,6 +90,7 @@
     assign read_enable     = need_read && words_available;
     assign read_address    = read_pointer[5:0];
     assign char_ready      = loaded;
+    assign pair_ready      = fill >= 8'd2;
     assign underflow       = need_char && primed;
 
     assign fix_hits_read   = read_enable && (read_address == fix_address);
@@ -223,7 +226,8 @@
         end
     end
 
-    assign lane3_enable = lane3_enable_q;
+    assign lane3_enable    = lane3_enable_q;
+    assign read_three_lane = out_three_lane_q;
     // Lane 3 reads stale words while its output is zero, so its
     // regenerator is held clear until the spliced start goes out.
     assign lane3_clear  = restart || (out_three_lane_q && out_three_lane);
--- a/rtl/elastic_lane.sv
+++ b/rtl/elastic_lane.sv
@@ -5,6 +5,7 @@
 module elastic_lane (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        clear,
 
     input  logic [17:0] in_char,
@@ -36,7 +37,17 @@
 
     assign in_slot = {in_splice, in_mark, in_char};
 
-    always_ff @(posedge clk) begin
+    // Pack clock gate
+    logic pack_clk;
+
+    clock_gate u_pack_gate (
+        .clk         (clk),
+        .enable      (in_valid),
+        .test_enable (scan_en),
+        .gated_clk   (pack_clk)
+    );
+
+    always_ff @(posedge pack_clk) begin
         if (in_valid && (write_slot == 2'd0)) begin
             pack0 <= in_slot;
         end
@@ -84,6 +95,7 @@
 
     ram_2p_64x64 u_ram (
         .clk           (clk),
+        .scan_en       (scan_en),
         .write_enable  (write_enable),
         .write_address (write_address_muxed),
         .write_data    (write_data),
--- a/rtl/parity_regen.sv
+++ b/rtl/parity_regen.sv
@@ -5,16 +5,21 @@
 module parity_regen
     import rtmr_pkg::*;
     import gf_pkg::*;
-(
+#(
+    parameter bit LEAD = 1'b1
+) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        clear,
     input  logic        cut,
     input  logic        take,
     input  logic        char_ready,
+    input  logic        pair_ready,
+    input  logic        lead_hold,
     input  logic [1:0]  head_slot,
     input  logic [19:0] head,
-    input  logic [17:0] next_char,
+    input  logic        gap_follows,
     input  logic        add_pending,
     input  logic        drop_pending,
     output logic [17:0] out_char,
@@ -58,8 +63,7 @@
         payload_term = symbol_step(symbol_step(32'h0, payload[15:8]), payload[7:0]);
     endfunction
 
-    localparam logic [31:0] GAP_TERM = payload_term(CHAR_GAP[15:0]);
-    localparam logic [17:0] FILLER   = {HDR_DATA, 16'h0000};
+    localparam logic [17:0] FILLER = {HDR_DATA, 16'h0000};
 
     // ----------------------------------------------------------------
     // State
@@ -76,7 +80,7 @@
     logic [5:0]  data_count;
     logic [31:0] remainder;
     logic        force_q;
-    logic        insert_q;
+    logic        added_q;
     logic        pad_q;
 
     // ----------------------------------------------------------------
@@ -87,7 +91,6 @@
     logic        head_mark;
     logic        head_is_start;
     logic        head_is_gap;
-    logic        next_is_gap;
     logic        block_open;
 
     assign head_char     = head[17:0];
@@ -95,7 +98,6 @@
     assign head_mark     = head[18];
     assign head_is_start = (head_char == CHAR_SB_START) || (head_char == CHAR_B_START);
     assign head_is_gap   = (head_char == CHAR_GAP);
-    assign next_is_gap   = (next_char == CHAR_GAP);
     assign block_open    = (phase != IDLE);
 
     // ----------------------------------------------------------------
@@ -103,39 +105,51 @@
     // ----------------------------------------------------------------
     // A block that the buffer cannot finish is completed here with
     // filler and forced parity: after a restart, on a take with no
-    // character inside the block, and before a splice start that meets
-    // the block still open. Buffer characters wait meanwhile.
+    // character inside the block, and before a start that meets the
+    // block still open. Buffer characters wait meanwhile.
+    //
+    // The first parity character waits for its follower, whose mark it
+    // copies in the buffer. Without one, the take counts as empty.
+    //
+    // Lanes 1 to 3 share lane 0's read pointer. Where lane 0 holds it,
+    // the other lanes hold their head too, completing an open block.
+    logic parity_wait;
     logic starve;
     logic ready_live;
+    logic held;
     logic pad_on_cut;
+    logic start_cut;
     logic do_pad;
     logic do_insert;
     logic do_wait;
     logic live;
     logic send_start;
-    logic start_add;
     logic start_drop;
     logic drop_here;
     logic send_char;
 
-    assign starve     = !insert_q && !pad_q && !char_ready;
-    assign ready_live = !insert_q && !pad_q && char_ready;
-    assign pad_on_cut = cut && block_open;
-    assign do_pad     = pad_q || pad_on_cut || (starve && block_open) ||
-                        (ready_live && head_is_start && head_splice && block_open);
-    assign do_insert  = !do_pad && insert_q;
-    assign do_wait    = !do_pad && starve;
-    assign live       = !do_pad && ready_live;
-    assign send_start = live && head_is_start;
-    assign start_add  = send_start && !head_splice && add_pending;
-    assign start_drop = send_start && !head_splice && !add_pending && drop_pending;
-    assign send_char  = live && !head_is_start;
+    assign parity_wait = (phase == PARITY1) && !pair_ready && !head_is_start;
+    assign starve      = !pad_q && (!char_ready || parity_wait);
+    assign ready_live  = !pad_q && char_ready && !parity_wait;
+    assign held        = ready_live && !LEAD && lead_hold;
+    assign pad_on_cut  = cut && block_open;
+    assign start_cut   = ready_live && head_is_start && block_open;
+    assign do_pad      = pad_q || pad_on_cut || (starve && block_open) || start_cut || (held && block_open);
+    assign do_insert   = LEAD && !do_pad && ready_live && !block_open && head_is_start && !head_splice &&
+                         add_pending && !added_q;
+    assign do_wait     = !do_pad && (starve || held);
+    assign live        = !do_pad && !do_insert && ready_live && !held;
+    assign send_start  = live && head_is_start;
+    assign start_drop  = send_start && !head_splice && !add_pending && !added_q && drop_pending;
+    assign send_char   = live && !head_is_start;
 
     // A gap is dropped by stepping over it while its start goes out, so
     // the gap must sit in the same read word. A start in slot 2 keeps
     // the drop for the next block start, which keeps the second word
-    // out of the remainder loop.
-    assign drop_here       = start_drop && (head_slot != 2'd2) && next_is_gap;
+    // out of the remainder loop. The step skips that slot on every lane,
+    // so every active lane must hold a GAP there. A start that waited
+    // for an added GAP keeps its gaps.
+    assign drop_here       = start_drop && (head_slot != 2'd2) && gap_follows;
 
     logic force_now;
 
@@ -147,16 +161,12 @@
     logic [17:0] parity_high;
     logic [17:0] parity_low;
     logic [17:0] forced_high;
-    logic [17:0] own_low;
 
+    // The second parity character keeps the first one's decision
     assign parity_high = {HDR_DATA, remainder[31:16] ^ (force_now ? FORCE_PATTERN[31:16] : 16'h0)};
-    assign parity_low  = {HDR_DATA, remainder[15:0]  ^ (force_now ? FORCE_PATTERN[15:0]  : 16'h0)};
+    assign parity_low  = {HDR_DATA, remainder[15:0]  ^ (force_q ? FORCE_PATTERN[15:0] : 16'h0)};
     assign forced_high = {HDR_DATA, remainder[31:16] ^ FORCE_PATTERN[31:16]};
 
-    // A block whose first parity character has gone out is whole, so its
-    // second keeps the block's own forcing decision.
-    assign own_low     = {HDR_DATA, remainder[15:0]  ^ (force_q ? FORCE_PATTERN[15:0] : 16'h0)};
-
     // ----------------------------------------------------------------
     // Output select
     // ----------------------------------------------------------------
@@ -165,7 +175,7 @@
         if (do_pad) begin
             case (phase)
                 PARITY1: out_char = forced_high;
-                PARITY2: out_char = own_low;
+                PARITY2: out_char = parity_low;
                 default: out_char = FILLER;
             endcase
         end else if (do_insert || do_wait) begin
@@ -187,16 +197,25 @@
     logic [31:0] input_term;
     logic [31:0] remainder_next;
 
-    assign message_step = send_start || do_insert ||
-                          ((send_char || do_pad) && ((phase == GAPS) || (phase == DATA)));
+    assign message_step = send_start || ((send_char || do_pad) && ((phase == GAPS) || (phase == DATA)));
     assign loop_term    = send_start ? 32'h0 : remainder_term(remainder);
 
     // The filler payload is zero, so its term is zero.
-    assign input_term = do_insert ? GAP_TERM : (payload_term(head_char[15:0]) & {32{!do_pad}});
+    assign input_term = payload_term(head_char[15:0]) & {32{!do_pad}};
 
     assign remainder_next = loop_term ^ input_term;
 
-    always_ff @(posedge clk) begin
+    // Remainder clock gate
+    logic remainder_clk;
+
+    clock_gate u_remainder_gate (
+        .clk         (clk),
+        .enable      (take),
+        .test_enable (scan_en),
+        .gated_clk   (remainder_clk)
+    );
+
+    always_ff @(posedge remainder_clk) begin
         if (take && message_step) begin
             remainder <= remainder_next;
         end
@@ -210,11 +229,10 @@
             phase      <= IDLE;
             data_count <= 6'd0;
             force_q    <= 1'b0;
-            insert_q   <= 1'b0;
+            added_q    <= 1'b0;
             pad_q      <= 1'b0;
         end else if (take) begin
             if (do_pad) begin
-                insert_q <= 1'b0;
                 pad_q    <= (phase != PARITY2);
                 case (phase)
                     GAPS: begin
@@ -237,12 +255,12 @@
                     end
                 endcase
             end else if (do_insert) begin
-                insert_q <= 1'b0;
+                added_q <= 1'b1;
             end else if (send_start) begin
                 phase      <= GAPS;
                 data_count <= 6'd0;
                 force_q    <= 1'b0;
-                insert_q   <= start_add;
+                added_q    <= 1'b0;
             end else if (send_char) begin
                 case (phase)
                     GAPS: begin
@@ -271,8 +289,7 @@
                 endcase
             end
         end else if (pad_on_cut) begin
-            insert_q <= 1'b0;
-            pad_q    <= 1'b1;
+            pad_q <= 1'b1;
         end
     end
 
@@ -289,7 +306,7 @@
     end
 
     assign need_char   = take && starve;
-    assign add_done    = take && start_add;
+    assign add_done    = take && do_insert;
     assign drop_done   = take && drop_here;
     assign splice_done = take && send_start && head_splice;
 
--- a/rtl/port_select.sv
+++ b/rtl/port_select.sv
@@ -21,10 +21,33 @@
     output logic [3:0]           out_mark,
     output logic                 out_splice,
     output logic                 out_three_lane,
-    output logic                 select_three_lane
+    output logic                 select_three_lane,
+    output logic [3:0]           port_hold
 );
 
     // ----------------------------------------------------------------
+    // Request delay
+    // ----------------------------------------------------------------
+    // The selector reads PORT_SELECT five cycles late, so that a newly
+    // requested port leaves its hold two cycles before it is read. Every
+    // stage loads the core-side copy in reset, so the selector starts on
+    // the strap port as before.
+    localparam int REQUEST_DELAY = 5;
+
+    logic [REQUEST_DELAY-1:0][1:0] request_delay;
+    logic [1:0]                    request_port;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            request_delay <= {REQUEST_DELAY{cfg_port_select}};
+        end else begin
+            request_delay <= {request_delay[REQUEST_DELAY-2:0], cfg_port_select};
+        end
+    end
+
+    assign request_port = request_delay[REQUEST_DELAY-1];
+
+    // ----------------------------------------------------------------
     // Switch point
     // ----------------------------------------------------------------
     logic [1:0] current_port;
@@ -59,16 +82,16 @@
     // A port that has run the buffer dry since its last character
     // (stalled) ends no block, so its wait ends at once and the new
     // port paces the fill.
-    assign pending    = current_valid && !filling && (cfg_port_select != current_port);
+    assign pending    = current_valid && !filling && (request_port != current_port);
     assign old_done   = pending && (old_start || abandon || stalled);
-    assign switch_now = super_start[cfg_port_select] && (!current_valid || filling || old_done);
+    assign switch_now = super_start[request_port] && (!current_valid || filling || old_done);
     assign fill_now   = !switch_now && (filling || old_done);
 
     always_comb begin
         if (switch_now || !current_valid) begin
-            chosen_port = cfg_port_select;
+            chosen_port = request_port;
         end else if (fill_now && (stalled || abandon)) begin
-            chosen_port = cfg_port_select;
+            chosen_port = request_port;
         end else begin
             chosen_port = current_port;
         end
@@ -94,6 +117,29 @@
         end
     end
 
+    // ----------------------------------------------------------------
+    // Idle port hold
+    // ----------------------------------------------------------------
+    logic [3:0] port_live;
+
+    always_comb begin
+        for (int port = 0; port < 4; port++) begin
+            port_live[port] = (cfg_port_select == 2'(port)) ||
+                              (current_valid && (current_port == 2'(port)));
+            for (int stage = 0; stage < REQUEST_DELAY; stage++) begin
+                port_live[port] |= (request_delay[stage] == 2'(port));
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            port_hold <= 4'h0;
+        end else begin
+            port_hold <= ~port_live;
+        end
+    end
+
     // ----------------------------------------------------------------
     // Level 1, ports 0+1 and 2+3
     // ----------------------------------------------------------------
--- a/rtl/ram_2p_32x46.sv
+++ b/rtl/ram_2p_32x46.sv
@@ -4,6 +4,7 @@
 
 module ram_2p_32x46 (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        write_enable,
     input  logic [4:0]  write_address,
     input  logic [45:0] write_data,
@@ -12,6 +13,24 @@
     output logic [45:0] read_data
 );
 
+    // Port clocks gated on their enables
+    logic write_clk;
+    logic read_clk;
+
+    clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (write_enable),
+        .test_enable (scan_en),
+        .gated_clk   (write_clk)
+    );
+
+    clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_enable),
+        .test_enable (scan_en),
+        .gated_clk   (read_clk)
+    );
+
     // Whole-word writes
     fakeregfile_32x46 u_macro (
         .rdata_out (read_data),
@@ -21,8 +40,8 @@
         .waddr_in  (write_address),
         .wen_in    (write_enable),
         .wmask_in  ({46{1'b1}}),
-        .rclk      (clk),
-        .wclk      (clk)
+        .rclk      (read_clk),
+        .wclk      (write_clk)
     );
 
 endmodule
--- a/rtl/ram_2p_64x64.sv
+++ b/rtl/ram_2p_64x64.sv
@@ -4,6 +4,7 @@
 
 module ram_2p_64x64 (
     input  logic        clk,
+    input  logic        scan_en,
     input  logic        write_enable,
     input  logic [5:0]  write_address,
     input  logic [63:0] write_data,
@@ -13,6 +14,26 @@
     output logic [63:0] read_data
 );
 
+    // Port clock gates
+    // The read data holds while the read enable is low, so each port's
+    // clock runs only in the cycles of its own enable.
+    logic write_clk;
+    logic read_clk;
+
+    clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (write_enable),
+        .test_enable (scan_en),
+        .gated_clk   (write_clk)
+    );
+
+    clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_enable),
+        .test_enable (scan_en),
+        .gated_clk   (read_clk)
+    );
+
     fakeregfile_64x64 u_macro (
         .rdata_out (read_data),
         .raddr_in  (read_address),
@@ -21,8 +42,8 @@
         .waddr_in  (write_address),
         .wen_in    (write_enable),
         .wmask_in  (write_mask),
-        .rclk      (clk),
-        .wclk      (clk)
+        .rclk      (read_clk),
+        .wclk      (write_clk)
     );
 
 endmodule
--- a/rtl/rtmr.sv
+++ b/rtl/rtmr.sv
@@ -81,6 +81,9 @@
     logic [3:0][3:0]  lane_valid;
     logic [3:0][3:0]  lane_mark;
 
+    // Idle port hold from the selector
+    logic [3:0]       port_hold;
+
     rxport u_rxport0 (
         .clk_core          (clk_core),
         .rst_core_n        (core_rst_n),
@@ -95,6 +98,7 @@
         .lane_valid        (lane_valid[0]),
         .lane_mark         (lane_mark[0]),
         .cfg_three_lane    (cfg_lane_mode[0]),
+        .cfg_hold          (port_hold[0]),
         .stat_locked       (stat_locked[3:0]),
         .stat_block_fail   (stat_block_fail[3:0]),
         .stat_deskew_error (stat_deskew_error[0])
@@ -114,6 +118,7 @@
         .lane_valid        (lane_valid[1]),
         .lane_mark         (lane_mark[1]),
         .cfg_three_lane    (cfg_lane_mode[1]),
+        .cfg_hold          (port_hold[1]),
         .stat_locked       (stat_locked[7:4]),
         .stat_block_fail   (stat_block_fail[7:4]),
         .stat_deskew_error (stat_deskew_error[1])
@@ -133,6 +138,7 @@
         .lane_valid        (lane_valid[2]),
         .lane_mark         (lane_mark[2]),
         .cfg_three_lane    (cfg_lane_mode[2]),
+        .cfg_hold          (port_hold[2]),
         .stat_locked       (stat_locked[11:8]),
         .stat_block_fail   (stat_block_fail[11:8]),
         .stat_deskew_error (stat_deskew_error[2])
@@ -152,6 +158,7 @@
         .lane_valid        (lane_valid[3]),
         .lane_mark         (lane_mark[3]),
         .cfg_three_lane    (cfg_lane_mode[3]),
+        .cfg_hold          (port_hold[3]),
         .stat_locked       (stat_locked[15:12]),
         .stat_block_fail   (stat_block_fail[15:12]),
         .stat_deskew_error (stat_deskew_error[3])
@@ -185,7 +192,8 @@
         .out_mark          (select_mark),
         .out_splice        (select_splice),
         .out_three_lane    (select_three_lane_out),
-        .select_three_lane (select_three_lane_in)
+        .select_three_lane (select_three_lane_in),
+        .port_hold         (port_hold)
     );
 
     // ================================================================
@@ -200,9 +208,11 @@
     logic [5:0] read_address;
     logic [1:0] read_slot;
     logic       char_ready;
+    logic       pair_ready;
     logic       add_pending;
     logic       drop_pending;
     logic       out_three_lane;
+    logic       read_three_lane;
     logic       lane3_enable;
     logic       lane3_clear;
 
@@ -235,10 +245,12 @@
         .read_address       (read_address),
         .read_slot          (read_slot),
         .char_ready         (char_ready),
+        .pair_ready         (pair_ready),
         .restart            (elastic_restart),
         .add_pending        (add_pending),
         .drop_pending       (drop_pending),
         .out_three_lane     (out_three_lane),
+        .read_three_lane    (read_three_lane),
         .lane3_enable       (lane3_enable),
         .lane3_clear        (lane3_clear),
         .stat_fill          (stat_fill),
@@ -263,6 +275,8 @@
     // Output lanes
     // ================================================================
     logic             take;
+    logic [3:0]       next_gap;
+    logic             gap_follows;
     logic [3:0][17:0] data_char;
     logic [3:0][17:0] pattern_char;
     logic [3:0]       pattern_active;
@@ -292,6 +306,7 @@
         elastic_lane u_elastic_lane (
             .clk             (lane_clk),
             .rst_n           (core_rst_n),
+            .scan_en         (scan_en),
             .clear           (lane_clear),
             .in_char         (select_char[18*lane+17:18*lane]),
             .in_mark         (select_mark[lane]),
@@ -309,16 +324,21 @@
             .next_char       (next_char)
         );
 
-        parity_regen u_parity_regen (
+        parity_regen #(
+            .LEAD         (lane == 0)
+        ) u_parity_regen (
             .clk          (lane_clk),
             .rst_n        (core_rst_n),
+            .scan_en      (scan_en),
             .clear        (regen_clear),
             .cut          (elastic_restart),
             .take         (take),
             .char_ready   (char_ready),
+            .pair_ready   (pair_ready),
+            .lead_hold    (advance[0] == 2'd0),
             .head_slot    (read_slot),
             .head         (head),
-            .next_char    (next_char),
+            .gap_follows  (gap_follows),
             .add_pending  (add_pending),
             .drop_pending (drop_pending),
             .out_char     (data_char[lane]),
@@ -329,6 +349,8 @@
             .splice_done  (splice_done[lane])
         );
 
+        assign next_gap[lane] = (next_char == rtmr_pkg::CHAR_GAP);
+
         ltp_gen u_ltp_gen (
             .clk            (clk_core),
             .rst_n          (core_rst_n),
@@ -341,12 +363,16 @@
         );
     end
 
+    // Lane 3 takes no part in a drop while it sends zero
+    assign gap_follows = &(next_gap | {read_three_lane, 3'b000});
+
     // ================================================================
     // Transmit output
     // ================================================================
     tx_out u_tx_out (
         .clk            (clk_core),
         .rst_n          (core_rst_n),
+        .scan_en        (scan_en),
         .tx_ready       (tx_ready),
         .take           (take),
         .data_char      (data_char),
@@ -410,7 +436,7 @@
     // Eight metal-programmable bits. Each is a tie-high and a tie-low
     // cell side by side, with the bit's net on one of them, so that a
     // metal-only stepping can change the value with a wire.
-    localparam logic [7:0] REVISION = 8'h04;
+    localparam logic [7:0] REVISION = 8'h05;
 
     logic [7:0] revision_id;
 
--- a/rtl/rtmr_pkg.sv
+++ b/rtl/rtmr_pkg.sv
@@ -30,7 +30,6 @@
     localparam int          MAX_GAPS      = 3;
     localparam int          BLOCKS_PER_SB = 4;
     localparam int          LOCK_LOSS     = 4;
-    localparam int          GROUP_WORDS   = 144;
 
     // Forced parity pattern, XORed onto p3, p2, p1, p0
     localparam logic [31:0] FORCE_PATTERN = 32'h01_02_04_08;
--- a/rtl/rxport.sv
+++ b/rtl/rxport.sv
@@ -20,6 +20,7 @@
     output logic [LANES-1:0]           lane_valid,
     output logic [LANES-1:0]           lane_mark,
     input  logic                       cfg_three_lane,
+    input  logic                       cfg_hold,
     output logic [LANES-1:0]           stat_locked,
     output logic [LANES-1:0]           stat_block_fail,
     output logic                       stat_deskew_error
@@ -39,14 +40,11 @@
         rst_n <= rst_core_n;
     end
 
+    // The lane mode is registered through a core reset too, so that a
+    // mode held over the reset restarts nothing after it.
     always_ff @(posedge clk_core) begin
-        if (!rst_n) begin
-            three_lane      <= 1'b0;
-            three_lane_held <= 1'b0;
-        end else begin
-            three_lane      <= cfg_three_lane;
-            three_lane_held <= three_lane;
-        end
+        three_lane      <= cfg_three_lane;
+        three_lane_held <= three_lane;
     end
 
     // ----------------------------------------------------------------
@@ -82,6 +80,8 @@
     logic [LANES-1:0]           out_valid;
     logic [LANES*CHAR_BITS-1:0] out_char;
     logic [LANES-1:0]           out_mark;
+    logic [LANES-1:0]           out_sb_start;
+    logic [LANES-1:0]           out_other;
     logic                       deskew_restart;
     logic                       deskew_error;
 
@@ -133,6 +133,7 @@
         block_check u_check (
             .clk             (lane_clk[n]),
             .rst_n           (lane_rst_n[n]),
+            .scan_en         (scan_en),
             .char_locked     (aligned_locked),
             .char_valid      (aligned_valid),
             .char_in         (aligned_char),
@@ -147,6 +148,7 @@
         deskew_lane u_deskew (
             .clk            (lane_clk[n]),
             .rst_n          (lane_rst_n[n]),
+            .scan_en        (scan_en),
             .active         (lane_active[n]),
             .restart        (deskew_restart),
             .read           (lane_read[n]),
@@ -158,7 +160,9 @@
             .overflow       (overflow[n]),
             .out_valid      (out_valid[n]),
             .out_char       (out_char[n*CHAR_BITS +: CHAR_BITS]),
-            .out_mark       (out_mark[n])
+            .out_mark       (out_mark[n]),
+            .out_sb_start   (out_sb_start[n]),
+            .out_other      (out_other[n])
         );
     end
 
@@ -169,6 +173,8 @@
         .lane_locked   (locked),
         .lane_has_word (has_word),
         .lane_overflow (overflow),
+        .lane_sb_start (out_sb_start),
+        .lane_other    (out_other),
         .lane_active   (lane_active),
         .lane_read     (lane_read),
         .restart       (deskew_restart),
@@ -178,27 +184,68 @@
     // ----------------------------------------------------------------
     // North output registers
     // ----------------------------------------------------------------
+    // Idle port hold
+    logic hold;
+    logic hold_last;
+
+    always_ff @(posedge clk_core) begin
+        if (!rst_n) begin
+            hold      <= 1'b0;
+            hold_last <= 1'b0;
+        end else begin
+            hold      <= cfg_hold;
+            hold_last <= hold;
+        end
+    end
+
+    // North clock gate
+    // The clock runs one cycle into the hold, so that the registers
+    // load the idle word before it stops.
+    logic north_enable;
+    logic north_clk;
+
+    assign north_enable = !rst_n || !hold || !hold_last;
+
+    clock_gate u_north_gate (
+        .clk         (clk_core),
+        .enable      (north_enable),
+        .test_enable (scan_en),
+        .gated_clk   (north_clk)
+    );
+
+    logic [LANES-1:0]           out_live;
     logic [LANES*CHAR_BITS-1:0] out_char_valid;
 
+    // The deskew's outputs run on into the first cycle of a core reset,
+    // which the registered reset masks here.
+    assign out_live = out_valid & {LANES{rst_n && !hold}};
+
     for (genvar n = 0; n < LANES; n++) begin : g_north
         assign out_char_valid[n*CHAR_BITS +: CHAR_BITS] =
-            out_char[n*CHAR_BITS +: CHAR_BITS] & {CHAR_BITS{out_valid[n]}};
+            out_char[n*CHAR_BITS +: CHAR_BITS] & {CHAR_BITS{out_live[n]}};
     end
 
-    always_ff @(posedge clk_core) begin
+    always_ff @(posedge north_clk) begin
         lane_char <= out_char_valid;
     end
 
+    always_ff @(posedge north_clk) begin
+        if (!rst_n) begin
+            lane_valid <= '0;
+            lane_mark  <= '0;
+        end else begin
+            lane_valid <= out_live;
+            lane_mark  <= out_live & out_mark;
+        end
+    end
+
+    // Status stays live
     always_ff @(posedge clk_core) begin
         if (!rst_n) begin
-            lane_valid        <= '0;
-            lane_mark         <= '0;
             stat_locked       <= '0;
             stat_block_fail   <= '0;
             stat_deskew_error <= 1'b0;
         end else begin
-            lane_valid        <= out_valid;
-            lane_mark         <= out_valid & out_mark;
             stat_locked       <= locked;
             stat_block_fail   <= block_done & block_failed;
             stat_deskew_error <= deskew_error;
--- a/rtl/tx_out.sv
+++ b/rtl/tx_out.sv
@@ -5,6 +5,7 @@
 module tx_out (
     input  logic            clk,
     input  logic            rst_n,
+    input  logic            scan_en,
 
     input  logic            tx_ready,
     output logic            take,
@@ -48,7 +49,20 @@
     // ----------------------------------------------------------------
     // Output registers
     // ----------------------------------------------------------------
-    always_ff @(posedge clk) begin
+    // Output clock gate
+    logic output_enable;
+    logic output_clk;
+
+    assign output_enable = !rst_n || take;
+
+    clock_gate u_output_gate (
+        .clk         (clk),
+        .enable      (output_enable),
+        .test_enable (scan_en),
+        .gated_clk   (output_clk)
+    );
+
+    always_ff @(posedge output_clk) begin
         if (!rst_n) begin
             tx_data <= 72'h0;
         end else if (take) begin
