# ====================================================================
# rtl_c1.patch  revision C1: interrupt re-arm and revision ID 0x04
# ====================================================================
# Applied after rtl_c.patch.

--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -144,6 +144,8 @@
     logic           config_write;
     logic [7:0]     irq_set;
     logic [7:0]     irq_clear;
+    logic           status_write;
+    logic           status_write_held;
     status_counts_t counts_hk;
     status_word_t   status_held;
     logic           status_capture;
@@ -203,7 +205,18 @@
                         status_capture & status_held.elastic_error,
                         status_capture & status_held.deskew_error,
                         status_capture & status_held.lock_change};
-    assign irq_clear = (reg_write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata : 8'h00;
+    assign status_write = reg_write && reg_addr == ADDR_IRQ_STATUS;
+    assign irq_clear    = status_write ? reg_wdata : 8'h00;
+
+    // Re-arm: every write to IRQ_STATUS holds irq_n high for the two
+    // cycles after the write's cycle, so that a bit still set, or set
+    // meanwhile, gives an edge-triggered host a new falling edge. The
+    // held copy of the write strobe has no reset: the strobe is low
+    // while the domain is in reset, and irq_n is held high by its own
+    // reset.
+    always_ff @(posedge clk_hk) begin
+        status_write_held <= status_write;
+    end
 
     always_ff @(posedge clk_hk) begin
         if (!rst_hk_n) begin
@@ -211,7 +224,7 @@
             irq_n      <= 1'b1;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_set;
-            irq_n      <= ~|(irq_status & irq_mask);
+            irq_n      <= ~|(irq_status & irq_mask) | status_write | status_write_held;
         end
     end
 
--- a/rtl/rtmr.sv
+++ b/rtl/rtmr.sv
@@ -410,7 +410,7 @@
     // Eight metal-programmable bits. Each is a tie-high and a tie-low
     // cell side by side, with the bit's net on one of them, so that a
     // metal-only stepping can change the value with a wire.
-    localparam logic [7:0] REVISION = 8'h03;
+    localparam logic [7:0] REVISION = 8'h04;
 
     logic [7:0] revision_id;
 
