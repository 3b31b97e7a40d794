set case_db pdn
set case_check check_floorplan
set case_says "port hdr_valid on the east edge"

set block [ord::get_db_block]
set pin [lindex [[$block findBTerm hdr_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
set east [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$east - 100}] 100000 $east [expr {100000 + $height}]
