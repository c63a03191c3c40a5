# SYSTEM OBSTRUCTIONS
# The flow deletes every routing obstruction before writing the final DEF, but the polygon die's
# own obstructions over the north-east quarter are system-reserved and cannot be deleted, so they
# are kept.
if {[info commands ::vxu_obstruction_destroy] eq ""} {
  rename ::odb::dbObstruction_destroy ::vxu_obstruction_destroy
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::vxu_obstruction_destroy $obstruction
  }
}


# MACRO INPUT DIODES
# Every SRAM input of the routed database has its diode (flow/macro_diodes.tcl).
source $::env(VXU_FLOW_DIR)/macro_diodes.tcl
vxu::macro_diodes::check [ord::get_db_block] "the routed database"

# NET NAMES
source $::env(VXU_FLOW_DIR)/net_names.tcl
