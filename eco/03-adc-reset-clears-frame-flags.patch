diff -ruN a/rtl/lane_interp.sv b/rtl/lane_interp.sv
--- a/rtl/lane_interp.sv
+++ b/rtl/lane_interp.sv
@@ -9,6 +9,7 @@
 (
   input  logic                clk,
   input  logic                rst,
+  input  logic                flush,
   input  logic                tick,
   input  logic [BLOCK_W-1:0]  block,
   input  logic                block_frame,
@@ -80,11 +81,19 @@
     if (rst) begin
       next_q <= '0;
       current_q <= '0;
-      next_frame_q <= 1'b0;
-      current_frame_q <= 1'b0;
     end else if (tick) begin
       next_q <= block;
       current_q <= next_q[BLOCK_W-1:SAMPLE_W];
+    end
+  end
+
+  // Every frame flag is cleared by flush (the ADC side's reset), so that the blocks left
+  // in the pipeline leave without one and the acquisition cannot pair them.
+  always_ff @(posedge clk) begin
+    if (rst || flush) begin
+      next_frame_q <= 1'b0;
+      current_frame_q <= 1'b0;
+    end else if (tick) begin
       next_frame_q <= block_frame;
       current_frame_q <= next_frame_q;
     end
@@ -232,10 +241,16 @@
     if (rst) begin
       carry_line_q <= '0;
       parity_line_q <= '0;
-      frame_line_q <= '0;
     end else if (tick) begin
       carry_line_q <= {carry_line_q[3:1], count_q};
       parity_line_q <= {parity_line_q[3:1], parity_q};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || flush) begin
+      frame_line_q <= '0;
+    end else if (tick) begin
       frame_line_q <= {frame_line_q[3:1], current_frame_q};
     end
   end
diff -ruN a/rtl/lane_ted.sv b/rtl/lane_ted.sv
--- a/rtl/lane_ted.sv
+++ b/rtl/lane_ted.sv
@@ -7,6 +7,7 @@
 (
   input  logic                   clk,
   input  logic                   rst,
+  input  logic                   flush,
   input  logic                   tick,
   input  logic [BLOCK_W-1:0]     samples,
   input  logic                   carry,
@@ -60,9 +61,16 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       short_q <= '0;
-      frame_q <= '0;
     end else if (tick) begin
       short_q <= {short_q[6:5], parity && !carry};
+    end
+  end
+
+  // frame flags, also cleared by flush (the ADC side's reset)
+  always_ff @(posedge clk) begin
+    if (rst || flush) begin
+      frame_q <= '0;
+    end else if (tick) begin
       frame_q <= {frame_q[5], frame};
     end
   end
@@ -127,17 +135,23 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       smp_data <= '0;
-      smp_frame <= 1'b0;
       error_q <= '0;
     end else if (tick) begin
       for (int slot = 0; slot < SLOTS; slot++) begin
         smp_data[slot*SAMPLE_W+:SAMPLE_W] <= slot_sample[slot];
       end
-      smp_frame <= frame_q[6];
       error_q <= error_sum;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst || flush) begin
+      smp_frame <= 1'b0;
+    end else if (tick) begin
+      smp_frame <= frame_q[6];
+    end
+  end
+
   // The count takes only two values, and both valids are the same flop.
   assign smp_count = short_q[7] ? SMP_COUNT_W'(SLOTS - 1) : SMP_COUNT_W'(SLOTS);
   assign ted_error = TED_W'(signed'(error_q));
diff -ruN a/rtl/tcr_lane.sv b/rtl/tcr_lane.sv
--- a/rtl/tcr_lane.sv
+++ b/rtl/tcr_lane.sv
@@ -86,6 +86,7 @@
   lane_interp u_interp (
     .clk        (clk_core_gated),
     .rst        (rst_core),
+    .flush      (adc_in_reset),
     .tick       (tick),
     .block      (block),
     .block_frame(block_frame),
@@ -102,6 +103,7 @@
   lane_ted u_ted (
     .clk      (clk_core_gated),
     .rst      (rst_core),
+    .flush    (adc_in_reset),
     .tick     (tick),
     .samples  (samples),
     .carry    (carry),
