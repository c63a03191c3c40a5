#!/bin/sh
set -u

input=$1
output=$2
case_file=${3:-}
scripts=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

mkdir -p "$output" || fail "cannot create $output"
rm -f "$output"/vxu_case.v "$output"/vxu_layout.v "$output"/four_state.vvp "$output"/four_state.log
[ -f "$input" ] || fail "no netlist or database $input"
for tool in iverilog vvp tclsh timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# NETLIST
# A layout database is written out as a flat netlist first.
netlist=$input
flat=0
case "$input" in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not found"
    VXU_ODB=$input VXU_NETLIST=$output/vxu_layout.v timeout 600 openroad -no_init -exit -threads 1 \
      "$scripts/four_state_netlist.tcl" >"$output/netlist.log" 2>&1 || fail "netlist not written (see $output/netlist.log)"
    grep -E '^(left out|netlist):' "$output/netlist.log"
    netlist=$output/vxu_layout.v
    flat=1
    ;;
esac

# BAD INPUT
if [ -n "$case_file" ]; then
  tclsh "$scripts/four_state.tcl" "$netlist" "$output/vxu_case.v" "$case_file" $flat || fail "case $case_file not applied"
  netlist=$output/vxu_case.v
fi

# CELL MODELS
# Flop and latch outputs get 0.1 ns, because with zero-delay cells Icarus can let a flop behind a
# clock gate take a value that its own clock edge has just produced.
mkdir -p "$output/models"
sed -E 's/^(\s*)buf \((Q(_N)?), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \4);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$output/models/sg13g2_stdcell.v" || fail "cell models"
delayed=$(grep -c 'buf #(0.1) (Q' "$output/models/sg13g2_stdcell.v")
[ "$delayed" -ge 14 ] || fail "only $delayed flop and latch outputs delayed in the cell models"

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -o "$output/four_state.vvp" -s four_state_tb \
  "$scripts/four_state.sv" "$netlist" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$output/models/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  >"$output/compile.log" 2>&1 || fail "compile (see $output/compile.log)"
timeout 1200 vvp -n "$output/four_state.vvp" >"$output/four_state.log" 2>&1
status=$?
grep -v '\$finish' "$output/four_state.log"
[ $status -eq 0 ] || fail "simulator exit status $status (see $output/four_state.log)"
grep -q '^FOUR STATE PASS' "$output/four_state.log" && exit 0
grep -q '^FOUR STATE FAIL' "$output/four_state.log" || echo "FOUR STATE FAIL: no verdict in $output/four_state.log"
exit 1
