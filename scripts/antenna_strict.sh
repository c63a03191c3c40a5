#!/bin/bash
# Strict antenna check on a GDS: the kit's antenna deck with a diode, or a driver's diffusion, counted
# only from the metal layer on which it joins the net. The kit's own deck counts a net's diffusion on
# every layer once any layer joins it, so it passes a gate whose metal, up to the layer that joins
# the driver, is over the ratio; and OpenROAD's check_antennas leaves out the metal inside a macro,
# up to 16.4 um2 of the SRAM's own on an input pin. The copy of the deck is made at run time in the
# output folder, and the check stops if one of its three edits does not take.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS] [ODB]
#   OUT_DIR/antenna_strict.rpt  every marker with its rule, ratio and place, and the verdict
#   ODB                         the routed database of the GDS, to name the cell at each marker
# Exit status 0 only on ANTENNA STRICT PASS.
set -euo pipefail
if [ $# -lt 3 ] || [ $# -gt 5 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR [THREADS] [ODB]" >&2
  exit 2
fi
gds=$(realpath "$1")
top=$2
out=$3
threads=${4:-4}
odb=${5:-}
here=$(dirname "$(realpath "$0")")
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

test -f "$gds" || { echo "ANTENNA STRICT FAIL: no GDS $gds"; exit 1; }
test -f "$decks/antenna.drc" || { echo "ANTENNA STRICT FAIL: no antenna deck in $decks"; exit 1; }
mkdir -p "$out"
# KLayout takes a relative report path from elsewhere than this folder.
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna_strict.rpt" "$out/markers.txt" "$out/cells.txt"

# THE STRICT COPY
# 1. no net counts as protected on every layer (has_diode is 0 everywhere);
# 2. and 3. each layer's ratio is 0 where a diode of over 0.16 um2 joins the net up to that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "ANTENNA STRICT FAIL: the kit's deck did not take the edit '$edit'"
    exit 1
  fi
done

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd run_mode=deep -rd log="$out/klayout_detail.log" > "$out/klayout.log" 2>&1; then
  tail -20 "$out/klayout.log"
  echo "ANTENNA STRICT FAIL: klayout stopped (see $out/klayout.log)"
  exit 1
fi
echo "klayout: $(( $(date +%s) - start )) s on $threads threads" > "$out/time.txt"

# MARKERS, CELLS AND VERDICT
python3 "$here/antenna_strict.py" markers "$out/antenna.lyrdb" > "$out/markers.txt" || { cat "$out/markers.txt"; exit 1; }
if [ -n "$odb" ] && [ -s "$out/markers.txt" ]; then
  VXU_ODB=$odb VXU_MARKERS=$out/markers.txt VXU_CELLS=$out/cells.txt \
    openroad -no_init -exit "$here/antenna_strict_cells.tcl" > "$out/cells.log" 2>&1 ||
    { tail -5 "$out/cells.log"; echo "ANTENNA STRICT FAIL: the cells at the markers were not found"; exit 1; }
fi
python3 "$here/antenna_strict.py" verdict "$out/antenna.lyrdb" "$out/cells.txt" "$gds" | tee "$out/antenna_strict.rpt"
grep -q '^ANTENNA STRICT PASS' "$out/antenna_strict.rpt"
