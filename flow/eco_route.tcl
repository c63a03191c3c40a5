# CLOCK TRUNK
# The route of a repair on a routed database (flow/post_route.tcl, eco/revision_b.tcl). The trunk's
# double-width wires come back from the database without the tapered pin stubs of their rule, so a
# detailed router in a later session reads them as breaking it (1,160 violations that stayed,
# closure-trunk-30), and taken off the rule they come out of the route in pieces (31 trunk nets open
# at sign-off in post-route-pr3, 32 in pr5 with the trunk's guides kept). So the trunk is routed again
# with its rule. From new guides it took detours round the routed nets, and its skew rose from 0.474
# to 0.723 ns (release attempt 8), so it is routed in the guides of its first route. The global route
# passes over special nets, so the trunk is special while it runs: routed there as well, it took
# corridors from the repair's nets, and lane 2's cm_code[6] came out of the detailed route at 1.2 ns
# of delay and setup -1.80 ns (post-route-pr6).

proc vxu_unroute_trunk {block} {
  set saved {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved [$net getName] $guides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
  }
  puts "VXU trunk: [dict size $saved] nets routed again with their rule, in their own guides"
  return $saved
}

proc vxu_trunk_guides_back {block saved} {
  set changed 0
  dict for {name guides} $saved {
    set net [$block findNet $name]
    $net clearSpecial
    if {![llength $guides]} {
      continue
    }
    if {[llength [$net getGuides]] != [llength $guides]} {
      incr changed
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
  }
  puts "VXU trunk: guides put back, $changed nets had other guides after the global route"
}

# NEIGHBOURS
# Signal nets of the given cells and of every standard cell within reach (um) of one of them, by name
proc vxu_neighbour_nets {block insts reach} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set bin [expr {20 * $dbu}]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend boxes $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
    if {![dict exists $boxes $key]} {
      continue
    }
    foreach near [dict get $boxes $key] {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return $nets
}

# DETAILED ROUTE
# A detailed route beside routed cells can stop with DRT-1231 on a pin left without an access point:
# u_lsu/load_tail[57]/SCD and the trunk buffer clk_trunk_51/X in the ECO on release attempt 8's
# revision A. The nets of that pin's cell and of the cells within 2 um of it lose their wires, a trunk
# net there loses its double-width rule as well, and the route runs again. In the ECO the cause was
# the global routes that the antenna repair had written as wires (eco/revision_b.tcl takes them off
# now); the retry stays for what else may leave a pin without access.
proc vxu_detailed_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 10 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set nets [vxu_neighbour_nets $block [list $inst] 2.0]
      dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
          $net setNonDefaultRule NULL
          puts "VXU route: $name routed without its rule"
        }
      }
      puts "VXU route: [dict size $nets] nets round $pin lose their wires"
    }
  }
}

# The route of a repair in a routed session (flow/routed_session.tcl): the nets without wires from new
# guides, the trunk in its own.
proc vxu_route_changed {block route_args} {
  set trunk [vxu_unroute_trunk $block]
  global_route -congestion_iterations 30 -allow_congestion -verbose
  vxu_elapsed "global route"
  vxu_trunk_guides_back $block $trunk
  vxu_detailed_route $route_args
  vxu_elapsed "detailed route"
}
