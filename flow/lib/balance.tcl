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

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock that reaches the net, through buffers and clock gates.
proc balance_clock {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [balance_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc balance_arrival {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} { return "" }
    return [get_property $pin arrival_max_rise]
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

# GATE LEVEL
# The gate-level cells of a clock are its clock gates and the stand-in
# buffers of ungated registers and SRAM pins, each with its registers right
# below it. A gate that clocks other gates is left out.
proc balance_gate_cells {clock} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
            set output [$inst findITerm GCLK]
        } elseif {[string match clock_leaf_delay_* [$inst getName]]} {
            set input [$inst findITerm A]
            set output [$inst findITerm Y]
        } else {
            continue
        }
        if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        set driver [balance_driver [$input getNet]]
        if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { set loads {}; break }
            lappend loads $iterm
        }
        if {![llength $loads] || [balance_clock [$input getNet]] ne $clock} continue
        lappend cells [list $inst $input $loads]
    }
    return $cells
}

# Options: -clock name, -tolerance ps, -radius um, -limit cells. Each
# gate-level cell whose registers arrive more than the tolerance from the
# median moves to the leaf net within the radius that brings them closest
# to it, on a net with fewer than limit gate-level cells. The arrival on a
# leaf net is taken as the mean at its gate-level cells. Returns the count
# of cells moved.
proc balance_gate_level {args} {
    array set option {-clock clk -tolerance 20 -radius 25 -limit 6}
    array set option $args
    set cells [balance_gate_cells $option(-clock)]
    set leaves [dict create]
    set entries {}
    foreach cell $cells {
        lassign $cell inst input loads
        set at_input [balance_arrival $input]
        set arrivals [lmap iterm $loads { balance_arrival $iterm }]
        if {$at_input eq "" || "" in $arrivals} continue
        set below [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set net [$input getNet]
        dict lappend leaves $net $at_input
        lassign [$input getAvgXY] found x y
        lappend entries [list $inst $input $net $at_input [expr {$below - $at_input}] $below $x $y]
    }
    if {![llength $entries]} { error "balance: no gate-level cells on $option(-clock)" }
    set sorted [lsort -real [lmap entry $entries { lindex $entry 5 }]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set counts [dict create]
    set centers [dict create]
    dict for {net arrivals} $leaves {
        dict set counts $net [llength $arrivals]
        lassign [[[balance_driver $net] getInst] getLocation] x y
        dict set centers $net [list $x $y [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    set moved 0
    set radius [expr {$option(-radius) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach entry $entries {
        lassign $entry inst input net at_input delay below x y
        set error [expr {abs($below - $median)}]
        if {$error <= $option(-tolerance) || [dict get $counts $net] <= 1} continue
        set best ""
        set best_error $error
        dict for {other center} $centers {
            if {$other eq $net || [dict get $counts $other] >= $option(-limit)} continue
            lassign $center leaf_x leaf_y leaf_arrival
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $radius} continue
            set new_error [expr {abs($leaf_arrival + $delay - $median)}]
            if {$new_error < $best_error - $option(-tolerance) / 2.0} {
                set best $other
                set best_error $new_error
            }
        }
        if {$best eq ""} continue
        $input disconnect
        $input connect $best
        dict incr counts $best
        dict incr counts $net -1
        incr moved
    }
    puts [format "balance: %d gate-level cells, median register arrival %.1f ps, %d moved" \
        [llength $entries] $median $moved]
    return $moved
}

# Options: -clock name, -tolerance ps, -slew ps, -passes n. Each gate-level
# cell faster than the median gate delay by more than the tolerance steps
# down one size of its family, while its output slew stays within the
# limit. A cell steps down only with 10 ps of slew to spare, and back up if
# it then goes over. The clock gates keep their input load across the
# family.
proc balance_gate_sizes {args} {
    array set option {-clock clk -tolerance 3 -slew 45 -passes 3}
    array set option $args
    set families {
        {ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L}
        {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L}
    }
    set db [ord::get_db]
    set target ""
    set resized 0
    for {set pass 0} {$pass < $option(-passes)} {incr pass} {
        estimate_parasitics -placement
        set entries {}
        foreach cell [balance_gate_cells $option(-clock)] {
            lassign $cell inst input loads
            set output [balance_driver [[lindex $loads 0] getNet]]
            set at_input [balance_arrival $input]
            set at_output [balance_arrival $output]
            if {$at_input eq "" || $at_output eq ""} continue
            set slew [get_property [get_pins [$output getName]] slew_max]
            lappend entries [list $inst [expr {$at_output - $at_input}] $slew]
        }
        if {$target eq ""} {
            set delays [lsort -real [lmap entry $entries { lindex $entry 1 }]]
            set target [lindex $delays [expr {[llength $delays] / 2}]]
        }
        set changed 0
        foreach entry $entries {
            lassign $entry inst delay slew
            set master [[$inst getMaster] getName]
            foreach family $families {
                set index [lsearch -exact $family $master]
                if {$index < 0} continue
                if {$slew > $option(-slew) && $index > 0} {
                    $inst swapMaster [$db findMaster [lindex $family [expr {$index - 1}]]]
                    incr changed
                } elseif {$delay < $target - $option(-tolerance) && $index < [llength $family] - 1 && $slew < $option(-slew) - 10} {
                    $inst swapMaster [$db findMaster [lindex $family [expr {$index + 1}]]]
                    incr changed
                }
            }
        }
        incr resized $changed
        if {!$changed} break
    }
    estimate_parasitics -placement
    puts [format "balance: gate-level delay target %.1f ps, %d size changes" $target $resized]
    return $resized
}

# A gate-level cell that the builder left on a net of the tree above the
# leaf buffers arrives one stage early, so it gets a leaf buffer of its own.
# Gates that clock only other gates stay there.
proc balance_inner_sinks {clock buffer} {
    set added 0
    foreach cell [balance_gate_cells $clock] {
        lassign $cell inst input
        set buffers 0
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] \
                && ![string match clock_leaf_delay_* [[$iterm getInst] getName]]} { incr buffers }
        }
        if {!$buffers} continue
        lassign [$input getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $buffer -load_pins [list [get_pins [$input getName]]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_inner_leaf_$added -net_name clock_inner_leaf_net_$added
        incr added
    }
    puts "balance: $added gate-level cells on inner tree nets got a leaf buffer"
    return $added
}

# TRUNK LAYERS
# Clock nets above the final buffer level whose global route runs more than
# the allowance below the trunk layers. Such a net drives buffers, inverters
# and clock gates only. A guide that spans one gcell carries pin access only.
proc balance_low_trunks {layers allowance} {
    set block [ord::get_db_block]
    set low {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} continue
            set trunk 0
            break
        }
        if {!$trunk || !$loads || [balance_driver $net] eq ""} continue
        set length 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] in $layers} continue
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        }
        if {$length > $allowance * [$block getDbUnitsPerMicron]} { lappend low $net }
    }
    return $low
}

# The first global route leaves some trunks below M6 where M6 and M7 have
# room, and an incremental route puts them back (8 nets in a scratch run of
# route-05's first global route, among them clknet_4_10__leaf_clk on M4 and
# M5 alone). The router takes a
# net again only when one of its pins moves to another gcell, so each such
# trunk's driver moves one gcell for one incremental route and back for a
# second.
proc balance_trunk_layers {layers} {
    set block [ord::get_db_block]
    set low [balance_low_trunks $layers 3.0]
    puts "balance: [llength $low] trunks below [join $layers { and }] on the global route"
    if {![llength $low]} { return 0 }
    set step [lindex [[$block getGCellGrid] getGridX] 1]
    foreach offset [list $step [expr {-$step}]] {
        global_route -start_incremental
        foreach net $low {
            set inst [[balance_driver $net] getInst]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $offset}] $y
        }
        global_route -end_incremental
    }
    set left [balance_low_trunks $layers 3.0]
    puts "balance: [llength $left] trunks below [join $layers { and }] after routing them again"
    return [llength $left]
}

# Options: -clock name, -pattern (the names of the stand-in buffers of the
# ungated registers), -buffer master, -tolerance ps, -steps n, -prefix name.
# On the global routes, the trunks are routed again where they left the
# trunk layers, and the gate-level cells are balanced again. While the
# gated median is then later by more than the tolerance, each stand-in gets
# one more buffer ahead of its input.
proc balance_leaf_delays {args} {
    array set option {-clock clk -pattern clock_leaf_delay_* -buffer BUFx12_ASAP7_75t_L -tolerance 15 -steps 3
        -prefix route_balance}
    array set option $args
    global grade_clock_trunk_layers
    balance_trunk_layers $grade_clock_trunk_layers

    estimate_parasitics -global_routing
    global_route -start_incremental
    balance_gate_level -clock $option(-clock) -limit 4
    global_route -end_incremental
    # A run of this stage stopped in the next repair command on stale
    # parasitics (EST-0104) after cells had moved here, so the placement
    # estimate refreshes every net before the global-route estimate.
    estimate_parasitics -placement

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
