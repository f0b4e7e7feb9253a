#!/usr/bin/env bash
# Compare two copies of the sources cycle for cycle at the ports of the top and of each
# lane, over every run of the bench:
#
#   LP_EQUAL_BUILD_DIR=DIR tests/lp_equal/run.sh REFERENCE CANDIDATE
#
# REFERENCE and CANDIDATE are folders with rtl/, tb/ and tests/ (such as the patched
# copies of releases 1.1 and 1.3). The bench of each is built with the probes of
# port_trace.sv bound in, each run is played on both with the cases of tests/cases, and
# every probe's trace must be equal. The reference's lanes must also take no core
# clock edge in idle. The run list is the reference's. Exit 0 only on
# LP-EQUAL PASS; a build that fails, a run that does not end in BENCH PASS, a missing or
# empty trace, or a trace that differs is a failure.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${LP_EQUAL_BUILD_DIR:-$repo/build/tb/lp_equal}
# The reference's bench may be built in a folder of its own, which several comparisons
# then share; the traces stay under the comparison's folder.
reference_build=${LP_EQUAL_REFERENCE_DIR:-$work/reference}
case_root=$(cd "${CASE_ROOT:-$repo/tests/cases}" && pwd)

if [ $# -ne 2 ] || [ ! -d "$1/rtl" ] || [ ! -d "$2/rtl" ]; then
  echo "usage: run.sh REFERENCE CANDIDATE (folders with rtl/, tb/ and tests/)"
  echo "LP-EQUAL FAIL: no sources to compare"
  exit 1
fi
reference=$(cd "$1" && pwd)
candidate=$(cd "$2" && pwd)

runs=${RUNS:-$(sed -n 's/^runs=\${RUNS:-"\(.*\)"}$/\1/p' "$reference/tests/run_bench.sh")}
if [ -z "$runs" ]; then
  echo "LP-EQUAL FAIL: no run list in $reference/tests/run_bench.sh"
  exit 1
fi

build() {  # build SIDE SOURCE
  local side=$1 source=$2 dir=$work/$1
  [ "$side" = reference ] && dir=$reference_build
  local files=()
  mkdir -p "$dir"
  if [ -f "$source/rtl/files.f" ]; then
    while read -r file; do files+=("$source/$file"); done \
      < <(grep -v -E '^\s*(#|//|$)' "$source/rtl/files.f")
  else
    files=("$source/rtl/tcr_pkg.sv")
    for file in "$source"/rtl/*.sv; do
      [ "$file" = "$source/rtl/tcr_pkg.sv" ] || files+=("$file")
    done
    files+=("$source/rtl/sim/fakeregfile_128x64.sv")
  fi
  files+=("$source"/tests/sim/*.sv "$here/port_trace.sv" "$source"/tb/*.sv)
  # A bench whose input files have the same content as at its last build is kept.
  local sums
  sums=$(cd / && sha1sum "${files[@]}" | cut -d' ' -f1 | sha1sum)
  if [ -x "$dir/obj/agung_tcr_tb" ] && [ "$sums" = "$(cat "$dir/inputs.sha1" 2>/dev/null)" ]; then
    echo "the $side bench is up to date"
    return
  fi
  rm -f "$dir/inputs.sha1"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        -j 2 --threads 1 "-I$source/rtl" \
        --top-module agung_tcr_tb -Mdir "$dir/obj" -o agung_tcr_tb \
        "${files[@]}" > "$dir/build.log" 2>&1; then
    grep -E '%Error' "$dir/build.log" | head -20
    echo "LP-EQUAL FAIL: the $side bench did not build, see $dir/build.log"
    exit 1
  fi
  echo "$sums" > "$dir/inputs.sha1"
}

rm -rf "$work/traces"
echo "building the reference and candidate benches in $work"
build reference "$reference"
build candidate "$candidate"

compared=0
windows=0
failed=0
for run in $runs; do
  case_name=${run%%[:+]*}
  extra=()
  case $run in
    *:*) extra=("+variant=${run#*:}") ;;
    *+*) extra=("+then=${run#*+}") ;;
  esac
  name=${run//[:+,]/_}
  for side in reference candidate; do
    dir=$work/traces/$side/$name
    binary=$work/candidate/obj/agung_tcr_tb
    [ "$side" = reference ] && binary=$reference_build/obj/agung_tcr_tb
    mkdir -p "$dir"
    "$binary" "+test=$case_name" "${extra[@]}" "+case_root=$case_root" \
      "+period_ns=1" "+trace_dir=$dir" > "$dir.log" 2>&1
    status=$?
    last=$(grep -v -E '^- ' "$dir.log" | grep -v -E '^\s*$' | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
      echo "$run: the $side bench did not pass (exit $status), see $dir.log"
      failed=$((failed + 1))
      continue 2
    fi
  done
  ref_dir=$work/traces/reference/$name
  cand_dir=$work/traces/candidate/$name
  count=$(ls "$ref_dir" | wc -l)
  if [ "$count" -ne 9 ] || [ "$(ls "$cand_dir" | wc -l)" -ne 9 ]; then
    echo "$run: expected 9 traces (the top, four lanes and their core clocks in idle) on each side, the reference has $count"
    failed=$((failed + 1))
    continue
  fi
  for trace in "$ref_dir"/*.trace; do
    probe=$(basename "$trace" .trace)
    other=$cand_dir/$probe.trace
    if [ ! -s "$trace" ] || [ ! -s "$other" ] || ! tail -n 1 "$trace" | grep -q ' end$'; then
      echo "$run: $probe: a trace is missing, empty or unfinished"
      failed=$((failed + 1))
      continue 2
    fi
    # The reference's own lanes must keep their core clock stopped in idle.
    if grep -q '^idle_cycles' "$trace" && ! grep -q ' idle_edges 0 end$' "$trace"; then
      echo "$run: $probe: the reference's lane clocked its core branch in idle: $(cat "$trace")"
      failed=$((failed + 1))
      continue 2
    fi
    if ! cmp -s "$trace" "$other"; then
      if grep -q '^idle_cycles' "$trace"; then
        echo "$run: $probe differs: $(cat "$trace") against $(cat "$other")"
      else
        first=$(diff "$trace" "$other" | grep -m 1 '^<' | cut -d' ' -f2)
        echo "$run: $probe differs, first in the window of 256 cycles that ends at cycle $first"
      fi
      failed=$((failed + 1))
      continue 2
    fi
    grep -q "^idle_cycles" "$trace" || windows=$((windows + $(wc -l < "$trace")))
  done
  compared=$((compared + 1))
  printf '%-40s equal (%s cycles; lane 0 in idle %s cycles)\n' "$run" \
    "$(tail -n 1 "$ref_dir"/*u_lane0.u_lp_trace.trace | cut -d' ' -f1)" \
    "$(cut -d' ' -f2 "$ref_dir"/*u_lane0.u_lp_gate_watch.trace)"
done

if [ $failed -ne 0 ]; then
  echo "LP-EQUAL FAIL: $failed of $((compared + failed)) runs differ or did not run"
  exit 1
fi
echo "LP-EQUAL PASS: $compared runs, the top and four lanes equal in $windows windows, no core clock edge in idle"
