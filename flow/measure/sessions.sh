#!/usr/bin/env bash
# Runs one timing script on each level and corner, each in a session of its own, and joins the results
set -u

script=$1
out=$2
here=$(dirname "$0")
work=${MEASURE_BUILD:-build/measure}/$script
levels=${MEASURE_LEVELS:-"lane top"}

# Flat timing is judged at every corner of the specification, the clocks at
# the slow and fast ones.
case $script in
  flat_timing) default_corners="SS TT FF" ;;
  *) default_corners="SS FF" ;;
esac
corners=${MEASURE_CORNERS:-$default_corners}

python=${PYTHON:-python3}

for name in MEASURE_TIMER OPENROAD PLATFORM_DIR; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL input: $name is not set"
    exit 2
  fi
done

rm -rf "$work"
mkdir -p "$work"

# netlists
# A level whose DEF is missing still gets its parts, which then fail on the
# missing netlist with the reason in their logs.
export_netlist() {
  local level=$1 def=$2 lefs=$3
  local log=$work/export_$level.log
  if [ ! -f "$def" ]; then
    echo "FAIL input: no $level DEF at $def" > "$log"
    return
  fi
  EXPORT_DEF=$def EXPORT_NETLIST=$work/$level.v EXPORT_LEFS=$lefs \
    $OPENROAD -exit "$here/export_netlist.tcl" > "$log" 2>&1 \
    || echo "FAIL input: the netlist of $def could not be written" >> "$log"
}

export_netlist lane "${MEASURE_LANE_DEF:-}" ""
if [[ " $levels " == *" top "* ]]; then
  export_netlist top "${MEASURE_TOP_DEF:-}" "${MEASURE_LANE_LEF:-}"
fi

# sessions
parts=()
for level in $levels; do
  if [ "$level" = top ]; then
    sdc_func=$TOP_SDC_FUNC
    sdc_shift=$TOP_SDC_SHIFT
  else
    sdc_func=$LANE_SDC_FUNC
    sdc_shift=$LANE_SDC_SHIFT
  fi
  for corner in $corners; do
    prefix=$work/${level}_$corner
    if [ ! -f "$work/$level.v" ]; then
      cp "$work/export_$level.log" "$prefix.log"
      echo 2 > "$prefix.status"
    else
      status=0
      MEASURE_LEVEL=$level MEASURE_CORNER=$corner MEASURE_OUT=$prefix.csv \
        MEASURE_LANE_NETLIST=$work/lane.v MEASURE_TOP_NETLIST=$work/top.v \
        MEASURE_SDC_FUNC=$sdc_func MEASURE_SDC_SHIFT=$sdc_shift \
        $MEASURE_TIMER -exit "$here/$script.tcl" > "$prefix.log" 2>&1 || status=$?
      echo $status > "$prefix.status"
      grep -E '^(clock|timing) |^FAIL' "$prefix.log"
    fi
    parts+=(--part "${level}_$corner=$prefix")
  done
done

$python "$here/collect.py" "${parts[@]}" --source "$here/$script.tcl" --out "$out"
