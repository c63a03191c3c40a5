# BAD INPUT
# 1,400 unconnected buffers are added to revision B, more than 3% of revision A's cells.
set expected {exceed 3.0%}

set master [[ord::get_db] findMaster sg13g2_buf_1]
for {set index 0} {$index < 1400} {incr index} {
  odb::dbInst_create $block $master case_buffer_$index
}
puts "case: 1400 buffers added"
