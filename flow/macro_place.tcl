source $::env(VXU_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO SIZE
set master [[ord::get_db] findMaster $::env(VXU_SRAM)]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
source $::env(VXU_FLOW_DIR)/plan.tcl
set plan [vxu::plan $macro_width $macro_height]
set halo $vxu::halo
set slots [dict get $plan slots]
puts "VXU bands: [join [lmap {name height} [dict get $plan bands] {format "%s %.1f" $name $height}] ", "] um"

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
  set x [format %.2f [dict get $plan columns $column]]
  set y [dict get $plan rows $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  # Halo on the pin edge only; back-to-back edges and the other sides keep none. The SRAM's NWell
  # reaches its pin edge at both corners, so the halo runs one seam width past each side: a cell
  # row just beyond a corner otherwise came within 1.8 um of it (NW.b1).
  set left [expr {$x - $vxu::seam}]
  set right [expr {$x + $macro_width + $vxu::seam}]
  if {$orientation eq "R0"} {
    set halo_box [list $left [expr {$y - $halo}] $right $y]
  } else {
    set halo_box [list $left [expr {$y + $macro_height}] $right [expr {$y + $macro_height + $halo}]]
  }
  odb::dbBlockage_create $block {*}[lmap value $halo_box {expr {round($value * $dbu)}}] $inst

  incr placed
}
puts "VXU macros placed: $placed"

# SEAMS
# Metal1 to Metal4 stay out of the seam between back-to-back rows, where a wire would run beside
# both macros' edge metal.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(VXU_SRAM)} {
    lappend boxes [$inst getBBox]
  }
}
foreach low $boxes {
  foreach high $boxes {
    set gap [expr {([$high yMin] - [$low yMax]) / double($dbu)}]
    if {[$high xMin] == [$low xMin] && $gap > 0 && $gap < 3.78} {
      foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$low xMin] [$low yMax] [$low xMax] [$high yMin]
      }
    }
  }
}
