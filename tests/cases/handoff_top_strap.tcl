# BAD INPUT
# scripts/handoff.tcl must refuse a database with a supply wire on TopMetal2, which its abstract
# leaves free for the chip's straps: one VDD strap is added there across the south arm.
set expected {net VDD has a supply wire on TopMetal2}

set block [ord::get_db_block]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] 20000 400000 2870000 410000 STRIPE
