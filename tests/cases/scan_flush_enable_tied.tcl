# BAD INPUT
# The scan enable of the first flop after scan_in[4] is tied low, so it would capture its D input in shift.
set expected {take SCE from elsewhere than scan_en}

set flop [lindex [scan::successors [[$block findBTerm "scan_in\[4\]"] getNet]] 0 1]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_enable_tie]
set low [odb::dbNet_create $block case_enable_low]
[$tie findITerm L_LO] connect $low
set enable_pin [$flop findITerm SCE]
$enable_pin disconnect
$enable_pin connect $low
puts "case: SCE of [$flop getName] tied low"
