#!/usr/bin/env bash
# Four-state simulation of agung_tcr after reset; exit 0 only on XCHECK PASS
set -u

cd "$(dirname "$0")/../.."

work=${XCHECK_BUILD_DIR:-build/tb/xcheck}
mkdir -p "$work"

{
  echo "+incdir+rtl"
  echo rtl/tcr_pkg.sv
  for file in rtl/*.sv; do
    [ "$file" = rtl/tcr_pkg.sv ] || echo "$file"
  done
  echo rtl/sim/fakeregfile_128x64.sv
  ls tests/sim/*.sv
  echo tests/xcheck/xcheck_tb.sv
} > "$work/files.f"

tools/four_state_sim.sh "$work/files.f" xcheck_tb "$@" > "$work/xcheck.log" 2>&1
status=$?
grep -E 'XCHECK|Error|error' "$work/xcheck.log" | head -20

if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/xcheck.log"; then
  echo "xcheck failed (exit $status), see $work/xcheck.log"
  exit 1
fi
echo "xcheck passed"
