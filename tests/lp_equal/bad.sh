#!/usr/bin/env bash
# The port comparison must find each change of a list, made one at a time to a copy of
# the candidate:
#
#   LP_EQUAL_BUILD_DIR=DIR tests/lp_equal/bad.sh REFERENCE CANDIDATE CHANGES
#
# Each line of CHANGES holds NAME, FILE, FROM, TO and RUNS, separated by tabs: in the
# copy, FILE (under the candidate) has its one occurrence of the text FROM replaced by
# TO, and run.sh then compares the reference with the copy over RUNS. Exit 0 only when every change makes
# a trace differ while both benches pass.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${LP_EQUAL_BUILD_DIR:-$repo/build/tb/lp_equal_bad}

if [ $# -ne 3 ] || [ ! -f "$3" ]; then
  echo "usage: bad.sh REFERENCE CANDIDATE CHANGES"
  exit 1
fi
reference=$1
candidate=$(cd "$2" && pwd)
changes=$3

total=0
found=0
while IFS=$'\t' read -r name file from to runs; do
  case $name in ''|'#'*) continue ;; esac
  total=$((total + 1))
  copy=$work/copies/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$candidate/rtl" "$candidate/tb" "$candidate/tests" "$copy/"
  if ! python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
count = text.count(old)
if count != 1:
    print(f"{path}: the text to change occurs {count} times, not once")
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "$name: not made"
    continue
  fi
  log=$work/$name.log
  RUNS=$runs LP_EQUAL_BUILD_DIR=$work/build bash "$here/run.sh" "$reference" "$copy" > "$log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q ' differs, first in' "$log" && ! grep -q 'did not pass' "$log"; then
    echo "$name: found ($(grep -m 1 ' differs, first in' "$log"))"
    found=$((found + 1))
  else
    echo "$name: NOT found (exit $status), see $log"
  fi
done < "$changes"

echo "$found of $total changes found by the port comparison"
[ $total -gt 0 ] && [ $found -eq $total ]
