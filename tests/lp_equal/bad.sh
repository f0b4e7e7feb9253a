#!/usr/bin/env bash
# The port comparison must find each change of a list, made one at a time to a copy of
# the candidate:
#
#   LP_EQUAL_BUILD_DIR=DIR tests/lp_equal/bad.sh REFERENCE CANDIDATE CHANGES
#
# Each line of CHANGES holds NAME, FILE, FROM, TO and RUNS, separated by tabs: in the
# copy, FILE (under the candidate) has its one occurrence of the text FROM replaced by
# TO (where \n stands for a new line), and run.sh then compares the reference with the
# copy over RUNS. The lines of one NAME make one change together, with the last line's
# RUNS. Exit 0 only when every change makes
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

# The changes, in order, with those of one name grouped
mapfile -t lines < <(grep -v -E '^(#|\s*$)' "$changes")
names=()
for line in "${lines[@]}"; do
  name=${line%%$'\t'*}
  case " ${names[*]} " in *" $name "*) ;; *) names+=("$name") ;; esac
done

total=0
found=0
for name in "${names[@]}"; do
  total=$((total + 1))
  copy=$work/copies/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$candidate/rtl" "$candidate/tb" "$candidate/tests" "$copy/"
  made=1
  runs=
  for line in "${lines[@]}"; do
    IFS=$'\t' read -r this file from to these_runs <<< "$line"
    [ "$this" = "$name" ] || continue
    runs=$these_runs
    if ! python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
count = text.count(old)
if count != 1:
    print(f"{path}: the text to change occurs {count} times, not once")
    sys.exit(1)
open(path, "w").write(text.replace(old, new.replace("\\n", "\n")))
PY
    then
      made=0
    fi
  done
  if [ $made -ne 1 ] || [ -z "$runs" ]; then
    echo "$name: not made"
    continue
  fi
  log=$work/$name.log
  RUNS=$runs LP_EQUAL_BUILD_DIR=$work/build bash "$here/run.sh" "$reference" "$copy" > "$log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q -E ' differs(, first in|: idle)' "$log" && ! grep -q 'did not pass' "$log"; then
    echo "$name: found ($(grep -m 1 -E ' differs(, first in|: idle)' "$log"))"
    found=$((found + 1))
  else
    echo "$name: NOT found (exit $status), see $log"
  fi
done

echo "$found of $total changes found by the port comparison"
[ $total -gt 0 ] && [ $found -eq $total ]
