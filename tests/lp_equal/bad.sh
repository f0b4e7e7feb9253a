#!/usr/bin/env bash
# The port comparison must find each change of a list, made one at a time to a copy of
# the candidate:
#
#   LP_EQUAL_BUILD_DIR=DIR tests/lp_equal/bad.sh REFERENCE CANDIDATE CHANGES
#
# Each line of CHANGES holds NAME, FILE, FROM, TO and RUNS, separated by tabs: in the
# copy, FILE (under the candidate) has its one occurrence of the text FROM replaced by
# TO (where \n stands for a new line in both), and run.sh then compares the reference with the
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

# Each change is compared in a folder of its own, the first alone, since it builds the
# reference's bench that the others then share, and the rest side by side.
check() {  # check NAME: make the change in a copy and compare; writes NAME.verdict
  local name=$1 copy=$work/copies/$1 made=1 runs= line this file from to these_runs
  rm -rf "$copy" "$work/$name.verdict"
  mkdir -p "$copy"
  cp -r "$candidate/rtl" "$candidate/tb" "$candidate/tests" "$copy/"
  for line in "${lines[@]}"; do
    IFS=$'\t' read -r this file from to these_runs <<< "$line"
    [ "$this" = "$name" ] || continue
    runs=$these_runs
    if ! python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = (arg.replace("\\n", "\n") for arg in sys.argv[1:])
text = open(path).read()
count = text.count(old)
if count != 1:
    print(f"{path}: the text to change occurs {count} times, not once")
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
    then
      made=0
    fi
  done
  if [ $made -ne 1 ] || [ -z "$runs" ]; then
    echo "$name: not made" > "$work/$name.verdict"
    return
  fi
  local log=$work/$name.log status
  RUNS=$runs LP_EQUAL_BUILD_DIR=$work/build/$name LP_EQUAL_REFERENCE_DIR=$work/reference \
    bash "$here/run.sh" "$reference" "$copy" > "$log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q -E ' differs(, first in|: idle)' "$log" && ! grep -q 'did not pass' "$log"; then
    echo "$name: found ($(grep -m 1 -E ' differs(, first in|: idle)' "$log"))" > "$work/$name.verdict"
  else
    echo "$name: NOT found (exit $status), see $log" > "$work/$name.verdict"
  fi
}

mkdir -p "$work"
check "${names[0]}"
for name in "${names[@]:1}"; do
  check "$name" &
done
wait

total=${#names[@]}
found=0
for name in "${names[@]}"; do
  cat "$work/$name.verdict" 2>/dev/null || echo "$name: no verdict"
  grep -q ': found (' "$work/$name.verdict" 2>/dev/null && found=$((found + 1))
done

echo "$found of $total changes found by the port comparison"
[ $total -gt 0 ] && [ $found -eq $total ]
