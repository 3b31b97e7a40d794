# Usage: CHECK_DB=build/flow/final.odb CHECK_CORNER=slow|typical|fast openroad -exit scripts/check_clock.tcl
source flow/lib/load.tcl
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]

# The block setup names the slow and fast corners only.
set libs(typical) [string map {_SS_ _TT_} $libs(slow)]
foreach path $libs($corner) {
    if {![file exists $path]} { error "check_clock: no $corner library $path" }
}
read_stage $::env(CHECK_DB) $corner
set ::clock_tree_built 1
source constraints/func.sdc
source $::env(PLATFORM)/grade/trunks.tcl
set block [ord::get_db_block]
set skew_limit_ps 60.0
set slew_limit_ps 50.0
# The banks' lead has limits at the slow and fast corners only.
array set lead_limits_ps {slow {45.0 85.0} fast {25.0 50.0}}
set failed 0

proc fail {message} {
    global failed
    puts "FAIL $message"
    set failed 1
}

# PARASITICS
# Routed wires are extracted, a global route gives its own estimate, and a
# placed database takes the placement estimate.
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
    if {!$guided && [llength [$net getGuides]]} { set guided 1 }
}
if {$routed} {
    # The extractor takes the cut resistance from the technology, which the
    # kit's LEF leaves at zero, so the kit's via values are set on it first.
    set channel [open $::env(PLATFORM)/setRC.tcl]
    set vias [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]]
    close $channel
    if {![llength $vias]} { fail "no via resistance in $::env(PLATFORM)/setRC.tcl" }
    foreach {match layer kohm} $vias {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
    # The timer sees the extracted values only through a parasitics file, so
    # the file is written and read back. Route-05's figures of this check
    # were taken without it, on pin loads alone.
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    set spef $::env(BUILD)/check_clock_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} elseif {$guided} {
    set_routing_layers -signal [join $signal_routing_layers -] -clock [join $grade_clock_trunk_layers -]
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
report_wns
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] { dict set unannotated [string trim $line] 1 }

# CLOCK NETS
# Each tree is traced from its port through buffers, inverters and clock
# gates. A net above the final buffer level drives buffers, inverters and
# clock gates only, and no register or SRAM clock pin. Each entry also tells
# whether the net drives a clock gate.
proc tree_nets {port} {
    global block
    set nets {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads 0
        set gates 0
        set trunk 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            incr loads
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $name]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
                incr gates
            } else {
                set trunk 0
            }
        }
        lappend nets [list $net [expr {$trunk && $loads > 0}] [expr {$gates > 0}]]
    }
    return $nets
}

# LATENCY, SKEW AND SLEW
# Latency is the rising edge's arrival at every register and macro clock pin.
proc rise_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e12}]
}

# The descriptor banks are clocked early on purpose (flow/kofu_tme/clock.tcl),
# so their lead is reported on its own and kept out of the skew.
set early_sinks *desc_bank*

set trunks {}
set gate_trunks 0
set bare {}
set reached [dict create]
foreach clock {clk apb_pclk} {
    set arrivals {}
    set early_arrivals {}
    set worst_slew 0.0
    set worst_slew_pin ""
    set sinks 0
    foreach entry [tree_nets $clock] {
        lassign $entry net trunk gates
        if {$trunk} {
            lappend trunks [$net getName]
            if {$gates} { incr gate_trunks }
        }
        set driven 0
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { set loaded 1; continue }
            if {[dict exists $unannotated [$iterm getName]]} { set driven 1 }
        }
        if {$driven && $loaded} { lappend bare [$net getName] }
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} { fail "no timing pin for [$iterm getName]"; continue }
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin [$iterm getName]
            }
            if {[$iterm getIoType] ne "INPUT"} continue
            dict set reached [$iterm getName] 1
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && [regexp {^(BUF|INV|ICG)} [$master getName]]} continue
            incr sinks
            set arrival [rise_arrival $pin]
            if {$arrival eq ""} { fail "no clock arrival at [$iterm getName]"; continue }
            if {[$master isBlock] && [string match $early_sinks [[$iterm getInst] getName]]} {
                lappend early_arrivals [list [[$iterm getInst] getName] $arrival]
                continue
            }
            lappend arrivals $arrival
        }
    }
    if {$sinks == 0} { fail "$clock reaches no register"; continue }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    puts [format "clock %s %s: %d sinks, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps, worst slew %.1f ps at %s" \
        $clock $corner $sinks $low $high $mean $skew $worst_slew $worst_slew_pin]
    foreach early $early_arrivals {
        lassign $early name arrival
        set lead [expr {$mean - $arrival}]
        puts [format "clock %s %s: %s clocked %.1f ps ahead of the mean, kept out of the skew" $clock $corner $name $lead]
        if {![info exists lead_limits_ps($corner)]} continue
        lassign $lead_limits_ps($corner) lead_low lead_high
        if {$lead < $lead_low || $lead > $lead_high} {
            fail [format "%s leads by %.1f ps, outside %.0f to %.0f ps" $name $lead $lead_low $lead_high]
        }
    }
    if {$skew > $skew_limit_ps} { fail [format "%s skew at %s %.1f ps above %.0f ps" $clock $corner $skew $skew_limit_ps] }
    if {$worst_slew > $slew_limit_ps} {
        fail [format "%s slew at %s %.1f ps above %.0f ps at %s" $clock $corner $worst_slew $slew_limit_ps $worst_slew_pin]
    }
}

if {[llength $bare]} {
    fail "[llength $bare] clock nets without parasitics, such as [lrange $bare 0 2]"
}

# UNREACHED SINKS
# Every register, clock gate and macro clock pin must lie on one of the trees.
set unreached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        set pin [$inst findITerm CLK]
    } else {
        continue
    }
    if {![dict exists $reached [$pin getName]]} { lappend unreached [$pin getName] }
}
if {[llength $unreached]} {
    fail "[llength $unreached] clock pins on no tree, such as [lrange $unreached 0 2]"
}

# TRUNK LAYERS
# The trunk nets go to a file, and the layers of their routed wires are read
# from the DEF by check_clock_layers.py, which traces the trees in the DEF by
# the same rule and fails on a net that the file misses. On a global route
# the guides are measured here the same way. A guide that spans one gcell is
# pin access, and a longer one counts with its length.
if {[info exists ::env(CHECK_TRUNKS)]} {
    set channel [open $::env(CHECK_TRUNKS) w]
    puts $channel [join $trunks \n]
    close $channel
}
puts "clock: [llength $trunks] nets above the final buffer level, $gate_trunks of them driving clock gates"
if {$guided && !$routed} {
    set dbu [$block getDbUnitsPerMicron]
    set low_trunks 0
    set totals [dict create]
    foreach name $trunks {
        set net [$block findNet $name]
        set lengths [dict create]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        }
        if {![dict size $lengths]} { fail "trunk $name has no global route"; continue }
        set other 0
        dict for {layer length} $lengths {
            dict incr totals $layer $length
            if {$layer ni $grade_clock_trunk_layers} { incr other $length }
        }
        if {$other > 3.0 * $dbu} {
            incr low_trunks
            puts [format "trunk %s has %.1f um of global route below %s" $name [expr {$other / double($dbu)}] \
                [lindex $grade_clock_trunk_layers 0]]
        }
    }
    puts "clock: global route of the trunks, [join [lmap {layer length} [lsort -stride 2 $totals] { format {%s %.1f um} $layer [expr {$length / double($dbu)}] }] {, }]"
    if {$low_trunks} { fail "$low_trunks trunks off [join $grade_clock_trunk_layers { and }] on the global route" }
}
if {$failed} { exit 1 }
puts "check_clock: pass"
