Bench change of release 1.1: the idle run plays idle_stale after capture. Its eleven idle
entries each catch lane 0's frame marker at another place on the way into idle, from the
lane's pipeline to the capture register, and leave idle just before the other lanes' next
markers, so a marker kept through idle would pair with them.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -54,7 +54,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=idle +then=capture",
+      "+test=idle +then=capture,idle_stale",
       "+test=reset_core +then=reset_core_late,reset_core_wrap",
       "+test=reset_adc0 +then=reset_stale",
       "+test=reset_adc1",
diff -ruN a/designs/tcr_lane.json b/designs/tcr_lane.json
--- a/designs/tcr_lane.json
+++ b/designs/tcr_lane.json
@@ -51,7 +51,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=idle +then=capture",
+      "+test=idle +then=capture,idle_stale",
       "+test=reset_core +then=reset_core_late,reset_core_wrap",
       "+test=reset_adc0 +then=reset_stale",
       "+test=reset_adc1",
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -7,7 +7,7 @@
 build_dir=${BENCH_BUILD_DIR:-build/tb/bench}
 period_ns=${PERIOD_NS:-1}
 case_root=${CASE_ROOT:-tests/cases}
-runs=${RUNS:-"workload idle+capture reset_core+reset_core_late,reset_core_wrap reset_adc0+reset_stale reset_adc1 reset_adc2 reset_adc3 skew+reach drift phase+taps config config:test_mode"}
+runs=${RUNS:-"workload idle+capture,idle_stale reset_core+reset_core_late,reset_core_wrap reset_adc0+reset_stale reset_adc1 reset_adc2 reset_adc3 skew+reach drift phase+taps config config:test_mode"}
 
 # design files: the RTL folder's own list if it has one, else package first
 if [ -f rtl/files.f ]; then
