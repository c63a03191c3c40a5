# Timing and electrical repair on the routed design with extracted parasitics, then a full route.
# Run through the flow's make (target run) between detailed routing and finishing, with
# VXU_CLOSURE_INPUT and VXU_CLOSURE_OUTPUT naming the databases in the results folder, after
# flow/closure_extract.tcl has extracted the input. The session is flow/routed_session.tcl's.
source $::env(VXU_FLOW_DIR)/routed_session.tcl

report_check_types -max_slew -max_capacitance -violators
puts "VXU closure before: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
vxu_lock_routed_cells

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
  if {![dict exists $::start_cells $name] || ![vxu_clock_driver $inst]} {
    continue
  }
  set master [lindex [dict get $::start_cells $name] 0]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "VXU closure: $restored clock drivers given back their masters"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Every net on a new, resized or moved cell loses its wires, and so does every net whose pins changed.
# An SRAM input that the repair gave a new net gets its diode here (flow/macro_diodes.tcl), legalized
# and routed with the repair's cells.
source $::env(VXU_FLOW_DIR)/macro_diodes.tcl
vxu::macro_diodes::add $block
set rerouted [vxu_legalize_changed]
vxu::macro_diodes::check $block "the repaired placement"
vxu_take_wires_off $rerouted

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
detailed_route {*}$route_args
vxu_elapsed "detailed route"

vxu_antenna_rounds $route_args
vxu_finish_routed
