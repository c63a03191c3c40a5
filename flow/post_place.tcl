# SUPPLIES OF LATE CELLS
# Port, repair and scan buffers arrive after the grid, so they are tied to the supplies again and checked.
global_connect
source $::env(VXU_FLOW_DIR)/check_supply.tcl
