#!/bin/sh
set -u

before=$1
after=$2
output=$3
case_file=${4:-}
scripts=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "ECO COUNT FAIL: $*"
  exit 1
}

mkdir -p "$output" || fail "cannot create $output"
rm -f "$output/eco_changes.txt" "$output/count.log"
[ -f "$before" ] || fail "no database $before"
[ -f "$after" ] || fail "no database $after"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case $case_file"
for tool in openroad timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

VXU_ECO_BEFORE=$before VXU_ECO_AFTER=$after VXU_ECO_REPORT=$output/eco_changes.txt VXU_ECO_CASE=$case_file \
  timeout 1200 openroad -no_init -exit -threads 1 "$scripts/eco_count.tcl" >"$output/count.log" 2>&1
status=$?
grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' "$output/count.log"
[ $status -eq 0 ] || fail "exit status $status (see $output/count.log)"
grep -q '^ECO COUNT PASS' "$output/count.log" || fail "no verdict in $output/count.log"
