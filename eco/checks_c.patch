# ====================================================================
# checks_c.patch  revision C's status word in the crossing testbench
# ====================================================================

--- a/tb/unit/crossing_reset/tb_crossing_reset.sv
+++ b/tb/unit/crossing_reset/tb_crossing_reset.sv
@@ -42,7 +42,7 @@
 module tb_crossing_reset;
 
     localparam int      CONFIG_BITS   = 34;
-    localparam int      STATUS_BITS   = 91;
+    localparam int      STATUS_BITS   = 95;
     localparam realtime NEAR_WINDOW   = 20.0;
     localparam int      HK_TRIALS     = 750;
     localparam int      NEAR_REQUIRED = 100;
@@ -136,6 +136,7 @@
         .scdc_update         (5'h00),
         .core_in_reset       (core_in_reset),
         .irq_n               (irq_n),
+        .revision_id         (8'h03),
         .core_lock           (16'h0000),
         .core_block_fail     (core_block_fail),
         .core_deskew_error   (core_deskew_error),
