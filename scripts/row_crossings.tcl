# Macro row crossings on the global routes: nets per routing tile over each macro, and the guide
# length of every crossing net against its pins' bounding box.
# Usage: openroad -no_init -exit scripts/row_crossings.tcl (with VXU_ODB and VXU_REPORT set)

set odb $::env(VXU_ODB)
set report $::env(VXU_REPORT)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

# ROUTING TILES
set grid [$block getGCellGrid]
set tile_x [$grid getGridX]
if {[llength $tile_x] < 2} {
  error "$odb has no global routing grid"
}
set tile [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]
set tracks_per_tile [expr {$tile / (2.28 * $dbu)}]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] != 15} {
  error "[llength $macros] macros found, 15 expected"
}

set crossing {}

# GUIDES
# TopMetal1 is the only upright layer over a macro, so its guides there are counted per routing
# tile as the row's track use. A net crosses a macro when its TopMetal1 guides over the macro
# cover nine tenths of the macro's height, however they jog between columns on Metal5. Metal5
# guides over a macro are travel along the row.
set use {}
set metal5 {}
set nets_crossing 0
set detours {}
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr guided
  set length 0
  set covered {}
  foreach guide $guides {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set length [expr {$length + max(0, max($x2 - $x1, $y2 - $y1) - $tile)}]
    foreach macro $macros {
      lassign $macro name mx1 my1 mx2 my2
      if {$x2 <= $mx1 || $x1 >= $mx2 || $y2 <= $my1 || $y1 >= $my2} {
        continue
      }
      if {$layer eq "TopMetal1"} {
        set column [expr {($x1 + $x2) / 2 / $tile}]
        for {set row [expr {max($y1, $my1) / $tile}]} {$row * $tile < min($y2, $my2)} {incr row} {
          dict set use [list $name $column $row] [$net getName] 1
        }
        dict lappend covered $name [list [expr {max($y1, $my1)}] [expr {min($y2, $my2)}]]
      } elseif {$layer eq "Metal5"} {
        dict incr metal5 $name [expr {min($x2, $mx2) - max($x1, $mx1)}]
      }
    }
  }
  set crosses 0
  dict for {name spans} $covered {
    set height 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$reach eq "" || $low > $reach} {
        set height [expr {$height + $high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        set height [expr {$height + $high - $reach}]
        set reach $high
      }
    }
    set macro [lsearch -inline -index 0 -exact $macros $name]
    if {$height >= 0.9 * ([lindex $macro 4] - [lindex $macro 2])} {
      dict incr crossing $name
      set crosses 1
    }
  }
  if {$crosses} {
    incr nets_crossing
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    lappend detours [list [$net getName] [expr {$length / double($dbu)}] [expr {$span / double($dbu)}]]
  }
}
if {$guided == 0} {
  error "$odb has no global routing guides"
}

# REPORT
set out [open $report w]
puts $out "database: [file tail $odb]"
puts $out [format "routing tile %.1f um, %.1f TopMetal1 tracks a tile" [expr {$tile / double($dbu)}] $tracks_per_tile]
puts $out ""
puts $out "nets: crossing nets; TM1 max: most nets on TopMetal1 in one tile over the macro;"
puts $out "full: tiles with three or more; M5: Metal5 guide length over the macro"
puts $out [format "%-40s %8s %8s %8s %10s" macro nets "TM1 max" "full" "M5 (um)"]
foreach macro [lsort -index 1 -integer [lsort -index 2 -integer $macros]] {
  set name [lindex $macro 0]
  set total [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
  set most 0
  set full 0
  dict for {key names} $use {
    if {[lindex $key 0] ne $name} {
      continue
    }
    set count [dict size $names]
    set most [expr {max($most, $count)}]
    if {$count >= floor($tracks_per_tile)} {
      incr full
    }
  }
  puts $out [format "%-40s %8d %8d %8d %10.0f" $name $total $most $full [expr {([dict exists $metal5 $name] ? [dict get $metal5 $name] : 0) / double($dbu)}]]
}
puts $out ""
puts $out "nets crossing a macro row: $nets_crossing of $guided routed"
set long 0
foreach detour $detours {
  lassign $detour name length span
  if {$span > 0 && $length > 2 * $span} {
    incr long
  }
}
puts $out "crossing nets whose guides run over twice their pins' half perimeter: $long"
puts $out ""
puts $out "longest crossing nets against their pins' half perimeter (um)"
foreach detour [lrange [lsort -real -decreasing -index 1 $detours] 0 14] {
  lassign $detour name length span
  puts $out [format "  %8.0f %8.0f  %s" $length $span $name]
}
close $out

set stream [open $report]
puts [read $stream]
close $stream
