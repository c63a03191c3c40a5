# BAD INPUT
# scripts/handoff.tcl must refuse a port whose net reaches a cell with no LEF antenna values: ld_valid
# also drives an input of a cell made up in memory.
set expected {port ld_valid reaches case_load_cell, whose LEF antenna values are not read}

set block [ord::get_db_block]
set library [odb::dbLib_create [ord::get_db] case_library [ord::get_db_tech]]
set master [odb::dbMaster_create $library case_load_cell]
$master setWidth 480
$master setHeight 3780
$master setType CORE
odb::dbMTerm_create $master A INPUT SIGNAL
$master setFrozen
set load [odb::dbInst_create $block $master case_load]
[$load findITerm A] connect [[$block findBTerm ld_valid] getNet]
