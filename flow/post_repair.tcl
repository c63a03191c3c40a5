source $::env(VXU_FLOW_DIR)/buffer_chains.tcl
vxu::remove_rebuffer_chains
global_connect
