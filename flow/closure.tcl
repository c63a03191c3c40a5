# Timing and electrical repair on the routed design with extracted parasitics, then an incremental route.
# Run through the flow's make (target run) between detailed routing and finishing, once for each pass,
# with VXU_CLOSURE_INPUT and VXU_CLOSURE_OUTPUT naming the databases in the results folder.
set start_time [clock seconds]

proc vxu_elapsed {step} {
  puts [format "VXU closure: %s at %.1f min" $step [expr {([clock seconds] - $::start_time) / 60.0}]]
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
vxu_elapsed "parasitics read"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
puts "VXU closure before: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# ROUTED CELLS
# Every routed cell is locked, so that only new and resized cells move and few wires are redrawn.
proc vxu_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] [vxu_net_pins $net]
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# CLOCK NETWORK
# Buffers and clock gates that drive a clock net, kept so that they can be given back their masters
proc vxu_clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# REPAIR
# Slew and capacitance first, since most of the setup misses sit behind long macro read nets, then
# setup and hold. A net that this repair changes is judged on its placement estimate, and the full
# route then takes it round the macro columns, so the margin is 30%. At 10% the buffer put on the
# sequencer's is_scalar[1] drove 462.8 fF routed against 300 (release attempt 5); at 50% the repair
# added 665 buffers and the full route did not converge (release attempt 6); at 30% the routed
# channel trunk took 209 buffers and its route converged in 39 minutes (closure-trunk-30).
repair_design -slew_margin 30 -cap_margin 30 -verbose
vxu_elapsed "electrical repair"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 30 -skip_gate_cloning -verbose
vxu_elapsed "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
vxu_elapsed "hold repair"

# The tree stays as built. A clock gate that the first trial resized had its input net, a trunk
# net, rerouted, and its registers' clock came 0.17 ns later, so every clock driver gets its master
# back; only the leaf nets of resized flops are routed again.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || ![vxu_clock_driver $inst]} {
    continue
  }
  set master [lindex [dict get $start_cells $name] 0]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "VXU closure: $restored clock drivers given back their masters"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# A resized cell may overlap a locked neighbour, so it is free to move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement

# Every net on a new, resized or moved cell loses its wires, and so does every net whose pins changed
# (buffers removed, pins swapped).
set changed_cells 0
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [vxu_net_pins $net])} {
    dict set rerouted $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location status orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "VXU closure: $changed_cells cells new, resized or moved, [dict size $rerouted] nets to route"

# GLOBAL AND DETAILED ROUTE
# The global router passes over nets that keep their wires. The detailed route then starts from every
# net's guides with no wires at all, as in the route stage: routed incrementally, the detailed router
# ripped up trunk nets beside the changed ones and wrote them back without the pin stubs of their
# double-width rule, and release attempt 4 signed off 51 trunk nets open.
global_route -congestion_iterations 30 -allow_congestion -verbose
vxu_elapsed "global route"
# Diodes for the new and rerouted nets go in at global routing, as in the flow's global routing
# stage and with its margin, so that the detailed route draws them. Release attempt 5's closure
# found 45 antenna nets after its detailed route and needed three more routes for them; on the
# registered check bits' routed database this repair put 59 diodes on 32 nets and left none.
repair_antennas -allow_congestion -iterations 5 -ratio_margin 30
check_placement
vxu_elapsed "antenna repair at global routing"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
vxu_elapsed "detailed route"

# ANTENNAS
# What the detailed route leaves is repaired with a margin of its own: in release attempt 5 a diode
# without margin left is_imm at lane 1's rd_imm at a ratio of 215 after the third round.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
  vxu_elapsed "antenna round $rounds"
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_antennas.log
if {![design_is_routed]} {
  error "the closure left unrouted nets"
}

# RELEASE
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
# The figures after the route come from the flow's final report, which extracts the new wires.
write_db $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_OUTPUT).odb
vxu_elapsed "written"
