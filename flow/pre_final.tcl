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

# NET NAMES
# The clock trunk names each buffer's output net after the buffer, and a net and an instance of
# one name are illegal in the written Verilog, so such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "VXU net names: $renamed nets renamed apart from their driving instances"
