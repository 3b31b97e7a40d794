set case_db cts
set case_check check_clock
set case_says "FAIL clk slew"

# The strongest leaf buffer of the clk tree becomes the weakest buffer.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
    incr count
    if {$count == 20} break
}
