set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/outline.tcl

# DATABASE
# VXU_PLACED_DB, else the flow's placed database under BUILD (default build)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set design [expr {[info exists ::env(VXU_PLACED_DB)] ? $::env(VXU_PLACED_DB) : "$build/flow/results/ihp-sg13g2/vxu/base/3_place.odb"}]
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

set failures 0
proc report {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

if {[catch {read_db $design} message]} {
  report database 0 "cannot read $design: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [vxu::core]
set notch_x [expr {round($vxu::notch_x * $dbu)}]
set notch_y [expr {round($vxu::notch_y * $dbu)}]

# OUTLINE
set points [$block getDieAreaPolygon]
set die [$block getDieArea]
set expected [lmap value [vxu::die_outline] {expr {round($value * $dbu)}}]
set found {}
set vertices [$points getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  lappend found [$point getX] [$point getY]
}
set corners [lsort -unique [lmap {x y} $found {list $x $y}]]
set outline_ok [expr {[llength $corners] == 6}]
foreach {x y} $expected {
  if {[list $x $y] ni $corners} {
    set outline_ok 0
  }
}
report outline $outline_ok "die polygon [lmap corner $corners {lmap value $corner {um $value}}]"

# UTILIZATION
# Cells and macros over the core L; the starting utilization is 52%. It is taken from the floorplan
# database (VXU_START_DB) where one is given, since placement repair adds buffers after the start.
set start_block $block
set start_name [file tail $design]
if {[info exists ::env(VXU_START_DB)]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(VXU_START_DB)
  set start_block [[$start_db getChip] getBlock]
  set start_name [file tail $::env(VXU_START_DB)]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
dict with core {
  set core_area [expr {($east - $west) * ($inner_y - $south) + ($inner_x - $west) * ($north - $inner_y)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target 52.0
set tolerance 5.0
report utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% of the %.0f um2 core L in %s (cells %.0f um2, macros %.0f um2; target %.0f%% within %.0f points)" \
    $utilization $core_area $start_name $cell_area $macro_area $target $tolerance]

# KEEP-OUT QUARTER
# Nothing may have area inside the north-east quarter: no cell, row, wire, via or pin.
proc in_quarter {x1 y1 x2 y2} {
  global notch_x notch_y
  return [expr {$x2 > $notch_x && $y2 > $notch_y}]
}
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_quarter [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_quarter [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_quarter [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "supply wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [in_quarter [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend intruders "wire of [$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_quarter [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
report keepout [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] objects, first [lrange $intruders 0 2]" : "north-east quarter empty"}]

# PIN SIDES
# Edge table: the first pattern that matches a port gives its edge.
set edge_table {
  clk notch_west op_* notch_west
  cpl_* notch_south
  ld_* west_lower st_* west_lower
  ahb_* south_east irq south_east hclk south_east hresetn south_east
  rst_n west_upper scan_* west_upper test_mode west_upper
}
proc pin_edge {box} {
  global notch_x notch_y
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$x1 == 0} {
    return [expr {$y2 <= $notch_y ? "west_lower" : ($y1 >= $notch_y ? "west_upper" : "west_middle")}]
  }
  if {$y1 == 0} {
    return [expr {$x1 >= $notch_x ? "south_east" : "south_west"}]
  }
  if {$x2 == $notch_x && $y1 >= $notch_y} {
    return notch_west
  }
  if {$y2 == $notch_y && $x1 >= $notch_x} {
    return notch_south
  }
  return inside
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $edge_table {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$wanted eq "" || [llength $bpins] == 0} {
    lappend misplaced "$name (not in the edge table or not placed)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [pin_edge $box]
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge, wanted $wanted"
  }
  incr checked
}
report pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] ports: [lrange $misplaced 0 3]" : "$checked ports on their edges"}]

set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_distance [um [expr {[$clock_box yMin] - $notch_y}]]
report clock_pin [expr {$clock_distance >= 0 && $clock_distance <= 50.0}] \
  [format "clk %.1f um above the inner corner (at most 50)" $clock_distance]

# MACROS
# Plan: role and lane give column, row and orientation; R0 faces its pins down, MX up. Rows 1 to 4
# stand in the south arm, rows 5 to 7 in column 1 of the west arm.
set plan {
  {rf_a 0} {1 2 R0} {rf_b 0} {1 1 MX} {rb 0} {2 1 MX}
  {rf_a 1} {1 4 R0} {rf_b 1} {1 3 MX} {rb 1} {2 3 MX}
  {rf_a 2} {3 4 R0} {rf_b 2} {3 3 MX} {rb 2} {2 4 R0}
  {rf_a 3} {3 2 R0} {rf_b 3} {3 1 MX} {rb 3} {2 2 R0}
  {rfc_a {}} {1 5 MX} {rfc_b {}} {1 6 R0} {rbc {}} {1 7 MX}
}
# Row pairs that stand back to back in a column; every other pair of rows has a channel between.
set back_to_back {2,3 4,5 6,7}
set macro_faults {}
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(?:g_lane\\?\[(\d+)\\?\][./])?u_(rf_a|rf_b|rb|rfc_a|rfc_b|rbc)[./]u_macro$} $name -> lane role]
      || ![dict exists $plan [list $role $lane]]} {
    lappend macro_faults "$name has no place in the plan"
    continue
  }
  lassign [dict get $plan [list $role $lane]] column row orientation
  if {[$inst getOrient] ne $orientation} {
    lappend macro_faults "$name is [$inst getOrient], wanted $orientation"
  }
  set box [$inst getBBox]
  dict set slots $column,$row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}
report macro_orientation [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 3] "; "] : "[dict size $slots] macros R0 or MX as planned"}]

# Bands: rows stack upwards, each row level across columns, columns in order from west to east, and
# rows 1 to 4 under the notch. A back-to-back pair keeps a seam that clears the kit's widest
# Metal(n) spacing and its PWell width between NWells (1.80 um), and is lower than a cell row (3.78 um).
set band_faults {}
foreach row {1 2 3 4 5 6 7} {
  set level {}
  foreach column {1 2 3} {
    if {[dict exists $slots $column,$row]} {
      lappend level [lindex [dict get $slots $column,$row] 1]
    }
  }
  if {[llength [lsort -unique $level]] > 1} {
    lappend band_faults "row $row is not level"
  }
}
foreach column {1 2 3} {
  set previous ""
  foreach row {1 2 3 4 5 6 7} {
    if {![dict exists $slots $column,$row]} {
      continue
    }
    lassign [dict get $slots $column,$row] x1 y1 x2 y2 name
    if {$previous ne ""} {
      lassign $previous previous_row previous_top
      set gap [expr {($y1 - $previous_top) / double($dbu)}]
      if {$gap < 0} {
        lappend band_faults "$name is below the row under it"
      } elseif {"$previous_row,$row" in $back_to_back} {
        if {$gap < 1.80 || $gap >= 3.78} {
          lappend band_faults [format "%s sits %.3f um above row %d, not back to back with a seam of 1.80 to 3.78 um" $name $gap $previous_row]
        }
      } elseif {$gap < 3.78} {
        lappend band_faults [format "%s sits %.3f um above row %d, which leaves no channel" $name $gap $previous_row]
      }
    }
    if {$row <= 4 && $y2 > $notch_y} {
      lappend band_faults "$name reaches above the notch"
    }
    if {$column > 1 && [dict exists $slots [expr {$column - 1}],$row] && [lindex [dict get $slots [expr {$column - 1}],$row] 2] > $x1} {
      lappend band_faults "$name is not east of column [expr {$column - 1}]"
    }
    set previous [list $row $y2]
  }
}
# Each pin edge faces a channel with its halo clear of other macros.
foreach {slot entry} $slots {
  lassign $entry x1 y1 x2 y2 name
  set inst [$block findInst $name]
  set halo [expr {round(10.0 * $dbu)}]
  set face [expr {[$inst getOrient] eq "R0" ? [list $x1 [expr {$y1 - $halo}] $x2 $y1] : [list $x1 $y2 $x2 [expr {$y2 + $halo}]]}]
  foreach {other other_entry} $slots {
    lassign $other_entry ox1 oy1 ox2 oy2 other_name
    lassign $face fx1 fy1 fx2 fy2
    if {$other ne $slot && $ox1 < $fx2 && $fx1 < $ox2 && $oy1 < $fy2 && $fy1 < $oy2} {
      lappend band_faults "the pin edge of $name is blocked by $other_name"
    }
  }
}
report macro_bands [expr {[llength $band_faults] == 0 && [dict size $slots] > 0}] \
  [expr {[llength $band_faults] ? [join [lrange $band_faults 0 3] "; "] : "rows stacked, level and back to back with seams, pin edges open"}]

# SCAN CHAINS
# Each chain runs from scan_in[i] through scan flops of one clock to scan_out[i], buffers allowed.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}
# Scan data loads and scan_out ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set stitched 0
set chain_faults {}
set lengths {}
foreach {port domain} {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 hclk} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      set clock [clock_root [[$last findITerm CLK] getNet]]
      if {$clock ne $domain} {
        lappend chain_faults "chain $port holds [$last getName] clocked from '$clock'"
      }
      incr length
      set net [[$last findITerm Q] getNet]
    } elseif {[llength $flops] == 0 && [lsearch -exact $ports [list port "scan_out\[$port\]"]] >= 0} {
      set ended 1
      break
    } else {
      lappend chain_faults "chain $port forks or breaks after $length flops, at [expr {$last eq {} ? {the port} : [$last getName]}]"
      break
    }
  }
  if {!$ended || $length == 0} {
    lappend chain_faults "chain $port does not reach scan_out\[$port\]"
  } elseif {[string match {*stage1*} [$last getName]]} {
    lappend chain_faults "chain $port ends on the synchronizer stage [$last getName]"
  }
  incr stitched $length
  lappend lengths $length
}
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flops are on a chain"
}
report scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "8 chains of $lengths flops, 0-6 on clk, 7 on hclk"}]

# ROUTING LAYERS
# Signals, pins and the grid stay on Metal1 to TopMetal1, in the flow's settings and in the database.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set layer_faults {}
set settings [open $project/flow/config.mk]
set config [read $settings]
close $settings
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![regexp "export $key = (\\S+)" $config -> layer] || $layer ni $allowed} {
    lappend layer_faults "$key is [expr {[info exists layer] ? $layer : {unset}}]"
  }
}
set settings [open $project/flow/fastroute.tcl]
set fastroute [read $settings]
close $settings
if {![regexp {set_routing_layers -signal (\S+)-(\S+)} $fastroute -> low high] || $low ni $allowed || $high ni $allowed} {
  lappend layer_faults "global routing layers are not within Metal1-TopMetal1"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $allowed} {
        lappend layer_faults "[$net getName] has a supply wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join [lrange [lsort -unique $layer_faults] 0 3] "; "] : "Metal1 to TopMetal1 in settings, grid and pins"}]

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "all floorplan checks passed"
