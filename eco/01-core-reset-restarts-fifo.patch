diff -ruN a/rtl/lane_capture.sv b/rtl/lane_capture.sv
--- a/rtl/lane_capture.sv
+++ b/rtl/lane_capture.sv
@@ -9,6 +9,7 @@
   input  logic                     clk_core,
   input  logic                     rst_core,
   input  logic                     adc_in_reset,
+  input  logic                     core_in_reset,
   input  logic                     ctl_advance,
   output logic                     tick,
   output logic [BLOCK_W-1:0]       block,
@@ -48,6 +49,7 @@
   lane_fifo u_fifo (
     .write_clk   (clk_adc),
     .write_rst   (rst_adc),
+    .write_clear (core_in_reset),
     .write_enable(keep_q),
     .write_word  ({frame_q, data_q}),
     .read_clk    (clk_core),
diff -ruN a/rtl/lane_control.sv b/rtl/lane_control.sv
--- a/rtl/lane_control.sv
+++ b/rtl/lane_control.sv
@@ -15,6 +15,7 @@
   output logic                     clk_adc_gated,
   output logic                     rst_adc,
   output logic                     adc_in_reset,
+  output logic                     core_in_reset,
   output logic [LANE_STATUS_W-1:0] lane_status
 );
 
@@ -33,6 +34,16 @@
     .rst_early(rst_core_early)
   );
 
+  // The core reset also restarts the FIFO's write side, so that both pointers start
+  // again from 0 together, and it is sampled on the free clk_adc for that. The core side
+  // must still be in reset when the cleared write pointer comes back, so the pin must be
+  // low for at least 16 clk_core cycles.
+  tcr_sync u_adc_core_reset (
+    .clk     (clk_adc),
+    .async_in(~rst_core_n),
+    .sync_out(core_in_reset)
+  );
+
   tcr_reset_sync u_adc_reset (
     .clk      (clk_adc),
     .rst_n    (rst_adc_n),
@@ -67,7 +78,8 @@
 
   // Each gate is forced open by its domain's early reset, and the reset itself is held
   // two cycles longer, so the registers behind a closed gate still see the reset. The
-  // core gate also opens for an ADC reset, for the FIFO's read side and the status.
+  // core gate also opens for an ADC reset, for the FIFO's read side and the status. The
+  // ADC gate also opens for the core reset, for the FIFO's write side.
   tcr_clock_gate u_core_gate (
     .clk        (clk_core),
     .enable     (enable_q[EN_CORE] | rst_core_early | adc_reset_seen),
@@ -77,7 +89,7 @@
 
   tcr_clock_gate u_adc_gate (
     .clk        (clk_adc),
-    .enable     (adc_enable | rst_adc_early),
+    .enable     (adc_enable | rst_adc_early | core_in_reset),
     .test_enable(scan_en),
     .gated_clk  (clk_adc_gated)
   );
diff -ruN a/rtl/lane_fifo.sv b/rtl/lane_fifo.sv
--- a/rtl/lane_fifo.sv
+++ b/rtl/lane_fifo.sv
@@ -7,6 +7,7 @@
 (
   input  logic                     write_clk,
   input  logic                     write_rst,
+  input  logic                     write_clear,
   input  logic                     write_enable,
   input  logic [ADC_DATA_W:0]      write_word,
   input  logic                     read_clk,
@@ -39,7 +40,7 @@
   assign write_ptr_next = write_ptr_q + 1'b1;
 
   always_ff @(posedge write_clk) begin
-    if (write_rst) begin
+    if (write_rst || write_clear) begin
       write_ptr_q <= '0;
       write_gray_q <= '0;
     end else if (write_enable) begin
diff -ruN a/rtl/tcr_lane.sv b/rtl/tcr_lane.sv
--- a/rtl/tcr_lane.sv
+++ b/rtl/tcr_lane.sv
@@ -33,6 +33,7 @@
   logic               clk_adc_gated;
   logic               rst_adc;
   logic               adc_in_reset;
+  logic               core_in_reset;
   logic               overflow;
   logic               underflow;
   logic               tick;
@@ -60,6 +61,7 @@
     .clk_adc_gated (clk_adc_gated),
     .rst_adc       (rst_adc),
     .adc_in_reset  (adc_in_reset),
+    .core_in_reset (core_in_reset),
     .lane_status   (lane_status)
   );
 
@@ -70,8 +72,9 @@
     .adc_frame   (adc_frame),
     .clk_core    (clk_core_gated),
     .rst_core    (rst_core),
-    .adc_in_reset(adc_in_reset),
-    .ctl_advance (ctl_advance),
+    .adc_in_reset (adc_in_reset),
+    .core_in_reset(core_in_reset),
+    .ctl_advance  (ctl_advance),
     .tick        (tick),
     .block       (block),
     .block_frame (block_frame),
