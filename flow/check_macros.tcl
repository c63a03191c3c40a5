source $::env(VXU_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]

# MACRO LEGALITY
# Every SRAM is fixed, on the manufacturing grid, R0 or MX, inside the core L, and clear of the
# other macros and of their pin-edge halos. Any fault stops the flow here.
set core [vxu::core]
set core_box [lmap edge {west south east north} {expr {round([dict get $core $edge] * $dbu)}}]
set notch_box [lmap edge {inner_x inner_y east north} {expr {round([dict get $core $edge] * $dbu)}}]

proc vxu::overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(VXU_SRAM)} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend faults "no $::env(VXU_SRAM) instance found"
}

set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    set box [$blockage getBBox]
    lappend keepouts [list [$blockage getInstance] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$inst isFixed]} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
  foreach value $bounds {
    if {$value % $grid} {
      lappend faults "$name is off the manufacturing grid at $bounds"
      break
    }
  }
  lassign $bounds x1 y1 x2 y2
  lassign $core_box cx1 cy1 cx2 cy2
  if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2 || [vxu::overlap $bounds $notch_box]} {
    lappend faults "$name at $bounds lies outside the core L"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [vxu::overlap $bounds [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  foreach keepout $keepouts {
    lassign $keepout owner halo
    if {$owner ne $inst && [vxu::overlap $bounds $halo]} {
      lappend faults "$name lies in the halo of [$owner getName]"
    }
  }
}

foreach fault $faults {
  puts "VXU macro check: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] illegal macro placements"
}
puts "VXU macro check: [llength $macros] macros legal"
