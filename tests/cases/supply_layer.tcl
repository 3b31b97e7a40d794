set case_db pdn
set case_check check_floorplan
set case_says "VDD strap on M5"

set block [ord::get_db_block]
set net [$block findNet VDD]
set layer [[[ord::get_db] getTech] findLayer M5]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer 50000 20000 50500 120000 STRIPE
