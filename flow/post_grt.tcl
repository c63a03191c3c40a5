# CLOCK TREE AT GLOBAL ROUTING
# Insertion and skew with the global routes, so that a bad tree shows before detailed routing. The
# report comes before the antenna repair, since jumpers inserted there leave no global routes to
# estimate from (EST-0005).
estimate_parasitics -global_routing
source $::env(VXU_FLOW_DIR)/clock_figures.tcl
set faults [vxu::clock_figures $::env(REPORTS_DIR)/clock_grt.rpt 5_1_grt.odb "global routing estimate"]
puts "VXU clock tree at global routing: [expr {[llength $faults] ? [join $faults {; }] : {within the limits}}]"

# ANTENNAS
# Diodes go in at global routing, so that the one detailed route draws them. The 30% margin covers
# the detailed router's longer wires; the check after detailed routing repairs only what is left.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
