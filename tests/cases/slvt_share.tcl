set case_db place
set case_check check_cells
set case_says "SLVT share"

set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    $inst swapMaster [$db findMaster [regsub {_L$} $name _SL]]
    incr count
}
