set case_db cts
set case_check check_clock
set case_corner typical
set case_says "clk slew at typical"

# One leaf buffer of the clk tree becomes the weakest buffer, 40 um from its registers.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x > 80000 ? $x - 40000 : $x + 40000}] $y
    break
}
