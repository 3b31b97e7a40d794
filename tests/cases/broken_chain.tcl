set case_db place_global
set case_check check_floorplan
set case_says "on no chain"

set block [ord::get_db_block]
set first ""
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
}
set next [[$first findITerm QN] getNet]
foreach iterm [$next getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect; break }
}
