# The session of a repair on a routed database, shared by the closure (flow/closure.tcl) and the
# post-route repair (flow/post_route.tcl): corners, the database, constraints, extracted parasitics, and
# the procedures that lock the routed cells, find what a repair changed, repair antennas after a
# detailed route and write the result. The extraction comes from flow/closure_extract.tcl, run in a
# session of its own on VXU_CLOSURE_INPUT.
set ::start_time [clock seconds]

proc vxu_elapsed {step} {
  puts [format "VXU %s: %s at %.1f min" $::env(VXU_CLOSURE_OUTPUT) $step [expr {([clock seconds] - $::start_time) / 60.0}]]
}

# SESSION
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_INPUT).odb
set block [ord::get_db_block]
source $::env(VXU_FLOW_DIR)/net_names.tcl

# Fill goes before the parasitics are set up: removed after them, it left the estimator in an
# inconsistent state (EST-0104) on a database with global routes.
remove_fillers

set ::clock_tree_built 1
read_sdc $::env(VXU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Every net carries the extraction of flow/closure_extract.tcl at its corner's RC. The nets that the
# resizer changes get placement estimates, which estimate_parasitics sets up before the extraction
# is read over them.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_before_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it
# is read, so the SDC is read again over the extraction.
read_sdc $::env(VXU_FLOW_SDC)
set_propagated_clock [all_clocks]
vxu_elapsed "parasitics read"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ROUTED CELLS
# Every routed cell is locked during a repair, so that only new and resized cells move and few wires
# are redrawn.
proc vxu_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set ::start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set ::start_nets [$net getName] [vxu_net_pins $net]
  }
}
set ::start_cells {}
foreach inst [$block getInsts] {
  dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
}

proc vxu_lock_routed_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# A resized cell may overlap a locked neighbour, so it is free to move.
proc vxu_release_routed_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [[$inst getMaster] getName] ne [lindex [dict get $::start_cells $name] 0]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Every net on a new, resized or moved cell, and every net whose pins changed (buffers removed, pins
# swapped), by name.
proc vxu_changed_nets {} {
  set block [ord::get_db_block]
  set changed_cells 0
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [vxu_net_pins $net])} {
      dict set nets $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] master location status orient
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
        continue
      }
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "VXU $::env(VXU_CLOSURE_OUTPUT): $changed_cells cells new, resized or moved, [dict size $nets] nets with changed pins or cells"
  return $nets
}

# Cells that a repair added or resized are legalized; returns the nets to route again
# (vxu_changed_nets).
proc vxu_legalize_changed {} {
  vxu_release_routed_cells
  detailed_placement
  check_placement
  return [vxu_changed_nets]
}

# The given nets (a dict by name) lose their wires, so that the global router routes them.
proc vxu_take_wires_off {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# DIODES AND FANOUT
# The resizer counts an antenna diode as a load against Liberty's fanout limit of 8, sign-off does
# not. On closure-trunk-30's database it split 13 nets that were over the limit only with their
# diodes, and the buf_1 put on u_lsu/store_read_pointer[0] took the store output path to -0.431 ns
# at slow. A net that is over the limit only with its diodes is kept from the repair; the caller
# frees the nets returned once the repair is done.
proc vxu_keep_diode_nets {} {
  set fanout_limit 8
  set diode_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          incr diodes
        } else {
          incr loads
        }
      }
    }
    if {$loads <= $fanout_limit && $loads + $diodes > $fanout_limit} {
      $net setDoNotTouch 1
      lappend diode_nets $net
    }
  }
  puts "VXU $::env(VXU_CLOSURE_OUTPUT): [llength $diode_nets] nets over the fanout limit only with their diodes kept from the repair"
  return $diode_nets
}

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# ANTENNAS
# What a detailed route leaves is repaired with a margin of its own: in release attempt 5 a diode
# without margin left is_imm at lane 1's rd_imm at a ratio of 215 after the third round. At most the
# flow's number of rounds, or the number given.
proc vxu_antenna_rounds {route_args {limit ""}} {
  if {$limit eq ""} {
    set limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
  }
  set rounds 0
  while {[check_antennas] && $rounds < $limit} {
    repair_antennas -allow_congestion -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
    vxu_elapsed "antenna round $rounds"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_antennas.log
  if {![design_is_routed]} {
    error "$::env(VXU_CLOSURE_OUTPUT) left unrouted nets"
  }
}

# RESULT
# Every routed cell gets its status back, then fill and supplies. The figures after the route come
# from the flow's final report, which extracts the new wires.
proc vxu_finish_routed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells $name] 2]
    }
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_OUTPUT).odb
  vxu_elapsed "written"
}
