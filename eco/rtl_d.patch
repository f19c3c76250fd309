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
@@ -90,10 +91,18 @@
 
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
 
@@ -187,14 +217,14 @@
         logic                 candidate_tested;
 
         always_comb begin
-            candidate_payload = offset_char[i][15:0];
+            candidate_payload = bank_char[i][15:0];
             candidate_data    = offset_data[i];
             candidate_start   = offset_start[i];
             candidate_gap     = offset_gap[i];
             candidate_tested  = 1'b1;
             for (int g = 1; g < GROUPS; g++) begin
                 if (group == GROUP_BITS'(g)) begin
-                    candidate_payload = offset_char[(g * ALIGN_CANDIDATES + i) % OFFSETS][15:0];
+                    candidate_payload = bank_char[(g * ALIGN_CANDIDATES + i) % OFFSETS][15:0];
                     candidate_data    = offset_data[(g * ALIGN_CANDIDATES + i) % OFFSETS];
                     candidate_start   = offset_start[(g * ALIGN_CANDIDATES + i) % OFFSETS];
                     candidate_gap     = offset_gap[(g * ALIGN_CANDIDATES + i) % OFFSETS];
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
@@ -82,8 +83,18 @@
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
@@ -95,6 +106,7 @@
 
     ram_2p_32x46 u_ram (
         .clk           (clk),
+        .scan_en       (scan_en),
         .write_enable  (write_enable),
         .write_address (write_pointer),
         .write_data    ({{(WORD_BITS - 2 * SLOT_BITS){1'b0}}, in_mark, in_char, pack_slot}),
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
@@ -8,6 +8,7 @@
 (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        clear,
     input  logic        cut,
     input  logic        take,
@@ -196,7 +197,17 @@
 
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
@@ -292,6 +300,7 @@
         elastic_lane u_elastic_lane (
             .clk             (lane_clk),
             .rst_n           (core_rst_n),
+            .scan_en         (scan_en),
             .clear           (lane_clear),
             .in_char         (select_char[18*lane+17:18*lane]),
             .in_mark         (select_mark[lane]),
@@ -312,6 +321,7 @@
         parity_regen u_parity_regen (
             .clk          (lane_clk),
             .rst_n        (core_rst_n),
+            .scan_en      (scan_en),
             .clear        (regen_clear),
             .cut          (elastic_restart),
             .take         (take),
@@ -347,6 +357,7 @@
     tx_out u_tx_out (
         .clk            (clk_core),
         .rst_n          (core_rst_n),
+        .scan_en        (scan_en),
         .tx_ready       (tx_ready),
         .take           (take),
         .data_char      (data_char),
@@ -410,7 +421,7 @@
     // Eight metal-programmable bits. Each is a tie-high and a tie-low
     // cell side by side, with the bit's net on one of them, so that a
     // metal-only stepping can change the value with a wire.
-    localparam logic [7:0] REVISION = 8'h04;
+    localparam logic [7:0] REVISION = 8'h05;
 
     logic [7:0] revision_id;
 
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
@@ -133,6 +134,7 @@
         block_check u_check (
             .clk             (lane_clk[n]),
             .rst_n           (lane_rst_n[n]),
+            .scan_en         (scan_en),
             .char_locked     (aligned_locked),
             .char_valid      (aligned_valid),
             .char_in         (aligned_char),
@@ -147,6 +149,7 @@
         deskew_lane u_deskew (
             .clk            (lane_clk[n]),
             .rst_n          (lane_rst_n[n]),
+            .scan_en        (scan_en),
             .active         (lane_active[n]),
             .restart        (deskew_restart),
             .read           (lane_read[n]),
@@ -178,27 +181,66 @@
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
 
+    assign out_live = out_valid & {LANES{!hold}};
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
