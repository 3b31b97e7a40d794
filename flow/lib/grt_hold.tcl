source flow/lib/load.tcl
read_stage $build/grt_setup.odb {slow fast}
set ::clock_tree_built 1
source constraints/func.sdc
source flow/lib/scan_order.tcl
scan_links_untimed_for_setup
source flow/lib/grt_settings.tcl

# HOLD
# repair_timing -hold on the 7,398 endpoints that missed at the fast corner
# in run route-01 showed no progress line in 12 minutes, with one corner
# loaded. Delay cells go ahead of the failing endpoints instead, with both
# corners loaded, so that the misses at SS are repaired too (flow/lib/hold.tcl).
source flow/lib/hold.tcl
repair_hold_endpoints -hold_margin 5 -setup_margin 20 -rounds 6 -prefix hold

# ELECTRICAL REPAIR AFTER HOLD
# The delay cells drive SRAM pins and long wires too, and the setup repair
# sizes cells after the first electrical repair. Route-07's global routes
# had 907 pins over 75 ps at SS after hold repair, 130 of them delay cell
# outputs. Where the repair swaps a delay cell for a buffer, the endpoint
# comes up again in the next hold round, which puts in a buffer of its own
# (a delay cell ahead of an SRAM pin is too weak for it).
estimate_parasitics -global_routing
repair_design -slew_margin 5 -cap_margin 5 -max_utilization 70

# The repair sees no timing. In route-16 it put two more buffers on the
# wire from the descriptor read select to the update (36 ps), and setup
# went from +0.5 to -35.6 ps, so setup is repaired again behind it.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_utilization 70
global_route -start_incremental

# OUTPUT PORT BUFFERS
# The repair leaves the port buffers' slew alone. On route-07's global
# routes, after the repair above, 220 pins over 75 ps were output ports and
# their BUFx2 buffers, which legalization had moved up to 14 um from the pin
# with the port's 10 fF load. A buffer over 60 ps steps up two sizes.
set block [ord::get_db_block]
set port_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set resized 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [get_property [get_pins [$driver getName]] slew_max] <= 60.0} continue
    set inst [$driver getInst]
    set index [lsearch $port_buffers [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $port_buffers] - 1} {
        puts "port: [$bterm getName] driven by [[$inst getMaster] getName], not resized"
        continue
    }
    replace_cell [get_cells [$inst getName]] [lindex $port_buffers [expr {min($index + 2, [llength $port_buffers] - 1)}]]
    incr resized
}
puts "port: $resized output buffers stepped up"
detailed_placement
global_route -end_incremental
estimate_parasitics -placement
set hold_cells {BUFx2_ASAP7_75t_L 25 0}
repair_hold_endpoints -hold_margin 5 -setup_margin 20 -rounds 3 -prefix hold_after

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1
report_tns -max -digits 1
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/grt_hold_paths.txt
report_design_area
write_db $build/grt.odb
