#!/usr/bin/env bash
# A timing script of flow/grade on one level and corner: the failing setup endpoints
# (failing_paths, the default) or the lane ports' slacks (boundary), into OUT.csv
# Usage: paths.sh LEVEL CORNER OUT [SCRIPT]   (levels lane and top; MEASURE_* as for flow/measure)
set -u
level=$1
corner=$2
out=$3
script=${4:-failing_paths}
here=$(dirname "$0")
work=$(dirname "$out")/work_$(basename "$out" .csv)

for name in MEASURE_TIMER OPENROAD PLATFORM_DIR MEASURE_LANE_DEF; do
  [ -n "${!name:-}" ] || { echo "FAIL input: $name is not set"; exit 2; }
done
rm -rf "$work"
mkdir -p "$work"

EXPORT_DEF=$MEASURE_LANE_DEF EXPORT_NETLIST=$work/lane.v EXPORT_LEFS="" \
  $OPENROAD -exit flow/measure/export_netlist.tcl > "$work/export_lane.log" 2>&1 \
  || { echo "FAIL input: no netlist from $MEASURE_LANE_DEF"; exit 2; }
if [ "$level" = top ]; then
  EXPORT_DEF=$MEASURE_TOP_DEF EXPORT_NETLIST=$work/top.v EXPORT_LEFS=$MEASURE_LANE_LEF \
    $OPENROAD -exit flow/measure/export_netlist.tcl > "$work/export_top.log" 2>&1 \
    || { echo "FAIL input: no netlist from $MEASURE_TOP_DEF"; exit 2; }
  sdc_func=$TOP_SDC_FUNC
  sdc_shift=$TOP_SDC_SHIFT
else
  sdc_func=$LANE_SDC_FUNC
  sdc_shift=$LANE_SDC_SHIFT
fi

MEASURE_LEVEL=$level MEASURE_CORNER=$corner MEASURE_OUT=$out \
  MEASURE_LANE_NETLIST=$work/lane.v MEASURE_TOP_NETLIST=$work/top.v \
  MEASURE_SDC_FUNC=$sdc_func MEASURE_SDC_SHIFT=$sdc_shift \
  $MEASURE_TIMER -exit "$here/$script.tcl" > "$work/paths.log" 2>&1
status=$?
grep -E '^(paths|boundary) |^FAIL' "$work/paths.log"
[ $status -eq 0 ] || { echo "FAIL: the timing session exited $status, see $work/paths.log"; exit 1; }
