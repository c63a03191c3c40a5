# Revision B's second and third passes: what the route before each left, repaired on its extraction,
# then fill.
# The first pass (eco/revision_b.tcl) judges the moved ports' nets on placement estimates, and routed
# they read longer: on release attempt 9's revision A its sign-off read setup -0.240 ns at slow
# (ld_data[122] through the hold buffer moved beside the pin, which drove 0.17 pF) and 398 fF on
# u_lsu/store_output[86]/Q (trial2). Only cells that the ECO may change are repaired here, only their
# nets lose their wires, and the detailed route redraws those, the clock trunk in its own guides.
# Run through the flow's make (target run) with VXU_CLOSURE_INPUT and VXU_CLOSURE_OUTPUT (6_0_eco to
# 6_0_repair, then 6_0_repair to 6_1_fill) and VXU_FLOW_SDC naming revision B's flow constraints, after
# flow/closure_extract.tcl has extracted the input.
source $::env(VXU_FLOW_DIR)/routed_session.tcl
source $::env(VXU_FLOW_DIR)/eco_route.tcl
source [file join [file dirname [info script]] frozen.tcl]
source [file join [file dirname [info script]] antennas.tcl]

# A diode taken out in an earlier session may have left a gap in the diode names.
vxu::close_diode_names [ord::get_db_block] rename

puts "VXU ECO repair before: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
vxu_lock_routed_cells

# OpenROAD's repair_timing crashed on its first move (signal 11 in grt::GlobalRouter::addDirtyNet,
# under rsz::SizeUpMove) in every session of this pass in which no inserted buffer stood before it,
# also on revision A's closure database, and inserting one and taking it out again did not help; the
# post-route repair, which always inserts buffers first, never did. So the session starts with a
# buffer at st_valid's output buffer, which the repair may size or take out like any other. It is
# inserted after the routed cells are locked, so that the legalizer places it.
set output [lindex [lmap iterm [[[$block findBTerm st_valid] getNet] getITerms] {
  expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$output getName]/A] -buffer_name session_buffer_$::env(VXU_CLOSURE_OUTPUT)

set diode_nets [vxu_keep_diode_nets]

# FROZEN CELLS
# Flops, clock gates, macros and the clock network are kept from the repair, as in the first pass.
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[vxu::frozen $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
}

# REPAIR
# Slew and capacitance with the post-route repair's margin of 10%, setup with its 0.1 ns, which covers
# the 0.063 ns by which sign-off read revision A below the flow's own extraction in release attempt 9
# (+0.067 against +0.13 ns). Every net but the diode nets is free here, so pin swaps, clones and
# buffer removal can reconnect pins (the first pass skips them, since don't-touch nets round a cell
# stopped the resizer there, ODB-0373). The ports' own nets stay as they are, so that the cell at each
# port is kept: the buffer at each port that sign-off asks for, or the hold delay of an input path.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
vxu_elapsed "electrical repair"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 30 -verbose
vxu_elapsed "setup repair"
# Hold is met after the first pass, and this pass only keeps it met. Registers are free for the hold
# repair, which puts its delays in front of them, and must keep their masters.
set registers {}
foreach inst $frozen_cells {
  if {[[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend registers $inst
  }
}
repair_timing -hold -hold_margin 0.0 -verbose
vxu_elapsed "hold repair"
foreach inst $registers {
  if {[[$inst getMaster] getName] ne [lindex [dict get $::start_cells [$inst getName]] 0]} {
    error "the hold repair resized the register [$inst getName]"
  }
}
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
foreach net [concat $diode_nets $port_nets] {
  $net setDoNotTouch 0
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# An SRAM input that the repair gave a new net gets its diode here (flow/macro_diodes.tcl), legalized
# and routed with the repair's cells.
source $::env(VXU_FLOW_DIR)/macro_diodes.tcl
vxu::macro_diodes::add $block
set rerouted [vxu_legalize_changed]
vxu::macro_diodes::check $block "the repaired placement"
vxu_take_wires_off $rerouted
puts "VXU ECO repair: [dict size $rerouted] nets to route"

# GLOBAL AND DETAILED ROUTE
# The global router passes over nets that keep their wires.
vxu_route_changed $block $route_args

# Antennas are repaired after the detailed route, in this session as in the post-route repair: a
# detailed route in a session of its own read the clock trunk's double-width wires as breaking their
# rule (1,160 violations in its first iteration, release attempt 13's revision B) and rerouted the
# trunk nets, whose new wires then took diodes.
vxu::antenna_rounds $route_args $::env(REPORTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_antennas.log

# REVISION B
vxu_finish_routed
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_OUTPUT).sdc
