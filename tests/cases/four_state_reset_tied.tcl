# BAD INPUT
# The cpl_valid flop keeps its reset pin tied inactive, so it holds its unknown power-up value
# through both resets and four_state must report cpl_valid as unknown.
set expected {unknown outputs cpl_valid}

set module {vxu_seq_completion$vxu.u_seq.u_completion}
set instance {cpl_valid$_DFFE_PN0P_}
set pin RESET_B
set value {1'b1}
set flat_instance {u_seq/u_completion/cpl_valid$_DFFE_PN0P_}
