source $::env(VXU_FLOW_DIR)/checkbit_place.tcl
source $::env(VXU_FLOW_DIR)/notch_clear.tcl
source $::env(VXU_FLOW_DIR)/scan_stitch.tcl
