namespace eval vxu {}

proc vxu::antenna_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}

# DIODE NAMES
# The antenna repair names a new diode ANTENNA_ and the count of diodes plus one, and it crashes where
# that name is taken (signal 11 in odb::dbInst::getBBox under grt::RepairAntennas::setDiodeLoc). So a
# diode that is taken out leaves its name to the highest-numbered one. A rename of a diode made in the
# same session stopped the next detailed route (DRT-0297, inst not found in db), so in a session that
# made the diode it is made again under the free name, and a rename serves only at a session's start.
proc vxu::remake_diode {block inst name} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set diode [odb::dbInst_create $block $master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus $status
  foreach {pin net} $pins {
    [$diode findITerm $pin] connect $net
  }
}

proc vxu::close_diode_names {block method} {
  set count 0
  set numbered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    incr count
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
      dict set numbered $index $inst
    }
  }
  set free {}
  for {set index 1} {$index <= $count} {incr index} {
    if {![dict exists $numbered $index]} {
      lappend free $index
    }
  }
  foreach index [lsort -integer -decreasing [dict keys $numbered]] {
    if {$index <= $count || ![llength $free]} {
      break
    }
    set name ANTENNA_[lindex $free 0]
    set free [lrange $free 1 end]
    set inst [dict get $numbered $index]
    puts "VXU ECO: diode [$inst getName] takes the name $name ($method)"
    if {$method eq "rename"} {
      $inst rename $name
    } else {
      vxu::remake_diode $block $inst $name
    }
  }
}

# CLOCK NETS
# A diode on a clock net changes the clock network that revision B must keep, so a diode that the
# repair puts on one is taken out again. Such a net is routed again without its double-width rule,
# since the wider wire doubles the metal area that the ratio counts.
proc vxu::clock_diodes_out {block before {reroute 1}} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || [dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set nets [$net getName] $net
        puts "VXU ECO: diode [$inst getName] taken off clock net [$net getName]"
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  vxu::close_diode_names $block remake

  # Only a net with guides can be routed again.
  dict for {name net} $nets {
    if {!$reroute || ![llength [$net getGuides]]} {
      continue
    }
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "VXU ECO: clock net $name routed again without its rule"
  }
  return [dict size $nets]
}

# ROUNDS
# What a detailed route leaves gets diodes with a margin of 10%, in as many rounds as the flow takes.
proc vxu::antenna_rounds {route_args report} {
  set block [ord::get_db_block]
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    set before [vxu::antenna_cells $block]
    repair_antennas -allow_congestion -ratio_margin 10
    vxu::clock_diodes_out $block $before
    vxu_detailed_route $route_args
    incr rounds
    puts "VXU ECO: antenna round $rounds ended [clock format [clock seconds] -format %T]"
  }
  check_antennas -report_file $report
  if {![design_is_routed]} {
    error "revision B has unrouted nets"
  }
}
