set case_db place
set case_check check_floorplan
set case_says "does not reach scan_out"

set block [ord::get_db_block]
foreach iterm [[[$block findBTerm {scan_out[5]}] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set port_buffer [$iterm getInst] }
}
[$port_buffer findITerm A] disconnect
