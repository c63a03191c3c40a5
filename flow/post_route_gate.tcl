# Whether the second post-route pass is needed: reads the first pass's routed database with its own
# extraction (flow/closure_extract.tcl, run on VXU_CLOSURE_INPUT) in flow/routed_session.tcl's session,
# and writes "met" or "missed" with the worst setup and hold slack to VXU_GATE_FILE. The second pass
# repairs what the first pass's route took back; where the first pass's result meets setup and hold
# on its own extraction, a further repair and route could only take back more.
source $::env(VXU_FLOW_DIR)/routed_session.tcl
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set verdict [expr {$setup >= 0.0 && $hold >= 0.0 ? "met" : "missed"}]
set stream [open $::env(VXU_GATE_FILE) w]
puts $stream [format "%s setup %.3f hold %.3f" $verdict $setup $hold]
close $stream
puts [format "VXU post-route gate: %s on the first pass's extraction, setup %.3f ns, hold %.3f ns" $verdict $setup $hold]
