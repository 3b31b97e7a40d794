source flow/lib/load.tcl
read_stage $build/cts.odb slow
set ::clock_tree_built 1
source constraints/func.sdc
source flow/lib/scan_order.tcl
scan_links_untimed_for_setup
source flow/lib/grt_settings.tcl

# GLOBAL ROUTE
global_route -congestion_report_file $build/congestion.rpt

# ELECTRICAL REPAIR
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt

# GATED AND UNGATED BALANCE
source flow/lib/balance.tcl
balance_leaf_delays -clock clk -pattern clock_leaf_delay_* -tolerance 15 -steps 3 -prefix route_balance

# SLOW CLOCK NETS
# A tree net whose far sinks see more than 45 ps of slew at SS gets a second
# driver of the same cell on the same inputs (a buffer, or a clock gate with
# its enables), placed amid the half of its loads farther from the first,
# and that half moves over. Both drivers stay at one level, so the moved
# sinks come earlier by the wire delay saved and never later. On route-07's
# global routes clknet_6_1__leaf_clk, six leaf buffers over 40 by 56 um,
# reached 53.5 ps against the 50 ps limit. A split net can still be slow at
# its far half (route-08's clknet_6_21__leaf_clk went from 73.6 to 53.6 ps),
# so the step repeats up to three times, and the nets are judged once more
# after the last. Database edits leave the estimate stale (EST-0104 in the
# next repair), so each pass refreshes it first.
set block [ord::get_db_block]
set split 0
for {set pass 0} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [balance_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
        if {$worst > 45.0 && [llength $loads] >= 2} { lappend slow_nets [list $net $driver $loads $worst] }
    }
    if {![llength $slow_nets]} break
    if {$pass == 3} {
        foreach entry $slow_nets {
            puts [format "clock: %s left at %.1f ps after the last split" [[lindex $entry 0] getName] [lindex $entry 3]]
        }
        break
    }

    global_route -start_incremental
    foreach entry $slow_nets {
        lassign $entry net driver loads worst
        set inst [$driver getInst]
        lassign [$inst getLocation] driver_x driver_y
        set far [lsort -real -decreasing -index 3 [lmap load $loads {
            concat $load [expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)}] }]]
        set moved [lrange $far 0 [expr {[llength $far] / 2 - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 0 }]] / double([llength $moved]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 1 }]] / double([llength $moved]))}]
        while {[$block findInst clock_split_$split] ne "NULL"} { incr split }
        set clone [odb::dbInst_create $block [$inst getMaster] clock_split_$split]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set clone_net [odb::dbNet_create $block clock_split_net_$split]
        $clone_net setSigType CLOCK
        [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
        foreach load $moved {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $clone_net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        puts [format "clock: %s at %.1f ps, %d of %d loads to clock_split_%d" [$net getName] $worst \
            [llength $moved] [llength $loads] $split]
        incr split
    }
    detailed_placement
    global_route -end_incremental
}
estimate_parasitics -placement

# SETUP REPAIR
# As after the tree, setup is repaired at SS alone and hold in a session
# with both corners.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
write_db $build/grt_setup.odb
