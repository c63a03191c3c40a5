set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/flow/results/ihp-sg13g2/vxu/base/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 200
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# POWER SOURCES
# The chip's TopMetal2 straps, one per net every 200 um (VDD from y = 100 um, VSS from y = 200 um),
# feed this block's TopMetal1 straps where they cross; printed as the [power] table of signoff/vxu.toml.

foreach {net first} {VDD 100 VSS 200} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set points {}
      for {set y $first} {$y < $die_height} {incr y $pitch} {
        # A crossing needs the strap's full width on both sides of the chip strap.
        if {$y * $dbu > [$box yMin] + 2 * $dbu && $y * $dbu < [$box yMax] - 2 * $dbu} {
          lappend points [format {["TopMetal1", %.2f, %.1f]} $x $y]
        }
      }
      if {[llength $points]} {
        lappend straps [list $x [join $points ", "]]
      }
    }
  }
  puts "sources.$net = \["
  foreach strap [lsort -real -index 0 $straps] {
    puts "  [lindex $strap 1],"
  }
  puts "\]"
}
