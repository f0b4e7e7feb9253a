#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every bench run
set -u

cd "$(dirname "$0")/.."

build_dir=${BENCH_BUILD_DIR:-build/tb/bench}
period_ns=${PERIOD_NS:-1}
case_root=${CASE_ROOT:-tests/cases}
runs=${RUNS:-"workload idle+capture reset_core reset_adc0 reset_adc1 reset_adc2 reset_adc3 skew+reach drift phase+taps config config:test_mode"}

# design files: the RTL folder's own list if it has one, else package first
if [ -f rtl/files.f ]; then
  mapfile -t design_files < <(grep -v -E '^\s*(#|//|$)' rtl/files.f)
else
  design_files=(rtl/tcr_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/tcr_pkg.sv ] || design_files+=("$file")
  done
  design_files+=(rtl/sim/fakeregfile_128x64.sv)
fi
cell_models=(tests/sim/*.sv)
bench_files=(tb/*.sv)

mkdir -p "$build_dir"
echo "building the bench in $build_dir"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      -j 2 --threads 1 -Irtl \
      --top-module agung_tcr_tb -Mdir "$build_dir" -o agung_tcr_tb \
      "${design_files[@]}" "${cell_models[@]}" "${bench_files[@]}" \
      > "$build_dir/build.log" 2>&1; then
  grep -E '%Error' "$build_dir/build.log" | head -20
  echo "bench build failed, see $build_dir/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
  log="$build_dir/${run//[:+]/_}.log"
  start=$(date +%s.%N)
  # A run named case:variant reuses the case's files with +variant=variant, and one
  # named case+later plays the later cases after the first with +then=later.
  case_name=${run%%[:+]*}
  extra=()
  case $run in
    *:*) extra=("+variant=${run#*:}") ;;
    *+*) extra=("+then=${run#*+}") ;;
  esac
  "$build_dir/agung_tcr_tb" "+test=$case_name" "${extra[@]}" "+case_root=$case_root" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator adds its own report lines starting with "- " after $finish
  last=$(grep -v -E '^- ' "$log" | grep -v -E '^\s*$' | tail -n 1)
  verdict=pass
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
     || grep -q -E 'BENCH FAIL|%Error|Assertion failed|Segmentation fault' "$log"; then
    verdict=fail
  fi

  if [ $verdict = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-12s %-4s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -m 1 -E 'BENCH FAIL' "$log" || true)"
  grep -E '^FIGURE' "$log" || true
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs took %.1f s\n' "$total"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
