source $::env(VXU_FLOW_DIR)/outline.tcl

# CELLS IN THE QUARTER
# The global placer does not see the polygon die and leaves a few cells inside the quarter, some
# of them further from a row than detailed placement searches. Each is moved to the nearer notch
# edge, where detailed placement finds a row beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [vxu::core]
set inner_x [expr {round([dict get $core inner_x] * $dbu)}]
set inner_y [expr {round([dict get $core inner_y] * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $inner_x || [$box yMax] <= $inner_y} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {[$box xMax] - $inner_x < [$box yMax] - $inner_y} {
    set x [expr {$inner_x - $width}]
  } else {
    set y [expr {$inner_y - $height}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "VXU notch: $moved cells moved out of the north-east quarter"
