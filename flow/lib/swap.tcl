source flow/lib/load.tcl
read_stage $build/eco.odb {slow fast}

# The parasitics go in ahead of the constraints, as in sign-off, since the
# port budgets count from the register nearest the mean clock arrival.
foreach corner {slow fast} { read_spef -corner $corner $build/eco.spef }
set ::clock_tree_built 1
source constraints/func.sdc
source flow/lib/scan_order.tcl
scan_links_untimed_for_setup
source flow/lib/eco_round.tcl
set_propagated_clock [all_clocks]
eco_report "before the threshold swap"

# THRESHOLD SWAP
# The ECO round's reroute gives back up to 25 ps of setup, so the last few
# picoseconds are taken by swapping cells of the failing paths to the SL
# twin of their L cell. The twins have the same footprint and pins, so every
# wire stays as routed and no reroute follows. A swap is kept only if no
# hold path through the cell falls below 3 ps. Sign-off's extraction has
# read setup up to 2.5 ps below this one, which the 5 ps setup margin and
# the 3 ps hold floor cover.
set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin_ps 5.0
set hold_floor_ps 3.0
set data_slew_ps 70.0

# The instance behind a timing pin, or "" for a port. The database keeps
# the escaped names of the netlist, so pins are matched as objects.
proc swap_pin_inst {pin} {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} { return "" }
    return [$iterm getInst]
}

proc swap_candidate {inst} {
    global db tried
    if {$inst eq "" || [dict exists $tried [$inst getName]]} { return "" }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { return "" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
    }
    set twin [$db findMaster [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL]]
    if {$twin eq "NULL" || $twin eq $master || [$twin getWidth] != [$master getWidth]} { return "" }
    return [list $inst $twin]
}

proc swap_cells {candidates} {
    global swapped tried
    set pass_swapped {}
    foreach {name entry} $candidates {
        lassign $entry inst twin
        dict set swapped $name [[$inst getMaster] getName]
        dict set tried $name 1
        $inst swapMaster $twin
        lappend pass_swapped $name
    }
    return $pass_swapped
}

# Swaps of one pass that sit on a hold path below the floor go back.
proc swap_hold_back {pass_swapped} {
    global block db swapped hold_floor_ps
    set reverted 0
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_floor_ps] {
        foreach pin [[$end path] pins] {
            set inst [swap_pin_inst $pin]
            if {$inst eq ""} continue
            set name [$inst getName]
            if {[lsearch -exact $pass_swapped $name] < 0 || ![dict exists $swapped $name]} continue
            [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
            dict unset swapped $name
            incr reverted
        }
    }
    return $reverted
}

set swapped {}
set tried {}
for {set pass 1} {$pass <= 10} {incr pass} {
    set candidates {}
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin_ps]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set candidate [swap_candidate [swap_pin_inst $pin]]
            if {$candidate ne ""} { dict set candidates [[lindex $candidate 0] getName] $candidate }
        }
    }
    if {![dict size $candidates]} break
    set pass_swapped [swap_cells $candidates]
    set reverted [swap_hold_back $pass_swapped]
    puts [format "swap: setup pass %d, %d endpoints under %.0f ps, %d cells swapped, %d back for hold, WNS %.1f ps" \
        $pass [llength $ends] $setup_margin_ps [llength $pass_swapped] $reverted [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# SLEW
# Drivers of data pins over 70 ps at SS get their twin too, for the same
# margin against sign-off's extraction. Clock nets are left as they are.
set_max_transition $data_slew_ps [current_design]
set slew_report $build/swap_slew.txt
report_check_types -max_slew -scenes slow -violators -digits 1 > $slew_report
set candidates {}
set channel [open $slew_report]
while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    # The report escapes brackets in names, as get_pins expects them. An
    # output port is listed by its own name, and its net is that of the
    # output buffer that drives it.
    regexp {^\s*(\S+)} $line -> name
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
        set port [get_ports -quiet $name]
        if {$port eq ""} { error "swap: no pin or port $name in $slew_report" }
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    }
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set candidate [swap_candidate [$iterm getInst]]
        if {$candidate ne ""} { dict set candidates [[lindex $candidate 0] getName] $candidate }
    }
}
close $channel
set_max_transition 75 [current_design]
set pass_swapped [swap_cells $candidates]
set reverted [swap_hold_back $pass_swapped]
puts "swap: [llength $pass_swapped] drivers of pins over $data_slew_ps ps swapped, $reverted back for hold"
puts "swap: [dict size $swapped] cells swapped to their SL twin"

# HOLD
# Each endpoint under the 3 ps floor at either corner gets the SL cells of
# its worst hold path back to their L twin, nearest the endpoint first,
# until it reaches the floor. A cell stays L only if the endpoint gains,
# setup through the cell keeps 5 ps, and the pins that it drives stay
# within 70 ps at SS.
proc swap_slow_twin {inst} {
    global db
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { return "" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
    }
    set twin [$db findMaster [regsub {_ASAP7_75t_SL$} [$master getName] _ASAP7_75t_L]]
    if {$twin eq "NULL" || $twin eq $master || [$twin getWidth] != [$master getWidth]} { return "" }
    return $twin
}

proc swap_load_slew_ok {pin} {
    global data_slew_ps
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_property $load slew_max] > $data_slew_ps} { return 0 }
    }
    return 1
}

set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_floor_ps] {
    lappend ends [get_property $path_end endpoint]
}
set hold_swapped 0
set hold_tried 0
foreach endpoint $ends {
    # The path's cells are read out before any swap, since a timing update
    # frees the path.
    set drivers {}
    set path_end [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [swap_pin_inst $pin]
        if {$inst ne ""} { lappend drivers $inst $pin }
    }
    set start [get_property $endpoint slack_min]
    foreach {inst pin} $drivers {
        set before [get_property $endpoint slack_min]
        if {$before >= $hold_floor_ps} break
        set twin [swap_slow_twin $inst]
        if {$twin eq ""} continue
        set master [$inst getMaster]
        $inst swapMaster $twin
        incr hold_tried
        if {[get_property $endpoint slack_min] > $before && [get_property $pin slack_max] >= $setup_margin_ps
            && [swap_load_slew_ok $pin]} {
            incr hold_swapped
        } else {
            $inst swapMaster $master
        }
    }
    puts [format "swap: hold at %s from %.1f to %.1f ps" [get_full_name $endpoint] $start [get_property $endpoint slack_min]]
}
puts "swap: [llength $ends] endpoints under $hold_floor_ps ps of hold, $hold_swapped of $hold_tried SL cells on their paths back to L"
eco_report "after the threshold swap"

# FILL
# Fillers without metal of their own go in after routing, so no wire is
# disturbed. Decap is left out for the same reason.
# Each flavour has its own implant layer, and a gap takes only fillers of
# its own flavour (DPL-0050 with the L fillers alone), so every filler is
# given in each flavour of the kit.
set fillers {}
foreach filler $filler_cells {
    foreach tag $vt_tags { lappend fillers [regsub {_ASAP7_75t_[A-Z]+$} $filler _ASAP7_75t_$tag] }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement

# VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
