# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree is built,
# so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(VXU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
source $::env(VXU_FLOW_DIR)/buffer_chains.tcl
vxu::remove_rebuffer_chains
check_placement

# SUPPLIES OF LATE CELLS
global_connect
source $::env(VXU_FLOW_DIR)/check_supply.tcl
