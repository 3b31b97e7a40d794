set case_db cts
set case_check check_clock
set case_says "clock pins on no tree"

# One leaf buffer of the clk tree loses its input, so its registers have no clock.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    [$inst findITerm A] disconnect
    break
}
