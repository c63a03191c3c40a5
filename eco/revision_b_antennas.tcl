# Revision B's antenna rounds and fill, on the second pass's routed database.
source $::env(VXU_FLOW_DIR)/eco_route.tcl
source [file join [file dirname [info script]] antennas.tcl]

read_db $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_routed.odb
source $::env(FASTROUTE_TCL)

# A diode taken out in an earlier session may have left a gap in the names.
vxu::close_diode_names [ord::get_db_block] rename

# ANTENNAS
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
vxu::antenna_rounds $route_args $::env(REPORTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_antennas.log

# REVISION B
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_OUTPUT).odb
