# PARASITICS
# One extraction serves both corners, since the kit's extraction rules have
# one process corner. extract_parasitics drops the router's patches from the
# wires of the database that it reads (all 116,068 of route-08's routed
# database), and route-08's final database, written after it, broke the M2
# minimum area 18,694 times. The extraction therefore runs on a copy, in a
# process of its own.
proc eco_parasitics {spef} {
    global build
    write_db $build/extract.odb
    exec env EXTRACT_DB=$build/extract.odb EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -threads 4 -exit -log $build/extract.log flow/lib/extract.tcl >@ stdout 2>@ stderr
    file delete $build/extract.odb
    foreach corner {slow fast} { read_spef -corner $corner $spef }

    # The port budgets count from the register nearest the mean clock
    # arrival, which sign-off picks with the extracted wires in. Picked
    # before them, route-16's was another register, and sign-off found 35
    # input ports missing hold at FF by up to 5.4 ps that the round had
    # seen at +0.8 ps. The constraints are therefore read again here.
    source constraints/func.sdc
    scan_links_untimed_for_setup
}

# FIGURES
proc eco_count_violators {file} {
    set counts {slew 0 capacitance 0 fanout 0}
    set section ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
        if {![string match *VIOLATED* $line]} continue
        if {$section eq ""} {
            close $channel
            error "eco: violator outside a section in $file: $line"
        }
        dict incr counts $section
    }
    close $channel
    return $counts
}

proc eco_report {label} {
    global build
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner {slow fast} {
        puts "eco: hold at the $corner corner"
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -scenes slow -digits 1

    set checks $build/eco_checks_[string map {" " _} $label].txt
    report_check_types -max_slew -max_capacitance -max_fanout -scenes slow -violators -digits 1 > $checks
    set counts [eco_count_violators $checks]
    set hold {}
    foreach corner {slow fast} {
        lappend hold $corner [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
    }
    puts [format "eco: %s: setup WNS %.1f ps TNS %.1f ns, hold WNS %s ps (slow) %s ps (fast), %d slew, %d capacitance, %d fanout violators at SS" \
        $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [dict get $hold slow] [dict get $hold fast] \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

# ELECTRICAL REPAIR
# The repairs aim below the slew limit to leave room for the reroute, and
# the repeaters that they put on a net of a path near failing cost 30 ps
# or more. Nets on paths within the setup margin whose pins stay within the
# swap stage's 70 ps are therefore kept out of the repair, and the swap
# stage takes the driver of any pin that the reroute leaves over 70 ps to
# SL. Drivers can still be resized by the setup repair.
proc eco_repair_design {slew_margin cap_margin utilization setup_margin} {
    set kept {}
    set seen [dict create]
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > $setup_margin} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set worst 0.0
        foreach load [get_pins -of_objects $net] { set worst [expr {max($worst, [get_property $load slew_max])}] }
        if {$worst > 70.0} continue
        set_dont_touch $net
        lappend kept $net
    }
    puts "eco: [llength $kept] nets of [dict size $seen] within $setup_margin ps of setup kept out of the electrical repair"
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $utilization
    foreach net $kept { unset_dont_touch $net }
}

# CHANGE TRACKING
# A snapshot holds each cell's master, origin and orientation and each
# signal net's pins. Special nets are left out, since no repair touches the
# supply.
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

proc eco_cell_unchanged {cells inst} {
    set name [$inst getName]
    return [expr {[dict exists $cells $name] && [dict get $cells $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]}]
}

# Nets with a new, resized or moved cell on them, and nets whose pins changed.
proc eco_changed_nets {snapshot} {
    lassign $snapshot cells nets
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        if {[eco_cell_unchanged $cells $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} { dict set changed $name 1 }
    }
    return [dict keys $changed]
}

# Cells that kept master and place are LOCKED while the placer runs, so that
# only new and resized cells move, and are PLACED again after it.
proc eco_legalize {snapshot} {
    set cells [lindex $snapshot 0]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![eco_cell_unchanged $cells $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    return [llength $held]
}

# STALE PARASITICS
# A net that a repair splits keeps the extracted parasitics of its old pins,
# and the timer then sees its new loads with almost no wire. In run eco-02
# the round reported no pin over the slew limit, while a fresh estimate of
# the same placement read 102.7 ps at wire54617/A, which route-16's reroute
# left at 99.7 ps. The nets that the round has changed therefore take their
# placement estimates, and every other net keeps its extracted parasitics.
# read_spef drops the parasitics of every net that its file leaves out, so
# the estimates are written to a file of their own and the changed nets'
# sections are copied from it into the kept file, in its units (eco-04).
proc eco_reestimate {snapshot spef kept} {
    global build
    set changed {}
    foreach name [eco_changed_nets $snapshot] { dict set changed [string map {\\ {}} $name] 1 }

    set in [open $spef]
    set out [open $kept w]
    set names {}
    set section header
    set skip 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {$section eq "header"} {
            if {[regexp {^[*](C|R)_UNIT (\S+) (\S+)$} $line -> quantity value unit]} {
                set expected [dict get {C {1 PF} R {1 OHM}} $quantity]
                if {[list $value $unit] ne $expected} { error "eco: $spef has *${quantity}_UNIT $value $unit" }
            }
            if {[string match {[*]NAME_MAP*} $line]} { set section map }
            puts $out $line
            continue
        }
        if {$section eq "map"} {
            if {[regexp {^[*](\d+) (\S+)$} $line -> index name]} {
                dict set names *$index [string map {\\ {}} $name]
                puts $out $line
                continue
            }
            if {$line eq ""} {
                puts $out $line
                continue
            }
            set section nets
        }
        if {[string match {[*]D_NET *} $line]} {
            set net [lindex [split $line] 1]
            if {[dict exists $names $net]} { set net [dict get $names $net] }
            set skip [dict exists $changed [string map {\\ {}} $net]]
            if {$skip} { incr dropped }
        }
        if {!$skip} { puts $out $line }
        if {[string match {[*]END*} $line]} { set skip 0 }
    }
    close $in

    # The estimate file gives capacitance in fF and resistance in kohm.
    set estimate $build/eco_estimate.spef
    estimate_parasitics -placement -spef_file $estimate
    set estimate [file rootname $estimate]_slow.spef
    set in [open $estimate]
    set copied 0
    set take 0
    set part ""
    while {[gets $in line] >= 0} {
        if {[regexp {^[*](C|R)_UNIT (\S+) (\S+)$} $line -> quantity value unit]} {
            set expected [dict get {C {1 FF} R {1 KOHM}} $quantity]
            if {[list $value $unit] ne $expected} { error "eco: $estimate has *${quantity}_UNIT $value $unit" }
        }
        if {[regexp {^[*]D_NET (\S+) (\S+)$} $line -> net total]} {
            set take [dict exists $changed [string map {\\ {}} $net]]
            if {$take} {
                incr copied
                puts $out "*D_NET $net [expr {$total * 1e-3}]"
            }
            set part ""
            continue
        }
        if {!$take} continue
        switch -glob -- $line {
            {[*]CAP*} { set part cap }
            {[*]RES*} { set part res }
            {[*]CONN*} { set part conn }
            {[*]END*} { set part ""; set take 0 }
            default {
                set fields [split $line]
                if {$part eq "cap" && [llength $fields] >= 3} {
                    set line [join [lreplace $fields end end [expr {[lindex $fields end] * 1e-3}]]]
                } elseif {$part eq "res" && [llength $fields] == 4} {
                    set line [join [lreplace $fields end end [expr {[lindex $fields end] * 1e3}]]]
                } elseif {$part ne "conn" && $line ne ""} {
                    error "eco: unread line in $estimate: $line"
                }
            }
        }
        puts $out $line
    }
    close $in
    close $out

    foreach corner {slow fast} { read_spef -corner $corner $kept }
    puts "eco: [dict size $changed] changed nets estimated from placement, $dropped left the extraction, $copied estimates copied"
    if {$copied != [dict size $changed]} {
        puts "eco: [expr {[dict size $changed] - $copied}] changed nets have no estimate"
    }
}

# ROUND
proc eco_minutes {start} {
    return [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
}

# The detailed router routes a net only inside its global route.
proc eco_check_guides {} {
    set block [ord::get_db_block]
    set missing {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getGuides]]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend missing [$net getName]
    }
    if {[llength $missing]} {
        error "eco: [llength $missing] nets have no global route, among them [lrange $missing 0 4]"
    }
}

# Options: -spef file, -slew_margin, -hold_slew_margin and -cap_margin (percent), -setup_margin,
# -hold_margin and -hold_setup_margin (ps), -max_utilization (percent),
# -setup_iterations (-max_iterations of repair_timing), -route_iterations (the
# router's last pass), -prefix (names of delay cells).
proc eco_round {round args} {
    array set option {-slew_margin 0 -hold_slew_margin 5 -cap_margin 0 -setup_margin 0 -hold_margin 3 -hold_setup_margin 10
        -max_utilization 70 -setup_iterations 200 -route_iterations 1 -prefix eco}
    array set option $args
    global build
    set start [clock seconds]
    set snapshot [eco_snapshot]

    # Every edit goes in after -start_incremental, since the global router
    # learns of changed nets only from the database's callbacks. With the
    # repairs made ahead of it, nets of cells that the placer left in place
    # got no global route. The changed nets are estimated from placement,
    # and every other net keeps its extracted parasitics, which are read
    # again over the estimates.
    global_route -start_incremental
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $option(-spef) }

    # ELECTRICAL LIMITS
    set step [clock seconds]
    eco_repair_design $option(-slew_margin) $option(-cap_margin) $option(-max_utilization) $option(-setup_margin)
    puts "eco: round $round repair_design took [eco_minutes $step] min"
    set kept $build/eco_kept_$round.spef
    eco_reestimate $snapshot $option(-spef) $kept
    eco_report "round $round after repair_design"

    # SETUP
    # No buffer is removed, since that merges the global routes of two nets,
    # and on the routes read back from the routed database the router
    # stopped with GRT-0703 (no segment at the pin position).
    set step [clock seconds]
    repair_timing -setup -setup_margin $option(-setup_margin) -max_utilization $option(-max_utilization) \
        -max_iterations $option(-setup_iterations) -sequence "sizeup,swap" -skip_last_gasp
    puts "eco: round $round sizing took [eco_minutes $step] min"
    eco_report "round $round after sizing"

    # A buffering pass after the sizing took route-09's setup from -74.4 to
    # -73.7 ps and its TNS from -25.0 to -57.7 ns, and route-05's TNS from
    # -73.4 to -94.6 ns, so the round sizes only.

    # HOLD
    set failing [hold_failing_endpoints $option(-hold_margin)]
    hold_insert_cells $failing $option(-hold_margin) $option(-hold_setup_margin) $option(-prefix)_hold_$round

    # ELECTRICAL LIMITS BEHIND HOLD
    # Route-09's delay cells left 27 pins over the slew limit at SS, because
    # no repair saw their nets, so the electrical repair runs again here.
    set step [clock seconds]
    eco_repair_design $option(-hold_slew_margin) $option(-cap_margin) $option(-max_utilization) $option(-setup_margin)
    puts "eco: round $round repair_design behind hold took [eco_minutes $step] min"
    eco_reestimate $snapshot $option(-spef) $kept
    eco_report "round $round after hold"

    # Delay cells and repair buffers split more nets, which are judged
    # again on their own estimates. In run eco-03 the delay cells' outputs
    # read up to 92.7 ps and hold at FF -3.4 ps once estimated, so hold and
    # the electrical limits are repaired again until both hold, three times
    # at most.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set checks $build/eco_checks_estimated_${round}_$pass.txt
        report_check_types -max_slew -max_capacitance -max_fanout -scenes slow -violators -digits 1 > $checks
        set counts [eco_count_violators $checks]
        set failing [hold_failing_endpoints 0]
        if {![llength $failing] && ![dict get $counts slew] && ![dict get $counts capacitance]} break
        if {[llength $failing]} {
            set failing [hold_failing_endpoints $option(-hold_margin)]
            hold_insert_cells $failing $option(-hold_margin) $option(-hold_setup_margin) $option(-prefix)_hold_${round}_$pass
        }
        eco_repair_design $option(-hold_slew_margin) $option(-cap_margin) $option(-max_utilization) $option(-setup_margin)
        eco_reestimate $snapshot $option(-spef) $kept
        eco_report "round $round repaired again $pass"
    }

    # LEGALIZE AND ROUTE
    # Route-10's round kept the wires of unchanged nets, and its detailed
    # route stopped three times on DRT-1231 at a flop pin of an unchanged
    # net among unchanged cells, another pin each time. Every signal net
    # therefore loses its wires and the whole block is routed again inside
    # the global routes, as in the routing stage.
    set step [clock seconds]
    set held [eco_legalize $snapshot]

    # The placer moves new cells by up to 23 um where the rows are full, and
    # repairs made again after it were moved in the same way: in run eco-04
    # two more passes took the pins over the slew limit from 26 to 60. The
    # round therefore legalizes once and reports the result on fresh
    # estimates.
    set changed [eco_changed_nets $snapshot]
    puts "eco: round $round kept $held cells in place, [llength $changed] nets changed"
    global_route -end_incremental -congestion_report_file $build/eco_congestion_$round.rpt
    if {![llength $changed]} {
        puts "eco: round $round changed nothing"
        return 0
    }
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "eco: round $round removed the wires of $destroyed nets"
    write_db $build/eco_${round}_placed.odb
    eco_check_guides
    eco_reestimate $snapshot $option(-spef) $kept
    eco_report "round $round placed"
    puts "eco: round $round legalization and global route took [eco_minutes $step] min"

    set step [clock seconds]
    detailed_route -output_drc $build/eco_drc_$round.rpt -drc_report_iter_step 1 -verbose 1 \
        -droute_end_iter $option(-route_iterations)
    puts "eco: round $round detailed_route took [eco_minutes $step] min"

    set step [clock seconds]
    eco_parasitics $option(-spef)
    puts "eco: round $round extraction took [eco_minutes $step] min"
    eco_report "round $round routed"
    puts "eco: round $round took [eco_minutes $start] min"
    return [llength $changed]
}
