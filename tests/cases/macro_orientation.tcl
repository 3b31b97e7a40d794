set case_db pdn
set case_check check_floorplan
set case_says "address pins do not face the band"

set block [ord::get_db_block]
set bank [$block findInst u_key_bank0.u_ram]
set north [[$block getCoreArea] yMax]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [expr {$north - [[$bank getMaster] getHeight]}]
$bank setPlacementStatus FIRM
