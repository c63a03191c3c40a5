# MACRO INPUT DIODES
# The repairs at global routing may have put a buffer before an SRAM input, whose new net then lacks
# the diode that flow/pre_grt.tcl gave the pin (flow/macro_diodes.tcl).
source $::env(VXU_FLOW_DIR)/macro_diodes.tcl
set block [ord::get_db_block]
global_route -start_incremental
if {[vxu::macro_diodes::add $block]} {
  detailed_placement
  check_placement
  global_connect
}
global_route -end_incremental
vxu::macro_diodes::check $block "the global routing stage's repaired placement"

# ANTENNAS
# Diodes go in at global routing, so that the one detailed route draws them. The 30% margin covers
# the detailed router's longer wires; the check after detailed routing repairs only what is left.
# The reroutes after repair may keep an overflowing tile, and the repair's own reroutes must accept
# it: without -allow_congestion the global router dropped its routes there (GRT-0273 on two trunk
# nets, then EST-0005 and a database without guides for the detailed router).
repair_antennas -allow_congestion -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# CLOCK TREE AT GLOBAL ROUTING
# Insertion and skew with the global routes, so that a bad tree shows before detailed routing.
estimate_parasitics -global_routing
source $::env(VXU_FLOW_DIR)/clock_figures.tcl
set faults [vxu::clock_figures $::env(REPORTS_DIR)/clock_grt.rpt 5_1_grt.odb "global routing estimate"]
puts "VXU clock tree at global routing: [expr {[llength $faults] ? [join $faults {; }] : {within the limits}}]"
