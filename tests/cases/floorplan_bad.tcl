set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/flow/results/ihp-sg13g2/vxu/base/3_place.odb
set block [ord::get_db_block]

# BAD INPUT
# scripts/check_floorplan.tcl must reject this copy: one macro turned R180, lane 0's result buffer
# raised to the top of the register file in the column beside it, and op_valid moved from the notch west
# edge to the south edge.
foreach inst [$block getInsts] {
  if {[string match {g_lane*2*u_rf_a*u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}

foreach inst [$block getInsts] {
  if {[string match {g_lane*0*u_rf_a*u_macro} [$inst getName]]} {
    set register_file_top [[$inst getBBox] yMax]
  }
}
foreach inst [$block getInsts] {
  if {[string match {g_lane*0*u_rb*u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] $register_file_top
    $inst setPlacementStatus FIRM
  }
}

place_pin -pin_name op_valid -layer Metal2 -location {600.0 0.4} -pin_size {0.2 0.8}

file mkdir $build/tests
write_db $build/tests/floorplan_bad.odb
