# Usage: tclsh grade/trunks.tcl PLATFORM_COPY
# Records the layers of the clock trunks for the clock tree and routing steps.

set platform [lindex $argv 0]
set channel [open $platform/grade/trunks.tcl w]
puts $channel "set grade_clock_trunk_layers {M6 M7}"
close $channel
puts "trunks: clock nets above the final buffer level on M6 and M7"
