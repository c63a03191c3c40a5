source $::env(VXU_FLOW_DIR)/notch_clear.tcl
source $::env(VXU_FLOW_DIR)/scan_stitch.tcl
