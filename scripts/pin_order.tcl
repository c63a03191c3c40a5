# Pin order of a database: one line per pin, edge by edge, in order along each edge.
# Usage: openroad -no_init -exit scripts/pin_order.tcl with VXU_ODB and VXU_PINS set, and
# VXU_PINS_CASE for a bad input.
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/outline.tcl

read_db $::env(VXU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(VXU_PINS_CASE)] && $::env(VXU_PINS_CASE) ne ""} {
  source $::env(VXU_PINS_CASE)
}

# EDGES
# West edges count from south to north and south edges from west to east; the supply pins are the
# TopMetal1 straps.
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lassign [list strap $x] edge along
      } else {
        lassign [vxu::pin_edge $x $y] edge along
      }
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

set stream [open $::env(VXU_PINS) w]
puts $stream "# edge index pin layer x_um y_um, written from [file tail $::env(VXU_ODB)] by scripts/pin_order.tcl"
foreach edge {west south notch_west notch_south other strap} {
  set index 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $stream [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer $x $y]
    incr index
  }
}
close $stream
puts "VXU pin order: [llength $rows] pins written to $::env(VXU_PINS)"
