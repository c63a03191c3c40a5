# CONSTRAINT CHECK
# Each SDC is read in a session of its own against the netlist as it stands. The flow stops if a
# constraint names an object that does not exist, if an endpoint is unconstrained, or if an input
# has neither an input delay nor a maximum delay.
if {[info exists ::vxu_check_design]} {
  set design $::vxu_check_design
} else {
  set design $::env(RESULTS_DIR)/1_synth.odb
}
foreach sdc [concat $::env(VXU_FLOW_SDC) $::env(VXU_MODE_SDC)] {
  set report $::env(REPORTS_DIR)/constraints_[file rootname [file tail $sdc]].rpt
  set ::env(VXU_CHECK_DESIGN) $design
  set ::env(VXU_CHECK_SDC) $sdc
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit $::env(VXU_FLOW_DIR)/constraints_session.tcl > $report 2>@1} message]} {
    puts [exec tail -n 20 $report]
    error "constraint check failed for [file tail $sdc]; see $report"
  }
  puts "VXU constraint check: [file tail $sdc] clean on [file tail $design]"
}
