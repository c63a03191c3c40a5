namespace eval vxu {}

# CLOCK NETS
# A diode on a clock net changes the clock network that revision B must keep, so a diode that the
# repair puts on one is taken out again. Such a net is routed again without its double-width rule,
# since the wider wire doubles the metal area that the ratio counts.
proc vxu::antenna_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}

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
