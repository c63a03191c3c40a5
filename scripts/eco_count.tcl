# Cells that an ECO added, removed, resized or moved, against the bound of 3% of revision A's cells.
# Usage: openroad -no_init -exit scripts/eco_count.tcl with VXU_ECO_BEFORE, VXU_ECO_AFTER and
# VXU_ECO_REPORT set, and VXU_ECO_CASE for a bad input.
set bound_pct 3.0

proc fail {message} {
  puts "ECO COUNT FAIL: $message"
  exit 1
}

foreach name {VXU_ECO_BEFORE VXU_ECO_AFTER VXU_ECO_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(VXU_ECO_BEFORE) $::env(VXU_ECO_AFTER)] {
  if {![file exists $file]} {
    fail "no database $file"
  }
}

# DATABASES
# Revision B is the session's database, so that a bad input can edit it with the usual commands.
read_db $::env(VXU_ECO_AFTER)
set after [ord::get_db_block]
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(VXU_ECO_BEFORE)
set before [[$before_db getChip] getBlock]
set dbu [$before getDbUnitsPerMicron]

if {[info exists ::env(VXU_ECO_CASE)] && $::env(VXU_ECO_CASE) ne ""} {
  set block $after
  source $::env(VXU_ECO_CASE)
}

# KINDS
# Filler cells carry no function and the ECO strips and refills them, so they are neither counted
# nor part of the base. Tap cells carry no function either and stay out of the base, but none may
# change. Every other cell counts, antenna diodes too.
proc kind {inst} {
  set master [$inst getMaster]
  switch -- [$master getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
  }
  if {[$master isBlock]} {
    return macro
  }
  set clocked 0
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
      if {[$iterm isOutputSignal]} {
        set drives_clock 1
      }
    }
  }
  if {[$master isSequential]} {
    return [expr {$drives_clock ? "clock_gate" : "flop"}]
  }
  return [expr {$clocked ? "clock_tree" : "cell"}]
}

proc cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set kind [kind $inst]
    if {$kind ne "fill"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $kind]
    }
  }
  return $cells
}

set old [cells $before]
set new [cells $after]
set base 0
set kinds {}
dict for {name cell} $old {
  dict incr kinds [lindex $cell 3]
  if {[lindex $cell 3] ne "tap"} {
    incr base
  }
}
if {![dict exists $kinds flop] || ![dict exists $kinds macro]} {
  fail "revision A shows no flop or no macro, so frozen cells cannot be told apart"
}

# CHANGES
proc microns {location} {
  global dbu
  return [format "(%.2f, %.2f)" [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

set changes {}
dict for {name cell} $old {
  lassign $cell master location orient kind
  if {![dict exists $new $name]} {
    lappend changes [list removed $name $kind "$master at [microns $location]"]
    continue
  }
  lassign [dict get $new $name] new_master new_location new_orient
  set moved [expr {$location ne $new_location || $orient ne $new_orient}]
  if {$master ne $new_master} {
    lappend changes [list resized $name $kind "$master to $new_master[expr {$moved ? " and moved to [microns $new_location]" : ""}]"]
  } elseif {$moved} {
    lappend changes [list moved $name $kind "$master from [microns $location] to [microns $new_location]"]
  }
}
dict for {name cell} $new {
  lassign $cell master location orient kind
  if {![dict exists $old $name]} {
    lappend changes [list added $name $kind "$master at [microns $location]"]
  }
}

# CLOCK NETS
# Every clock net of revision A must keep exactly its connections.
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set clock_nets 0
set clock_faults {}
foreach net [$before getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set twin [$after findNet [$net getName]]
  if {$twin eq "NULL"} {
    lappend clock_faults "clock net [$net getName] is gone"
  } elseif {[connections $net] ne [connections $twin]} {
    lappend clock_faults "clock net [$net getName] changed its connections"
  }
}

# WIRES
# The detailed router may reroute nets that the ECO left alone, clock nets among them, to clear its
# own violations. Those are counted and listed, but only connections are frozen.
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set text ""
  for {set index 0} {$index < [$wire length]} {incr index} {
    append text [$wire getOpcode $index] " " [$wire getData $index] " "
  }
  return $text
}

set rerouted 0
set rerouted_clocks {}
foreach net [$before getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set twin [$after findNet [$net getName]]
  if {$twin eq "NULL" || [wiring $net] ne [wiring $twin]} {
    incr rerouted
    if {[$net getSigType] eq "CLOCK"} {
      lappend rerouted_clocks [$net getName]
    }
  }
}

# REPORT
set count {}
set frozen {}
set stream [open $::env(VXU_ECO_REPORT) w]
puts $stream "# change instance kind detail"
foreach change [lsort -index 1 $changes] {
  lassign $change what name kind detail
  dict incr count $what
  puts $stream "$what $name $kind $detail"
  if {$kind ne "cell"} {
    lappend frozen "$what $kind $name: $detail"
  }
}
foreach fault $clock_faults {
  puts $stream "clock $fault"
}
foreach name $rerouted_clocks {
  puts $stream "rerouted $name clock_net wires differ from revision A"
}
close $stream

set total [llength $changes]
set limit [expr {$base * $bound_pct / 100.0}]
set share [expr {100.0 * $total / $base}]
puts "Counting rule: filler cells are not counted and are not in the base; tap cells are not in the base and must not change; every other cell, antenna diodes included, counts once when it is added, removed, resized or moved."
puts [format "Revision A: %d cells in the base (%s), fill left out" $base [join [lmap {kind number} $kinds {set _ "$number $kind"}] {, }]]
foreach what {added removed resized moved} {
  puts [format "%-8s %6d" $what [expr {[dict exists $count $what] ? [dict get $count $what] : 0}]]
}
puts [format "total    %6d of %d (%.2f%%), bound %d (%.1f%%)" $total $base $share [expr {int(floor($limit))}] $bound_pct]
puts "clock nets: $clock_nets of revision A compared, [llength $clock_faults] changed in their connections, [llength $rerouted_clocks] rerouted"
puts "nets of revision A with other wires in revision B: $rerouted"
puts "listing: $::env(VXU_ECO_REPORT)"

set faults {}
foreach item [lrange $frozen 0 19] {
  puts "frozen: $item"
}
if {[llength $frozen]} {
  lappend faults "[llength $frozen] changes touch flops, clock gates, clock-tree cells, macros or taps"
}
foreach fault [lrange $clock_faults 0 19] {
  puts "clock: $fault"
}
if {[llength $clock_faults]} {
  lappend faults "[llength $clock_faults] clock nets changed"
}
if {$total > $limit} {
  lappend faults [format "%d changed cells exceed %.1f%% of %d" $total $bound_pct $base]
}
if {[llength $faults]} {
  fail [join $faults "; "]
}
puts [format "ECO COUNT PASS: %d of %d cells changed (%.2f%%, bound %.1f%%), no frozen cell touched" $total $base $share $bound_pct]
