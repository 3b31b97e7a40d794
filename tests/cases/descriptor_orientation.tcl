set case_db pdn
set case_check check_floorplan
set case_says "read data pins do not face the band"

# Turned in place, with its box where it was.
set block [ord::get_db_block]
set bank [$block findInst u_desc_bank0.u_ram]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R180
set moved [$bank getBBox]
lassign [$bank getLocation] origin_x origin_y
$bank setLocation [expr {$origin_x + $x - [$moved xMin]}] [expr {$origin_y + $y - [$moved yMin]}]
$bank setPlacementStatus FIRM
