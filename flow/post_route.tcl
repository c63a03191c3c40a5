# Post-route repair: a scripted ECO on the closure's routed database, for what the closure's full route
# left (closure-trunk-30: two read-data nets of lane 2's result buffer over the macro's output pin
# capacitance, after the full route took them round the macro, and one antenna net). Only the cells
# that this repair adds or resizes move, only their nets and the antenna nets lose their wires, and the
# detailed route redraws those. Run through the flow's make (target run) after the closure, with
# VXU_CLOSURE_INPUT and VXU_CLOSURE_OUTPUT naming the databases in the results folder, after
# flow/closure_extract.tcl has extracted the input.
source $::env(VXU_FLOW_DIR)/routed_session.tcl

report_check_types -max_slew -max_capacitance -violators
puts "VXU post-route before: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# ANTENNA NETS
# The nets that the detailed route left over a ratio are routed again from new guides, with the diodes
# that the closure gave them: on closure-trunk-30's rb_a_select_next the six diodes joined the gate's
# Metal2 only through Metal3, so the Metal2 ratio stayed at 238 through three rounds.
proc vxu_antenna_nets {report} {
  check_antennas -report_file $report
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (.+)$} $line -> name]} {
      lappend nets $name
    }
  }
  close $file
  return [lsort -unique $nets]
}
set antenna_nets [vxu_antenna_nets $::env(REPORTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_antennas_before.log]
puts "VXU post-route: [llength $antenna_nets] antenna nets: $antenna_nets"

vxu_lock_routed_cells

# ELECTRICAL REPAIR
# Slew and capacitance against the limits with a 10% margin, judged on the extraction: only nets that
# miss are changed.
repair_design -slew_margin 10 -cap_margin 10 -verbose
vxu_elapsed "electrical repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

vxu_release_routed_cells
detailed_placement
check_placement

set rerouted [vxu_changed_nets]
foreach name $antenna_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "VXU post-route: [dict size $rerouted] nets to route: [dict keys $rerouted]"

# GLOBAL AND DETAILED ROUTE
# The global router passes over nets that keep their wires, as in the closure. With the global
# router's incremental mode around the repair instead, the detailed route of a trial on
# closure-trunk-30's database stayed at 1,160 spacing violations on Metal1 and Metal2 from its
# second iteration.
global_route -congestion_iterations 30 -allow_congestion -verbose
vxu_elapsed "global route"

detailed_route {*}$route_args
vxu_elapsed "detailed route"
vxu_antenna_rounds $route_args
vxu_finish_routed
