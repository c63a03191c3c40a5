# BAD INPUT
# scripts/handoff.tcl must refuse a pin order with a pin inside the die: ld_valid is moved from the
# west edge to the middle of the south arm.
set expected {ld_valid at .* lies on no edge}

set bterm [[ord::get_db_block] findBTerm ld_valid]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 700000 480000 700800 480200
$bpin setPlacementStatus PLACED
