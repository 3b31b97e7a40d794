set case_db pdn
set case_check check_floorplan
set case_says "read data pins do not face the band"

set block [ord::get_db_block]
set bank [$block findInst u_desc_bank0.u_ram]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setPlacementStatus FIRM
