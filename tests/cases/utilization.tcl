set case_db pdn
set case_check check_floorplan
set case_says "at floorplan, target"

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [incr count] % 3} continue
    odb::dbInst_destroy $inst
}
