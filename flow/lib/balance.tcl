# GATED AND UNGATED BALANCE ON ROUTED ESTIMATES
# The tree stage balances the registers behind clock gates against the
# ungated ones with placement wire estimates. Run route-01 showed that with
# global routes the gated registers come out later again (median 558.6 ps
# against 503.0 ps ungated at SS), because a gated register sits behind more
# leaf nets, and leaf nets on the lower layers are slower than the estimate.
# This stage measures the medians on the global routes and puts delay
# buffers ahead of the ungated leaves until they are within the tolerance.

# Whether a clock gate drives the net, directly or through buffers.
proc balance_behind_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# Median late arrival in ps of the rising clock at the scan flops of a
# clock, behind gates and ungated.
proc balance_medians {clock} {
    set block [ord::get_db_block]
    set gated {}
    set ungated {}
    report_worst_slack -max -digits 1
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins [$inst getName]/CLK]
        if {$clock ni [lmap found [get_property $pin clocks] { get_property $found name }]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        if {[balance_behind_gate $net]} { lappend gated [$path arrival] } else { lappend ungated [$path arrival] }
    }
    if {![llength $gated] || ![llength $ungated]} { error "balance: no arrivals at the registers of $clock" }
    set gated [lsort -real $gated]
    set ungated [lsort -real $ungated]
    return [list [expr {[lindex $gated [expr {[llength $gated] / 2}]] * 1e12}] \
        [expr {[lindex $ungated [expr {[llength $ungated] / 2}]] * 1e12}]]
}

# Options: -clock name, -pattern (the names of the buffers that hang each
# ungated leaf on the gate tree), -buffer master, -tolerance ps, -steps n,
# -prefix name. While the gated median is later by more than the tolerance,
# each of those buffers gets one more buffer ahead of its input.
proc balance_leaf_delays {args} {
    array set option {-clock clk -pattern clock_leaf_delay_* -buffer BUFx12_ASAP7_75t_L -tolerance 15 -steps 3
        -prefix route_balance}
    array set option $args
    set block [ord::get_db_block]
    set delays {}
    foreach inst [$block getInsts] {
        if {[string match $option(-pattern) [$inst getName]]} { lappend delays $inst }
    }
    for {set step 0} {$step < $option(-steps)} {incr step} {
        estimate_parasitics -global_routing
        lassign [balance_medians $option(-clock)] gated ungated
        puts [format "balance: step %d, median arrival %.1f ps behind gates, %.1f ps ungated" $step $gated $ungated]
        if {$gated - $ungated < $option(-tolerance)} break
        if {![llength $delays]} {
            puts "balance: no leaf delay buffers to add to"
            break
        }
        global_route -start_incremental
        # Placement estimates while editing, so that each insertion does not
        # reroute the nets.
        estimate_parasitics -placement
        set index 0
        foreach delay $delays {
            set box [$delay getBBox]
            insert_buffer -buffer_cell $option(-buffer) -load_pins [list [get_pins [$delay getName]/A]] \
                -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
                -buffer_name $option(-prefix)_${step}_$index -net_name $option(-prefix)_net_${step}_$index
            incr index
        }
        detailed_placement
        global_route -end_incremental
    }
    estimate_parasitics -global_routing
}
