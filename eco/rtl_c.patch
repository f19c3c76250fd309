# ====================================================================
# rtl_c.patch  revision C: block-error events and revision ID bits
# ====================================================================

--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -19,6 +19,7 @@
     input  logic [4:0]   scdc_update,
     output logic         core_in_reset,
     output logic         irq_n,
+    input  logic [7:0]   revision_id,
 
     input  logic [15:0]  core_lock,
     input  logic [15:0]  core_block_fail,
@@ -35,8 +36,8 @@
     output logic [15:0]  core_ltp_request
 );
 
+    // The revision comes from metal-programmable ID bits at the top.
     localparam logic [7:0] DEVICE_ID = 8'h4D;
-    localparam logic [7:0] REVISION  = 8'h01;
 
     localparam logic [7:0] ADDR_DEVICE_ID      = 8'h00;
     localparam logic [7:0] ADDR_REVISION       = 8'h01;
@@ -76,6 +77,7 @@
     } status_counts_t;
 
     typedef struct packed {
+        logic [3:0]     block_error;
         logic           elastic_error;
         logic           deskew_error;
         logic           lock_change;
@@ -134,14 +136,14 @@
     logic [5:0]     elastic_margin;
     logic           ltp_override;
     logic [3:0]     ltp_pattern;
-    logic [3:0]     irq_mask;
-    logic [3:0]     irq_status;
+    logic [7:0]     irq_mask;
+    logic [7:0]     irq_status;
     logic [15:0]    ltp_snooped;
     logic [15:0]    ltp_seen;
     logic           ltp_change;
     logic           config_write;
-    logic [3:0]     irq_set;
-    logic [3:0]     irq_clear;
+    logic [7:0]     irq_set;
+    logic [7:0]     irq_clear;
     status_counts_t counts_hk;
     status_word_t   status_held;
     logic           status_capture;
@@ -158,7 +160,7 @@
             elastic_margin <= ELASTIC_MARGIN_RESET;
             ltp_override   <= 1'b0;
             ltp_pattern    <= 4'h0;
-            irq_mask       <= 4'h0;
+            irq_mask       <= 8'h00;
         end else if (reg_write) begin
             case (reg_addr)
                 ADDR_PORT_SELECT:    port_select    <= reg_wdata[1:0];
@@ -169,7 +171,7 @@
                     ltp_override <= reg_wdata[0];
                     ltp_pattern  <= reg_wdata[7:4];
                 end
-                ADDR_IRQ_MASK:       irq_mask       <= reg_wdata[3:0];
+                ADDR_IRQ_MASK:       irq_mask       <= reg_wdata;
                 default: begin
                 end
             endcase
@@ -193,15 +195,19 @@
     // ----------------------------------------------------------------
     // Interrupt
     // ----------------------------------------------------------------
-    assign irq_set   = {ltp_change,
+    // Bits 7:4 are the block errors of ports 3 to 0. An event sets its
+    // bit in the cycle that the status word carrying it is captured,
+    // and wins over a write-one-to-clear in the same cycle.
+    assign irq_set   = {{4{status_capture}} & status_held.block_error,
+                        ltp_change,
                         status_capture & status_held.elastic_error,
                         status_capture & status_held.deskew_error,
                         status_capture & status_held.lock_change};
-    assign irq_clear = (reg_write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[3:0] : 4'h0;
+    assign irq_clear = (reg_write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata : 8'h00;
 
     always_ff @(posedge clk_hk) begin
         if (!rst_hk_n) begin
-            irq_status <= 4'h0;
+            irq_status <= 8'h00;
             irq_n      <= 1'b1;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_set;
@@ -222,14 +228,14 @@
         reg_rdata = 8'h00;
         case (reg_addr)
             ADDR_DEVICE_ID:      reg_rdata = DEVICE_ID;
-            ADDR_REVISION:       reg_rdata = REVISION;
+            ADDR_REVISION:       reg_rdata = revision_id;
             ADDR_PORT_SELECT:    reg_rdata = {6'h00, port_select};
             ADDR_LANE_MODE:      reg_rdata = {4'h0, lane_mode};
             ADDR_ELASTIC_START:  reg_rdata = {2'b00, elastic_start};
             ADDR_ELASTIC_MARGIN: reg_rdata = {2'b00, elastic_margin};
             ADDR_LTP_CTRL:       reg_rdata = {ltp_pattern, 3'b000, ltp_override};
-            ADDR_IRQ_MASK:       reg_rdata = {4'h0, irq_mask};
-            ADDR_IRQ_STATUS:     reg_rdata = {4'h0, irq_status};
+            ADDR_IRQ_MASK:       reg_rdata = irq_mask;
+            ADDR_IRQ_STATUS:     reg_rdata = irq_status;
             ADDR_ELASTIC_FILL:   reg_rdata = counts_hk.fill;
             ADDR_ADD_COUNT:      reg_rdata = counts_hk.add_count;
             ADDR_DROP_COUNT:     reg_rdata = counts_hk.drop_count;
@@ -324,6 +330,7 @@
     logic           sticky_lock;
     logic           sticky_deskew;
     logic           sticky_elastic;
+    logic [3:0]     sticky_block;
     status_word_t   status_next;
     logic           status_done;
 
@@ -397,6 +404,7 @@
             sticky_lock    <= 1'b0;
             sticky_deskew  <= 1'b0;
             sticky_elastic <= 1'b0;
+            sticky_block   <= 4'h0;
         end else begin
             sticky_lock    <= (sticky_lock & ~(status_done & status_held.lock_change))
                             | (core_lock != lock_q);
@@ -404,12 +412,20 @@
                             | (|deskew_error_q);
             sticky_elastic <= (sticky_elastic & ~(status_done & status_held.elastic_error))
                             | elastic_error_q;
+
+            // Port P's event is set by the failed-block pulses that
+            // BLOCK_ERRORS_P counts.
+            for (int port = 0; port < 4; port++) begin
+                sticky_block[port] <= (sticky_block[port] & ~(status_done & status_held.block_error[port]))
+                                    | (|block_fail_q[4 * port +: 4]);
+            end
         end
     end
 
     // ================================================================
     // Status crossing, core to housekeeping
     // ================================================================
+    assign status_next.block_error   = sticky_block;
     assign status_next.elastic_error = sticky_elastic;
     assign status_next.deskew_error  = sticky_deskew;
     assign status_next.lock_change   = sticky_lock;
--- a/rtl/metal_id.sv
+++ b/rtl/metal_id.sv
@@ -0,0 +1,32 @@
+// ====================================================================
+// metal_id.sv  metal-programmable ID bits
+// ====================================================================
+// Each bit is a tie-high and a tie-low cell placed side by side. The
+// bit's net is on the cell that VALUE names; the other cell has its
+// output open and is kept, so that a later metal-only stepping can move
+// the net to it. Both cells are kit cells and carry keep, so synthesis
+// and layout keep every pair.
+
+module metal_id #(
+    parameter int               WIDTH = 8,
+    parameter logic [WIDTH-1:0] VALUE = '0
+) (
+    output logic [WIDTH-1:0] id
+);
+
+    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
+        logic tie_high;
+        logic tie_low;
+
+        (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high (
+            .H (tie_high)
+        );
+
+        (* keep *) TIELOx1_ASAP7_75t_L u_tie_low (
+            .L (tie_low)
+        );
+
+        assign id[i] = VALUE[i] ? tie_high : tie_low;
+    end
+
+endmodule
--- a/rtl/rtmr.sv
+++ b/rtl/rtmr.sv
@@ -404,6 +404,23 @@
         .reg_wdata     (reg_wdata)
     );
 
+    // ----------------------------------------------------------------
+    // Revision ID
+    // ----------------------------------------------------------------
+    // Eight metal-programmable bits. Each is a tie-high and a tie-low
+    // cell side by side, with the bit's net on one of them, so that a
+    // metal-only stepping can change the value with a wire.
+    localparam logic [7:0] REVISION = 8'h03;
+
+    logic [7:0] revision_id;
+
+    metal_id #(
+        .WIDTH (8),
+        .VALUE (REVISION)
+    ) u_revision_id (
+        .id (revision_id)
+    );
+
     config_regs u_config_regs (
         .clk_hk              (clk_hk),
         .rst_hk_n            (hk_rst_n),
@@ -426,6 +443,7 @@
         .reg_rdata           (reg_rdata),
         .core_in_reset       (core_in_reset),
         .irq_n               (ctl_irq_n),
+        .revision_id         (revision_id),
         .core_port_select    (cfg_port_select),
         .core_lane_mode      (cfg_lane_mode),
         .core_elastic_start  (cfg_elastic_start),
