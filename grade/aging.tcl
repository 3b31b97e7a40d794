# Sourced by every mode's constraints, and run by make on the platform copy.
# The aging stays a derate and the Liberty copies keep their delays, because
# sign-off times the stock Liberty and a scaled copy would count aging twice.

set aging_late 1.06
set ocv 0.05
set typical_view 0.10

if {[info commands set_timing_derate] ne ""} {
    # STANDARD CELLS AND NETS
    set_timing_derate -early -cell_delay [expr {1.0 - $ocv}]
    set_timing_derate -late -cell_delay [expr {(1.0 + $ocv) * $aging_late}]
    set_timing_derate -early -net_delay [expr {1.0 - $ocv}]
    set_timing_derate -late -net_delay [expr {1.0 + $ocv}]

    # SRAM MACROS
    # The fakeram views are typical only, so the macros take 10% for the view
    # in place of the 5% of OCV, with the aging on top of it late.
    set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
    set_timing_derate -early -cell_delay [expr {1.0 - $typical_view}] $typical_only
    set_timing_derate -late -cell_delay [expr {(1.0 + $typical_view) * $aging_late}] $typical_only
} else {
    set platform [lindex $argv 0]
    set channel [open $platform/grade/aging.tcl w]
    puts $channel "set grade_aging_late $aging_late"
    puts $channel "set grade_cell_late [format %.3f [expr {(1.0 + $ocv) * $aging_late}]]"
    puts $channel "set grade_macro_late [format %.3f [expr {(1.0 + $typical_view) * $aging_late}]]"
    close $channel
    puts "aging: late derate [format %.3f [expr {(1.0 + $ocv) * $aging_late}]] on cells and [format %.3f [expr {(1.0 + $typical_view) * $aging_late}]] on macros, carried by the mode constraints"
}
