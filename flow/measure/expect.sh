#!/usr/bin/env bash
# Runs a measurement on a bad case and passes only if it fails as the case's list expects
set -u

name=$1
shift
cases=${MEASURE_CASES:-tests/cases/measure}
out_dir=${MEASURE_BUILD:-build/measure}/bad
mkdir -p "$out_dir"
log=$out_dir/$name.txt

expected=$(awk -F'|' -v name="$name" '$1 == name {print $2; exit}' "$cases/expected_failures.txt")
if [ -z "$expected" ]; then
  echo "bad case $name: no line in $cases/expected_failures.txt"
  exit 1
fi

status=0
"$@" > "$log" 2>&1 || status=$?

problems=0
if [ "$status" != "$expected" ]; then
  echo "bad case $name: exit $status, expected $expected"
  problems=1
fi
while IFS='|' read -r case_name code fragment; do
  [ "$case_name" = "$name" ] || continue
  grep -qF -- "$fragment" "$log" || { echo "bad case $name: no line with '$fragment'"; problems=1; }
done < "$cases/expected_failures.txt"

if [ $problems -ne 0 ]; then
  tail -n 20 "$log"
  exit 1
fi
echo "bad case $name failed as expected (exit $status)"
