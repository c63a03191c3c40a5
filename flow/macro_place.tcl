source $::env(VXU_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO SIZE
set master [[ord::get_db] findMaster $::env(VXU_SRAM)]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set halo 10.0

# Back-to-back rows keep a seam between them, because the SRAMs draw Metal2 up to 0.03 um from their
# edge and their NWell up to it. The seam clears the kit's widest Metal(n) spacing (0.60 um) and its
# PWell width between NWells of different nets (1.80 um), and holds no cell row.
set seam 2.0

# COLUMNS
# Columns 1 to 3 of macros between the load/store strip in the west and the fabric column in the east.
# The two gaps between columns share what is left of the core width.
set core [vxu::core]
set core_west [dict get $core west]
set core_east [dict get $core east]
set west_strip 150.0
set east_column 440.0
set column_gap [expr {($core_east - $core_west - $west_strip - 3 * $macro_width - $east_column) / 2}]
set column_x(1) [expr {$core_west + $west_strip}]
set column_x(2) [expr {$column_x(1) + $macro_width + $column_gap}]
set column_x(3) [expr {$column_x(2) + $macro_width + $column_gap}]

# SOUTH ARM BANDS
# Four macro rows fill the arm under the notch; channels S, M1 and M2 share the rest as 70:210:96.
set south_bottom [dict get $core south]
set south_top [dict get $core inner_y]
set south_channels [expr {$south_top - $south_bottom - 4 * $macro_height - $seam}]
set channel_s [expr {$south_channels * 70 / 376.0}]
set channel_m1 [expr {$south_channels * 210 / 376.0}]
set channel_m2 [expr {$south_channels * 96 / 376.0}]
set row_y(1) [expr {$south_bottom + $channel_s}]
set row_y(2) [expr {$row_y(1) + $macro_height + $channel_m1}]
set row_y(3) [expr {$row_y(2) + $macro_height + $seam}]
set row_y(4) [expr {$row_y(3) + $macro_height + $channel_m2}]

# WEST ARM BANDS
# Four more rows of column 1 stack up to the north edge; channels N2 and N3 share the rest as 130:245.
set west_top [dict get $core north]
set west_channels [expr {$west_top - $south_top - 4 * $macro_height - 2 * $seam}]
set channel_n2 [expr {$west_channels * 130 / 375.0}]
set channel_n3 [expr {$west_channels * 245 / 375.0}]
set row_y(5) [expr {$row_y(4) + $macro_height + $seam}]
set row_y(6) [expr {$row_y(5) + $macro_height + $channel_n2}]
set row_y(7) [expr {$row_y(6) + $macro_height + $seam}]
set row_y(8) [expr {$row_y(7) + $macro_height + $channel_n3}]

puts [format "VXU bands: S %.1f M1 %.1f M2 %.1f N2 %.1f N3 %.1f um, column gap %.1f um" \
  $channel_s $channel_m1 $channel_m2 $channel_n2 $channel_n3 $column_gap]

# SLOTS
# Column, row and orientation of each macro by its role and lane; R0 faces its pins down, MX up.
# Lanes 0, 2 and 3 fill columns 1 to 3 of the south arm, lane 1 the west arm.
set slots [dict create \
  {rf_b 0} {1 1 MX} {rf_a 0} {1 2 R0} {rb 0} {1 3 MX} \
  {rf_b 2} {2 1 MX} {rf_a 2} {2 2 R0} {rb 2} {2 3 MX} \
  {rf_b 3} {3 1 MX} {rf_a 3} {3 2 R0} {rb 3} {3 3 MX} \
  {rfc_a {}} {1 4 R0} {rfc_b {}} {3 4 R0} {rbc {}} {1 5 MX} \
  {rb 1} {1 6 R0} {rf_b 1} {1 7 MX} {rf_a 1} {1 8 R0}]

# PLACEMENT
# Macros are found by master and named by their wrapper instance, u_ROLE or g_lane[L].u_ROLE.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(VXU_SRAM)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(?:g_lane\\?\[(\d+)\\?\][./])?u_(rf_a|rf_b|rb|rfc_a|rfc_b|rbc)[./]u_macro$} $name -> lane role]} {
    error "macro $name does not follow the wrapper naming"
  }
  if {![dict exists $slots [list $role $lane]]} {
    error "macro $name has no slot in the floorplan"
  }
  lassign [dict get $slots [list $role $lane]] column row orientation
  set x [format %.2f [expr {round($column_x($column) / 0.48) * 0.48}]]
  set y [format %.3f [expr {round($row_y($row) * 200) / 200.0}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  # Halo on the pin edge only; back-to-back edges and the other sides keep none.
  if {$orientation eq "R0"} {
    set halo_box [list $x [expr {$y - $halo}] [expr {$x + $macro_width}] $y]
  } else {
    set halo_box [list $x [expr {$y + $macro_height}] [expr {$x + $macro_width}] [expr {$y + $macro_height + $halo}]]
  }
  odb::dbBlockage_create $block {*}[lmap value $halo_box {expr {round($value * $dbu)}}] $inst

  # Metal1 to Metal4 stay out of the seam under a back-to-back row, where a wire would run beside
  # both macros' edge metal.
  if {$row in {3 5 7}} {
    set seam_box [list $x [expr {$y - $seam}] [expr {$x + $macro_width}] $y]
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $seam_box {expr {round($value * $dbu)}}]
    }
  }
  incr placed
}
puts "VXU macros placed: $placed"
