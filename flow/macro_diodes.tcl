# MACRO INPUT DIODES
# The SRAM's LEF gives each input pin the macro's own metal (ANTENNAPARTIALMETALAREA, up to 16.4 um2 on
# Metal2 over a gate area of 0.20 um2, a ratio of 82 against the limit of 200), which check_antennas
# does not add to the wires outside the macro. So a net into an SRAM input can break the rule in the
# GDS while the router's check passes. Every SRAM input therefore gets an antenna diode beside its pin,
# on its own net, just outside the pin edge's halo, where the net's Metal2 drop to the pin joins it.
# The strict antenna check (scripts/antenna_strict.sh) judges the result in the GDS.
#
# Inputs driven by a tie cell get none: the tie cell stands beside the pin (the flow's repair of tie
# fanout places one at each tied pin), and its own diffusion joins the net on Metal1.
#
# Used before global routing (flow/pre_grt.tcl), after every repair that may give an SRAM input a new
# net (flow/post_grt.tcl, flow/closure.tcl, flow/post_route.tcl, revision B's ECO), and as a check on
# the routed database (flow/pre_final.tcl, revision B's last pass). Diodes are named macro_diode_N.
namespace eval vxu::macro_diodes {
  # A pin's diode lies within this Manhattan distance of the pin's centre (um): the 10 um halo, half
  # a cell row, and the slots along the edge where pins crowd.
  variable reach 25.0
  variable tie_masters {sg13g2_tiehi sg13g2_tielo}
}

proc vxu::macro_diodes::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc vxu::macro_diodes::is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc vxu::macro_diodes::tie_driven {net} {
  variable tie_masters
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
      return 1
    }
  }
  return 0
}

# Input pins of every macro whose net needs a diode: a list of iterms
proc vxu::macro_diodes::pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [vxu::macro_diodes::tie_driven $net]} {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

# Pins with no diode of their own within reach: each diode on a net serves the one nearest pin of
# that net, so that two pins of one net side by side need two diodes. The diodes that serve a pin are
# left by name in the variable served.
proc vxu::macro_diodes::missing {block} {
  variable reach
  variable served {}
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set by_net {}
  foreach iterm [vxu::macro_diodes::pins $block] {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set missing {}
  dict for {name iterms} $by_net {
    set net [[lindex $iterms 0] getNet]
    set diodes {}
    foreach other [$net getITerms] {
      if {[vxu::macro_diodes::is_diode [$other getInst]]} {
        lappend diodes [concat [vxu::macro_diodes::centre [[$other getInst] getBBox]] [[$other getInst] getName]]
      }
    }
    foreach iterm $iterms {
      lassign [vxu::macro_diodes::centre [$iterm getBBox]] x y
      set best -1
      set best_distance $limit
      set index 0
      foreach diode $diodes {
        lassign $diode dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {$best < 0} {
        lappend missing $iterm
      } else {
        dict set served [lindex $diodes $best 2] 1
        set diodes [lreplace $diodes $best $best]
      }
    }
  }
  return $missing
}

proc vxu::macro_diodes::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SLOTS
# Each new diode goes to a free slot of sites in the first rows beyond the pin edge's halo, the one
# nearest the pin, and stays there FIRM, which the legalizer does not move: it moves the placed cells
# that the diode covers instead, and the repair buffers that later land on it. A slot is free where
# no fixed, firm or locked cell and no macro diode stands. The legalizer alone would carry diodes far
# along a pin edge where the address and control pins crowd.
namespace eval vxu::macro_diodes {
  # Rows searched beyond the halo, and sites searched to each side of the pin
  variable slot_rows 6
  variable slot_reach 60
}

# Occupied sites: a dict by row index (into the list of rows given) of site indices
proc vxu::macro_diodes::occupied {block rows} {
  set taken {}
  set index 0
  set by_y {}
  foreach row $rows {
    dict lappend by_y [[$row getBBox] yMin] $index
    incr index
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ([$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}
        && ![string match macro_diode_* [$inst getName]])} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $by_y [$box yMin]]} {
      continue
    }
    foreach index [dict get $by_y [$box yMin]] {
      set row [lindex $rows $index]
      set origin [lindex [$row getOrigin] 0]
      set pitch [$row getSpacing]
      set first [expr {([$box xMin] - $origin) / $pitch}]
      set last [expr {([$box xMax] - $origin + $pitch - 1) / $pitch - 1}]
      for {set site $first} {$site <= $last} {incr site} {
        dict set taken $index $site 1
      }
    }
  }
  return $taken
}

# Gives a diode to every pin without one: a diode within reach that serves no pin moves to the pin's
# net, or a new one stands FIRM in its slot (or PLACED at the halo's edge where no slot is free, for
# the legalizer). The caller legalizes. Returns the number of diodes added or moved.
proc vxu::macro_diodes::add {block} {
  variable slot_rows
  variable slot_reach
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set height [$master getHeight]
  set width [$master getWidth]
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^macro_diode_([0-9]+)$} [$inst getName] -> index] && $index >= $next} {
      set next [expr {$index + 1}]
    }
  }
  # The halo of each macro is the blockage that it owns.
  set halos {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
      dict set halos [[$blockage getInstance] getName] [$blockage getBBox]
    }
  }
  set missing [vxu::macro_diodes::missing $block]

  # A repair that puts a buffer in front of an SRAM input leaves the pin's diode on the buffer's input
  # net, beside the pin but serving none. Such a diode within reach of a pin without one moves to
  # that pin's net.
  variable served
  variable reach
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set orphans {}
  foreach inst [$block getInsts] {
    if {[string match macro_diode_* [$inst getName]] && ![dict exists $served [$inst getName]]} {
      lappend orphans $inst
    }
  }
  set moved 0
  set unserved {}
  foreach iterm $missing {
    lassign [vxu::macro_diodes::centre [$iterm getBBox]] x y
    set best -1
    set best_distance $limit
    set index 0
    foreach orphan $orphans {
      lassign [vxu::macro_diodes::centre [$orphan getBBox]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      lappend unserved $iterm
      continue
    }
    set pin [[lindex $orphans $best] findITerm A]
    $pin disconnect
    $pin connect [$iterm getNet]
    set orphans [lreplace $orphans $best $best]
    incr moved
  }
  set missing $unserved

  set rows [$block getRows]
  set taken [vxu::macro_diodes::occupied $block [expr {[llength $missing] ? $rows : {}}]]
  set added 0
  set unslotted 0
  foreach iterm $missing {
    set macro [$iterm getInst]
    set macro_box [$macro getBBox]
    lassign [vxu::macro_diodes::centre [$iterm getBBox]] x y
    set halo $macro_box
    if {[dict exists $halos [$macro getName]]} {
      set halo [dict get $halos [$macro getName]]
    }
    set below [expr {abs($y - [$macro_box yMin]) < abs($y - [$macro_box yMax])}]
    if {$below} {
      set edge [expr {min([$halo yMin], [$macro_box yMin])}]
    } else {
      set edge [expr {max([$halo yMax], [$macro_box yMax])}]
    }
    # Candidate rows: the nearest beyond the halo that span the pin's column
    set candidates {}
    set index 0
    foreach row $rows {
      set box [$row getBBox]
      if {($below && [$box yMax] <= $edge) || (!$below && [$box yMin] >= $edge)} {
        if {[$box xMin] <= $x && [$box xMax] >= $x} {
          lappend candidates [list [expr {$below ? $edge - [$box yMax] : [$box yMin] - $edge}] $index]
        }
      }
      incr index
    }
    set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$slot_rows - 1}]]
    set best ""
    foreach candidate $candidates {
      lassign $candidate gap index
      set row [lindex $rows $index]
      set origin [lindex [$row getOrigin] 0]
      set pitch [$row getSpacing]
      set span [expr {($width + $pitch - 1) / $pitch}]
      set count [$row getSiteCount]
      set centre [expr {round(($x - $width / 2.0 - $origin) / double($pitch))}]
      for {set step 0} {$step <= $slot_reach} {incr step} {
        set found ""
        foreach site [list [expr {$centre - $step}] [expr {$centre + $step}]] {
          if {$site < 0 || $site + $span > $count} {
            continue
          }
          set free 1
          for {set s $site} {$s < $site + $span} {incr s} {
            if {[dict exists $taken $index $s]} {
              set free 0
              break
            }
          }
          if {$free} {
            set found $site
            break
          }
        }
        if {$found ne ""} {
          set box [$row getBBox]
          set distance [expr {abs($origin + $found * $pitch + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index $found $span]
          }
          break
        }
      }
    }
    set diode [odb::dbInst_create $block $master macro_diode_$next]
    if {$best ne ""} {
      lassign $best distance index site span
      set row [lindex $rows $index]
      for {set s $site} {$s < $site + $span} {incr s} {
        dict set taken $index $s 1
      }
      $diode setOrient [$row getOrient]
      $diode setLocation [expr {[lindex [$row getOrigin] 0] + $site * [$row getSpacing]}] [[$row getBBox] yMin]
      $diode setPlacementStatus FIRM
    } else {
      $diode setLocation [expr {$x - $width / 2}] [expr {$below ? $edge - $height : $edge}]
      $diode setPlacementStatus PLACED
      incr unslotted
    }
    [$diode findITerm A] connect [$iterm getNet]
    incr next
    incr added
  }
  puts "VXU macro diodes: $added added ($unslotted without a free slot, left to the legalizer), $moved moved\
    to their pin's new net, [llength [vxu::macro_diodes::pins $block]] macro inputs need one"
  return [expr {$added + $moved}]
}

# Faults for the check: each pin without a diode within reach, by name
proc vxu::macro_diodes::faults {block} {
  variable reach
  set faults {}
  foreach iterm [vxu::macro_diodes::missing $block] {
    lappend faults "[vxu::macro_diodes::pin_name $iterm] (net [[$iterm getNet] getName]) has no diode within $reach um"
  }
  return $faults
}

# Stops the session if a pin lacks its diode; what names the checked database
proc vxu::macro_diodes::check {block what} {
  set faults [vxu::macro_diodes::faults $block]
  set pins [llength [vxu::macro_diodes::pins $block]]
  if {[llength $faults]} {
    puts "VXU macro diodes: FAIL on $what, [llength $faults] of $pins macro inputs without a diode"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    error "macro inputs without a diode on $what"
  }
  puts "VXU macro diodes: PASS on $what, each of $pins macro inputs has a diode within $vxu::macro_diodes::reach um"
}
