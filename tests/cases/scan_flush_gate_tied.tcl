# BAD INPUT
# The test enable of one clock gate is tied low. The chains still trace, but in shift the flops
# behind the gate get no clean shift clock from their functional enable.
set expected {SCAN SHIFT FAIL}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
set gate [$block findInst [lindex [lsort $gates] 0]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_gate_tie]
set low [odb::dbNet_create $block case_gate_low]
[$tie findITerm L_LO] connect $low
set enable_pin [$gate findITerm SCE]
$enable_pin disconnect
$enable_pin connect $low
puts "case: SCE of clock gate [$gate getName] tied low"
