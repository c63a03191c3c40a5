# The cell at each marker of the strict antenna check (scripts/antenna_strict.sh): reads the routed
# database VXU_ODB and the markers VXU_MARKERS (index, x, y in um), writes "index cell" lines to
# VXU_CELLS. A marker inside a macro names the macro and its nearest input pin.
read_db $::env(VXU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set markers {}
set stream [open $::env(VXU_MARKERS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\S+) (\S+)$} $line -> index x y]} {
    error "unread marker line '$line'"
  }
  lappend markers $index [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
close $stream
set names {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach {index x y} $markers {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      set best ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [$iterm getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [[$iterm getMTerm] getName]]
        }
      }
      append name " (macro; nearest input pin [lindex $best 1])"
    }
    dict lappend names $index $name
  }
}
set out [open $::env(VXU_CELLS) w]
foreach {index x y} $markers {
  puts $out "$index [expr {[dict exists $names $index] ? [join [dict get $names $index] {, }] : {no cell}}]"
}
close $out
