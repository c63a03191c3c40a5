#!/bin/sh
set -u

database=$1
output=$2
case_file=${3:-}
scripts=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

mkdir -p "$output" || fail "cannot create $output"
rm -f "$output"/scan_chains.rpt "$output"/scan_chains.svh "$output"/vxu_scan.v "$output"/flush.vvp
[ -f "$database" ] || fail "no database $database"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case $case_file"
for tool in openroad iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# CHAIN TRACE
VXU_SCAN_DB=$database VXU_SCAN_OUT=$output VXU_SCAN_CASE=$case_file \
  timeout 600 openroad -no_init -exit -threads 3 "$scripts/scan_flush.tcl" >"$output/trace.log" 2>&1
trace_status=$?
grep '^case:' "$output/trace.log"
sed -n '/^chain  *clock/,/^SCAN STRUCTURE/p' "$output/trace.log"
grep -q '^SCAN STRUCTURE PASS' "$output/trace.log" && [ $trace_status -eq 0 ] ||
  fail "chain structure (see $output/trace.log), shift not simulated"

# CELL MODELS
# Flop and latch outputs get 0.1 ns, because with zero-delay cells Icarus can let a flop behind a
# deeper clock branch take the new value of its scan predecessor in the same edge.
mkdir -p "$output/models"
sed -E 's/^(\s*)buf \((Q(_N)?), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \4);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$output/models/sg13g2_stdcell.v" || fail "cell models"
delayed=$(grep -c 'buf #(0.1) (Q' "$output/models/sg13g2_stdcell.v")
[ "$delayed" -ge 14 ] || fail "only $delayed flop and latch outputs delayed in the cell models"

# SHIFT SIMULATION
iverilog -g2012 -DFUNCTIONAL -I "$output" -o "$output/flush.vvp" -s scan_flush_tb \
  "$scripts/scan_flush.sv" "$output/vxu_scan.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$output/models/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  >"$output/compile.log" 2>&1 || fail "compile (see $output/compile.log)"
timeout 1200 vvp -n "$output/flush.vvp" >"$output/shift.log" 2>&1
shift_status=$?
sed -n '/^chain  *length/,$p' "$output/shift.log" | grep -v '\$finish'
grep '^chain [0-9]* cycle' "$output/shift.log" | head -20
[ $shift_status -eq 0 ] || fail "simulator exit status $shift_status (see $output/shift.log)"
grep -q '^SCAN SHIFT PASS' "$output/shift.log" || fail "shift (see $output/shift.log)"

echo "SCAN FLUSH PASS: $(grep -c '^[0-7] ' "$output/scan_chains.rpt") chains traced and flushed"
