# Parasitics of the routed design for the closure, in a session of their own: extraction adds RC
# segments to the database, and the detailed router then reads nets that lost their wires as
# straight lines between pins (DRT-1010).
read_db $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_INPUT).odb
source $::env(VXU_FLOW_DIR)/net_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_before.spef

# RC CORNERS
# Slow is timed with maximum RC and fast with minimum RC, 1.12 and 0.88 times the nominal
# capacitance of the kit's extraction rules, as at sign-off.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set nominal $::env(RESULTS_DIR)/$::env(VXU_CLOSURE_OUTPUT)_before.spef
  exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $nominal > [file rootname $nominal]_$corner.spef
}
