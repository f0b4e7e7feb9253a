Bench changes of release 1.1: the idle run's probe expects the ADC-reset status bit to
return to 0 after an ADC reset in idle, the run lists play reset_core_late and
reset_core_wrap after reset_core and reset_stale after reset_adc0, and tests/idle_gate
checks the lane's status pin and the top's loop gate on the RTL.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -55,8 +55,8 @@
     "plusargs": [
       "+test=workload",
       "+test=idle +then=capture",
-      "+test=reset_core",
-      "+test=reset_adc0",
+      "+test=reset_core +then=reset_core_late,reset_core_wrap",
+      "+test=reset_adc0 +then=reset_stale",
       "+test=reset_adc1",
       "+test=reset_adc2",
       "+test=reset_adc3",
diff -ruN a/designs/tcr_lane.json b/designs/tcr_lane.json
--- a/designs/tcr_lane.json
+++ b/designs/tcr_lane.json
@@ -52,8 +52,8 @@
     "plusargs": [
       "+test=workload",
       "+test=idle +then=capture",
-      "+test=reset_core",
-      "+test=reset_adc0",
+      "+test=reset_core +then=reset_core_late,reset_core_wrap",
+      "+test=reset_adc0 +then=reset_stale",
       "+test=reset_adc1",
       "+test=reset_adc2",
       "+test=reset_adc3",
diff -ruN a/tb/agung_tcr_tb.sv b/tb/agung_tcr_tb.sv
--- a/tb/agung_tcr_tb.sv
+++ b/tb/agung_tcr_tb.sv
@@ -309,7 +309,6 @@
   bit                config_sequence_done;
   int                idle_probe_at;
   int                idle_release_probe_at;
-  int                idle_release_lane;
   int                adc_probe_at;
   int                adc_probe_lane;
   int                adc_pre_probe_at;
@@ -1392,12 +1391,11 @@
       end
     end
 
-    // In idle a lane's core branch is gated again once its ADC reset has been released, so
-    // its status pin holds what it took in the last open cycle: ADC side in reset. It reads
-    // so until leaving idle opens the lanes' core gates.
+    // After an ADC release in idle the lane's status returns to 0 before its core gate
+    // closes again, so STATUS shows no lane in reset, power state 2 and every ADC gate closed.
     if (cycle == idle_release_probe_at) begin
       if (!model_run && quiet(100) && !current_active && event_queue.size() == 0)
-        probe_read(A_STATUS, CK_PLAIN, 32'(1 << (12 + idle_release_lane)) | 32'h0000_0008, 32'h0000_FF0C);
+        probe_read(A_STATUS, CK_PLAIN, 32'h0000_0008, 32'h0000_FF0C);
       else
         note("STATUS after the ADC release in idle not read, a case event is near");
     end
@@ -1711,7 +1709,6 @@
             probe_read(A_ID);
           if (index > 0 && !model_run && !run_intent && idle_probe_at >= 0 && cycle > idle_probe_at) begin
             idle_release_probe_at = cycle + 40;
-            idle_release_lane = adc_event_lane[adc_event_next];
           end
         end
         adc_event_next++;
@@ -1831,7 +1828,6 @@
     config_sequence_done = 0;
     idle_probe_at = -1;
     idle_release_probe_at = -1;
-    idle_release_lane = 0;
     adc_probe_at = -1;
     adc_probe_lane = 0;
     adc_pre_probe_at = -1;
diff -ruN a/tests/idle_gate/idle_gate_tb.sv b/tests/idle_gate/idle_gate_tb.sv
--- a/tests/idle_gate/idle_gate_tb.sv
+++ b/tests/idle_gate/idle_gate_tb.sv
@@ -0,0 +1,158 @@
+// Lane 1's ADC reset in idle, seen at the lane's status pin and at the top's loop gate
+`timescale 1ns/1ps
+
+module idle_gate_tb;
+
+  import tcr_pkg::*;
+
+  localparam int POWER_ON_CYCLES = 16;
+  localparam int POWER_ON_WORDS = 12;
+  localparam int RUN_CYCLES = 300;
+  localparam int IDLE_CYCLES = 400;
+  localparam int RESET_WORDS = 24;
+  localparam int RESET_SEEN_MAX = 16;
+  localparam int RELEASE_SEEN_MAX = 16;
+  localparam int GATE_LAG = 2;
+  localparam int WATCH_CYCLES = 300;
+  localparam int LANE = 1;
+
+  logic                   clk_core;
+  logic                   clk_adc;
+  logic                   rst_core_n;
+  logic [3:0]             rst_adc_n;
+  logic                   cfg_valid;
+  logic [31:0]            cfg_data;
+  logic                   cfg_ready;
+  logic                   sts_valid;
+  logic [31:0]            sts_data;
+  logic                   eq_valid;
+  logic [EQ_DATA_W-1:0]   eq_data;
+  logic [SCAN_CHAINS-1:0] scan_out;
+
+  int edge_count;
+  int failures;
+  int last_loop_pulse;
+
+  agung_tcr dut (
+    .clk_core(clk_core), .rst_core_n(rst_core_n),
+    .clk_adc0(clk_adc), .rst_adc0_n(rst_adc_n[0]), .adc0_data('0), .adc0_frame(1'b0),
+    .clk_adc1(clk_adc), .rst_adc1_n(rst_adc_n[1]), .adc1_data('0), .adc1_frame(1'b0),
+    .clk_adc2(clk_adc), .rst_adc2_n(rst_adc_n[2]), .adc2_data('0), .adc2_frame(1'b0),
+    .clk_adc3(clk_adc), .rst_adc3_n(rst_adc_n[3]), .adc3_data('0), .adc3_frame(1'b0),
+    .eq_valid(eq_valid), .eq_data(eq_data),
+    .cfg_valid(cfg_valid), .cfg_data(cfg_data), .cfg_ready(cfg_ready),
+    .sts_valid(sts_valid), .sts_data(sts_data), .sts_ready(1'b1),
+    .clk_test(1'b0), .test_mode(1'b0), .scan_en(1'b0), .scan_in({SCAN_CHAINS{1'b0}}), .scan_out(scan_out)
+  );
+
+  // the lane's status pin and the loop gate, as the top's RTL names them
+  wire lane_in_reset = dut.u_lane1.lane_status[ST_ADC_RESET];
+  wire loop_gate_enable = dut.u_clocking.u_loop_gate.enable;
+  wire loop_clk = dut.u_clocking.loop_clk;
+
+  initial begin
+    clk_core = 1'b0;
+    forever #0.5 clk_core = ~clk_core;
+  end
+
+  initial begin
+    clk_adc = 1'b0;
+    forever begin
+      #1.066 clk_adc = 1'b1;
+      #1.067 clk_adc = 1'b0;
+    end
+  end
+
+  // edges counted from 1, and a falling edge reads the count of the edge before it
+  always @(posedge clk_core)
+    edge_count++;
+
+  always @(posedge loop_clk)
+    last_loop_pulse = edge_count;
+
+  function automatic void fail(string what);
+    failures++;
+    $display("IDLE_GATE FAIL edge %0d: %s", edge_count, what);
+  endfunction
+
+  task automatic write_control(logic [31:0] value);
+    @(negedge clk_core);
+    cfg_valid = 1'b1;
+    cfg_data = {8'h01, 8'h5A, 8'h00, 8'h01};
+    do @(posedge clk_core); while (!cfg_ready);
+    @(negedge clk_core);
+    cfg_data = value;
+    do @(posedge clk_core); while (!cfg_ready);
+    @(negedge clk_core);
+    cfg_valid = 1'b0;
+  endtask
+
+  initial begin
+    int fall_edge;
+
+    edge_count = 0;
+    failures = 0;
+    last_loop_pulse = -1;
+    rst_core_n = 1'b0;
+    rst_adc_n = 4'h0;
+    cfg_valid = 1'b0;
+    cfg_data = 32'h0;
+
+    // power-on, run, then idle
+    repeat (POWER_ON_CYCLES) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    repeat (POWER_ON_WORDS) @(negedge clk_adc);
+    rst_adc_n = 4'hF;
+    repeat (RUN_CYCLES) @(negedge clk_core);
+    write_control(32'h0);
+    repeat (IDLE_CYCLES) @(negedge clk_core);
+    if (lane_in_reset !== 1'b0 || loop_gate_enable !== 1'b0)
+      fail($sformatf("in idle before the reset: lane_status[1] %b, loop gate enable %b", lane_in_reset, loop_gate_enable));
+
+    // the reset sets the bit and opens the loop gate
+    @(negedge clk_adc);
+    rst_adc_n[LANE] = 1'b0;
+    for (int i = 0; i < RESET_SEEN_MAX && lane_in_reset !== 1'b1; i++)
+      @(negedge clk_core);
+    if (lane_in_reset !== 1'b1)
+      fail($sformatf("lane_status[1] not set within %0d cycles of the ADC reset", RESET_SEEN_MAX));
+    repeat (GATE_LAG) @(negedge clk_core);
+    if (loop_gate_enable !== 1'b1)
+      fail("loop gate enable not raised by the ADC reset in idle");
+
+    // After the release the bit falls, and the gate takes no clock edge from the
+    // second edge after that on.
+    repeat (RESET_WORDS) @(negedge clk_adc);
+    rst_adc_n[LANE] = 1'b1;
+    fall_edge = -1;
+    for (int i = 0; i < RELEASE_SEEN_MAX && fall_edge < 0; i++) begin
+      @(negedge clk_core);
+      if (lane_in_reset === 1'b0)
+        fall_edge = edge_count;
+    end
+    if (fall_edge < 0) begin
+      fail($sformatf("lane_status[1] still 1 %0d cycles after the ADC release in idle", RELEASE_SEEN_MAX));
+    end else begin
+      repeat (WATCH_CYCLES) begin
+        @(negedge clk_core);
+        if (lane_in_reset !== 1'b0)
+          fail("lane_status[1] set again in idle");
+        if (edge_count >= fall_edge + GATE_LAG - 1 && loop_gate_enable !== 1'b0)
+          fail($sformatf("loop gate enable still %b %0d edges after lane_status[1] fell",
+                         loop_gate_enable, edge_count - fall_edge));
+        if (failures > 4)
+          break;
+      end
+      $display("IDLE_GATE lane_status[1] fell after edge %0d, last loop clock edge %0d", fall_edge, last_loop_pulse);
+      if (last_loop_pulse >= fall_edge + GATE_LAG)
+        fail($sformatf("loop clock edge %0d edges after lane_status[1] fell", last_loop_pulse - fall_edge));
+    end
+
+    if (failures == 0)
+      $display("IDLE_GATE PASS");
+    else
+      $display("IDLE_GATE FAIL %0d checks", failures);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/idle_gate/run.sh b/tests/idle_gate/run.sh
--- a/tests/idle_gate/run.sh
+++ b/tests/idle_gate/run.sh
@@ -0,0 +1,30 @@
+#!/usr/bin/env bash
+# ADC reset in idle, seen at lane 1's status pin and the top's loop gate; exit 0 only on IDLE_GATE PASS
+set -u
+
+cd "$(dirname "$0")/../.."
+
+work=${IDLE_GATE_BUILD_DIR:-build/tb/idle_gate}
+mkdir -p "$work"
+
+design_files=(rtl/tcr_pkg.sv)
+for file in rtl/*.sv; do
+  [ "$file" = rtl/tcr_pkg.sv ] || design_files+=("$file")
+done
+design_files+=(rtl/sim/fakeregfile_128x64.sv)
+
+if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 -Irtl \
+      --top-module idle_gate_tb -Mdir "$work" -o idle_gate_tb \
+      "${design_files[@]}" tests/sim/*.sv tests/idle_gate/idle_gate_tb.sv > "$work/build.log" 2>&1; then
+  grep -E '%Error' "$work/build.log" | head -20
+  echo "idle gate bench build failed, see $work/build.log"
+  exit 1
+fi
+
+"$work/idle_gate_tb" "$@" > "$work/idle_gate.log" 2>&1
+status=$?
+grep -E '^IDLE_GATE' "$work/idle_gate.log"
+if [ $status -ne 0 ] || [ "$(grep -E '^IDLE_GATE (PASS|FAIL)' "$work/idle_gate.log" | tail -n 1)" != "IDLE_GATE PASS" ]; then
+  echo "idle gate check failed, see $work/idle_gate.log"
+  exit 1
+fi
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -7,7 +7,7 @@
 build_dir=${BENCH_BUILD_DIR:-build/tb/bench}
 period_ns=${PERIOD_NS:-1}
 case_root=${CASE_ROOT:-tests/cases}
-runs=${RUNS:-"workload idle+capture reset_core reset_adc0 reset_adc1 reset_adc2 reset_adc3 skew+reach drift phase+taps config config:test_mode"}
+runs=${RUNS:-"workload idle+capture reset_core+reset_core_late,reset_core_wrap reset_adc0+reset_stale reset_adc1 reset_adc2 reset_adc3 skew+reach drift phase+taps config config:test_mode"}
 
 # design files: the RTL folder's own list if it has one, else package first
 if [ -f rtl/files.f ]; then
