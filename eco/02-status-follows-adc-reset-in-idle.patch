diff -ruN a/rtl/lane_control.sv b/rtl/lane_control.sv
--- a/rtl/lane_control.sv
+++ b/rtl/lane_control.sv
@@ -78,11 +78,12 @@
 
   // Each gate is forced open by its domain's early reset, and the reset itself is held
   // two cycles longer, so the registers behind a closed gate still see the reset. The
-  // core gate also opens for an ADC reset, for the FIFO's read side and the status. The
-  // ADC gate also opens for the core reset, for the FIFO's write side.
+  // core gate also opens for an ADC reset, for the FIFO's read side and the status, and
+  // stays open while the status bit shows that reset, so the bit falls with it. The ADC
+  // gate also opens for the core reset, for the FIFO's write side.
   tcr_clock_gate u_core_gate (
     .clk        (clk_core),
-    .enable     (enable_q[EN_CORE] | rst_core_early | adc_reset_seen),
+    .enable     (enable_q[EN_CORE] | rst_core_early | adc_reset_seen | lane_status[ST_ADC_RESET]),
     .test_enable(scan_en),
     .gated_clk  (clk_core_gated)
   );
