# The clock trunk names each buffer's output net after the buffer. A net and an instance of one name
# are illegal in the written Verilog and make SPEF nodes ambiguous, so such nets get a suffix.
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
