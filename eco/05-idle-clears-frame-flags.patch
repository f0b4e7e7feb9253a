RTL change: no frame flag of a word from before idle or from an out-of-order FIFO
reaches the acquisition. The lane's pipeline clears its frame flags while the ADC gate
is shut and while an overflow or underflow shows in the status, and the word held in
the capture register while the gate is shut is written without its flag.

diff -ruN a/rtl/lane_capture.sv b/rtl/lane_capture.sv
--- a/rtl/lane_capture.sv
+++ b/rtl/lane_capture.sv
@@ -10,6 +10,7 @@
   input  logic                     rst_core,
   input  logic                     adc_in_reset,
   input  logic                     core_in_reset,
+  input  logic                     adc_open_late,
   input  logic                     ctl_advance,
   output logic                     tick,
   output logic [BLOCK_W-1:0]       block,
@@ -51,7 +52,7 @@
     .write_rst   (rst_adc),
     .write_clear (core_in_reset),
     .write_enable(keep_q),
-    .write_word  ({frame_q, data_q}),
+    .write_word  ({frame_q & adc_open_late, data_q}),
     .read_clk    (clk_core),
     .read_rst    (rst_core),
     .adc_in_reset(adc_in_reset),
diff -ruN a/rtl/lane_control.sv b/rtl/lane_control.sv
--- a/rtl/lane_control.sv
+++ b/rtl/lane_control.sv
@@ -16,6 +16,8 @@
   output logic                     rst_adc,
   output logic                     adc_in_reset,
   output logic                     core_in_reset,
+  output logic                     frame_flush,
+  output logic                     adc_open_late,
   output logic [LANE_STATUS_W-1:0] lane_status
 );
 
@@ -76,6 +78,20 @@
 
   assign adc_in_reset = adc_reset_seen;
 
+  // No frame flag may outlive the run of samples around it. The flags in the pipeline
+  // are cleared while the ADC side is in reset, while the ADC gate is shut (entering,
+  // in and leaving idle, before the lane's acknowledgement rises) and while an overflow
+  // or underflow shows in the status, whose words are not in order.
+  assign frame_flush = adc_reset_seen | ~adc_gate_open | lane_status[ST_OVERFLOW] | lane_status[ST_UNDERFLOW];
+
+  // The word held in the capture register while the ADC gate is shut is written as the
+  // first word after the gate opens again. adc_open_late is the gate's enable one clk_adc
+  // cycle late, on the free clock, so it is 0 at that write and the held word's frame
+  // flag is dropped.
+  always_ff @(posedge clk_adc) begin
+    adc_open_late <= adc_enable;
+  end
+
   // Each gate is forced open by its domain's early reset, and the reset itself is held
   // two cycles longer, so the registers behind a closed gate still see the reset. The
   // core gate also opens for an ADC reset, for the FIFO's read side and the status, and
diff -ruN a/rtl/lane_interp.sv b/rtl/lane_interp.sv
--- a/rtl/lane_interp.sv
+++ b/rtl/lane_interp.sv
@@ -87,8 +87,8 @@
     end
   end
 
-  // Every frame flag is cleared by flush (the ADC side's reset), so that the blocks left
-  // in the pipeline leave without one and the acquisition cannot pair them.
+  // Every frame flag is cleared by flush (lane_control's frame_flush), so that the blocks
+  // left in the pipeline leave without one and the acquisition cannot pair them.
   always_ff @(posedge clk) begin
     if (rst || flush) begin
       next_frame_q <= 1'b0;
diff -ruN a/rtl/lane_ted.sv b/rtl/lane_ted.sv
--- a/rtl/lane_ted.sv
+++ b/rtl/lane_ted.sv
@@ -66,7 +66,7 @@
     end
   end
 
-  // frame flags, also cleared by flush (the ADC side's reset)
+  // frame flags, also cleared by flush (lane_control's frame_flush)
   always_ff @(posedge clk) begin
     if (rst || flush) begin
       frame_q <= '0;
diff -ruN a/rtl/tcr_lane.sv b/rtl/tcr_lane.sv
--- a/rtl/tcr_lane.sv
+++ b/rtl/tcr_lane.sv
@@ -34,6 +34,8 @@
   logic               rst_adc;
   logic               adc_in_reset;
   logic               core_in_reset;
+  logic               frame_flush;
+  logic               adc_open_late;
   logic               overflow;
   logic               underflow;
   logic               tick;
@@ -62,6 +64,8 @@
     .rst_adc       (rst_adc),
     .adc_in_reset  (adc_in_reset),
     .core_in_reset (core_in_reset),
+    .frame_flush   (frame_flush),
+    .adc_open_late (adc_open_late),
     .lane_status   (lane_status)
   );
 
@@ -74,6 +78,7 @@
     .rst_core    (rst_core),
     .adc_in_reset (adc_in_reset),
     .core_in_reset(core_in_reset),
+    .adc_open_late(adc_open_late),
     .ctl_advance  (ctl_advance),
     .tick        (tick),
     .block       (block),
@@ -86,7 +91,7 @@
   lane_interp u_interp (
     .clk        (clk_core_gated),
     .rst        (rst_core),
-    .flush      (adc_in_reset),
+    .flush      (frame_flush),
     .tick       (tick),
     .block      (block),
     .block_frame(block_frame),
@@ -103,7 +108,7 @@
   lane_ted u_ted (
     .clk      (clk_core_gated),
     .rst      (rst_core),
-    .flush    (adc_in_reset),
+    .flush    (frame_flush),
     .tick     (tick),
     .samples  (samples),
     .carry    (carry),
