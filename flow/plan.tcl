# Macro columns, rows and slots of the floorplan, derived from the outline (flow/outline.tcl) and the
# macro size. Shared by the pin table, the macro placement and the power grid.

# Back-to-back rows keep a seam between them, because the SRAMs draw Metal2 up to 0.03 um from their
# edge and their NWell up to it. The seam clears the kit's widest Metal(n) spacing (0.60 um) and its
# PWell width between NWells of different nets (1.80 um), and holds no cell row.
set vxu::seam 2.0
set vxu::halo 10.0

proc vxu::plan {macro_width macro_height} {
  variable seam
  set core [vxu::core]
  dict with core {}

  # COLUMNS
  # Three columns in the south arm after the load/store strip along the west edge, the two gaps
  # between them sharing the rest of the width. The strip and the gaps are vertical logic channels
  # that join every horizontal channel, so no unit has to cross a macro row to reach another.
  set west_strip 150.0
  set gap [expr {($east - $west - $west_strip - 3 * $macro_width) / 2}]
  set x(1) [vxu::snap [expr {$west + $west_strip}] 0.48 up]
  set x(2) [vxu::snap [expr {$x(1) + $macro_width + $gap}] 0.48 up]
  set x(3) [vxu::snap [expr {$east - $macro_width}] 0.48 down]

  # SOUTH ARM BANDS
  # Rows 1 (MX) and 2 (R0) face channel C1, rows 3 (MX) and 4 (R0) face channel C2, rows 2 and 3
  # stand back to back, and row 4 ends under the notch. The heights left by the four rows and the
  # seam go 56:160:160 to strip S and the two lane channels, each of which holds two lanes.
  set free [expr {$inner_y - $south - 4 * $macro_height - $seam}]
  set strip_s [expr {$free * 56 / 376.0}]
  set channel_c1 [expr {$free * 160 / 376.0}]
  set channel_c2 [expr {$free * 160 / 376.0}]
  set y(1) [expr {$south + $strip_s}]
  set y(2) [expr {$y(1) + $macro_height + $channel_c1}]
  set y(3) [expr {$y(2) + $macro_height + $seam}]
  set y(4) [expr {$y(3) + $macro_height + $channel_c2}]

  # WEST ARM BANDS
  # The check-bit macros stand in column 1 of the west arm: row 5 (MX) back to back on row 4, row 6
  # (R0) across channel N from it, and row 7 (MX) back to back on row 6. Channel N opens eastwards
  # into the free part of the arm over gap 1, where the sequencer sits beside the inner corner.
  set channel_n 120.0
  set y(5) [expr {$y(4) + $macro_height + $seam}]
  set y(6) [expr {$y(5) + $macro_height + $channel_n}]
  set y(7) [expr {$y(6) + $macro_height + $seam}]

  # SLOTS
  # Each lane's three macros face its own channel: lanes 0 and 3 share C1 and lanes 1 and 2 share
  # C2, with the four result buffers in the middle column. The rotator ring runs 0 (C1 west),
  # 1 (C2 west), 2 (C2 east), 3 (C1 east): hops 0-1 and 2-3 pass through gaps 1 and 2, and hops
  # 1-2 and 3-0 run along their channel, so none crosses a row. rfc_a and rfc_b face channel N and
  # rbc the arm above row 7.
  set slots [dict create \
    {rf_a 0} {1 2 R0} {rf_b 0} {1 1 MX} {rb 0} {2 1 MX} \
    {rf_a 1} {1 4 R0} {rf_b 1} {1 3 MX} {rb 1} {2 3 MX} \
    {rf_a 2} {3 4 R0} {rf_b 2} {3 3 MX} {rb 2} {2 4 R0} \
    {rf_a 3} {3 2 R0} {rf_b 3} {3 1 MX} {rb 3} {2 2 R0} \
    {rfc_a {}} {1 5 MX} {rfc_b {}} {1 6 R0} {rbc {}} {1 7 MX}]

  set columns {}
  foreach column {1 2 3} {
    dict set columns $column $x($column)
  }
  set rows {}
  foreach row {1 2 3 4 5 6 7} {
    dict set rows $row [format %.3f [expr {round($y($row) * 200) / 200.0}]]
  }
  return [dict create columns $columns rows $rows slots $slots \
    bands [dict create S $strip_s C1 $channel_c1 C2 $channel_c2 N $channel_n gap $gap]]
}
