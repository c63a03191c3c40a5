#!/bin/sh
set -u

before=$1
after=$2
output=$3
case_file=${4:-}
scripts=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "PIN ORDER FAIL: $*"
  exit 1
}

mkdir -p "$output" || fail "cannot create $output"
rm -f "$output/vxu_pins_a.txt" "$output/vxu_pins_b.txt"
[ -f "$before" ] || fail "no database $before"
[ -f "$after" ] || fail "no database $after"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case $case_file"
for tool in openroad tclsh timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# PIN ORDER FILES
VXU_ODB=$before VXU_PINS=$output/vxu_pins_a.txt \
  timeout 600 openroad -no_init -exit -threads 1 "$scripts/pin_order.tcl" >"$output/pins_a.log" 2>&1 ||
  fail "revision A's pin order (see $output/pins_a.log)"
VXU_ODB=$after VXU_PINS=$output/vxu_pins_b.txt VXU_PINS_CASE=$case_file \
  timeout 600 openroad -no_init -exit -threads 1 "$scripts/pin_order.tcl" >"$output/pins_b.log" 2>&1 ||
  fail "revision B's pin order (see $output/pins_b.log)"
grep '^case:' "$output/pins_b.log"

# CHECK
tclsh "$scripts/check_pin_order.tcl" "$output/vxu_pins_a.txt" "$output/vxu_pins_b.txt"
