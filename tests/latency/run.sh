#!/usr/bin/env bash
# Measure both loop latencies on the workload case; exit 0 only on LATENCY PASS
set -u

cd "$(dirname "$0")/../.."

work=${LATENCY_BUILD_DIR:-build/tb/latency}
case_root=${CASE_ROOT:-tests/cases}
mkdir -p "$work"

design_files=(rtl/tcr_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/tcr_pkg.sv ] || design_files+=("$file")
done
design_files+=(rtl/sim/fakeregfile_128x64.sv)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 -Irtl \
      --top-module latency_tb -Mdir "$work" -o latency_tb \
      "${design_files[@]}" tests/sim/*.sv tests/latency/latency_tb.sv > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  echo "latency bench build failed, see $work/build.log"
  exit 1
fi

"$work/latency_tb" "+case_root=$case_root" "$@" > "$work/latency.log" 2>&1
status=$?
grep -E '^LATENCY' "$work/latency.log"
if [ $status -ne 0 ] || [ "$(grep -E '^LATENCY (PASS|FAIL)' "$work/latency.log" | tail -n 1)" != "LATENCY PASS" ]; then
  echo "latency check failed, see $work/latency.log"
  exit 1
fi
