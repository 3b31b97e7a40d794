# PLAIN FLOPS TO SCAN FLOPS
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} continue
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} { error "scan: no scan twin for $name" }

        # The scan twin has more pins, so the flop is rebuilt under its own name.
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $enable
        incr swapped
    }

    # Every clock gate opens while the chains shift.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] ne $enable} {
            $test_enable disconnect
            $test_enable connect $enable
            incr gates
        }
    }
    puts "scan: $swapped flops swapped, $gates clock gates moved to $scan_enable"
}

# NET TRACING
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# The port behind a clock or enable pin, through clock gates, buffers and
# inverters that repair may have added.
proc source_port {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}

# The flop that drives a data pin, through buffers and inverters.
proc data_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# The nets that a net reaches through buffers and inverters.
proc downstream_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $found} { lappend found $output }
        }
    }
    return $found
}

# A synchronizer's first stage takes a flop of the other clock and feeds one
# flop of its own clock and nothing else, its second stage, which is returned.
# Scan inputs and the scan output gates do not count as loads.
proc second_stage {inst} {
    set clock [source_port [[$inst findITerm CLK] getNet]]
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source eq "" || [source_port [[$source findITerm CLK] getNet]] eq $clock} { return "" }
    set loads {}
    foreach net [downstream_nets [[$inst findITerm QN] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} continue
            if {[drives_scan_output $load]} continue
            lappend loads [list $load [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] != 1} { return "" }
    lassign [lindex $loads 0] second pin
    if {$pin ne "D" || ![string match SDF* [[$second getMaster] getName]]} { return "" }
    if {[source_port [[$second findITerm CLK] getNet]] ne $clock} { return "" }
    return $second
}

proc drives_scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach bterm [[$iterm getNet] getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return 1 }
        }
    }
    return 0
}

# CHAINS BY PLACEMENT
proc stitch_scan_chains {chains chain_zero_clock scan_enable} {
    set block [ord::get_db_block]
    set domain_of {}
    set members {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [source_port [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
        dict set domain_of $inst $clock
        dict lappend members $clock $inst
    }

    # A synchronizer's second stage follows its first in the chain, so the
    # chain adds no load that leaves the synchronizer.
    set follower {}
    set led {}
    foreach inst [dict keys $domain_of] {
        set second [second_stage $inst]
        if {$second eq ""} continue
        dict set follower $inst $second
        dict set led $second 1
    }

    set orders [list [order_chain [dict get $members $chain_zero_clock] 1 $follower $led]]
    set core_flops {}
    dict for {clock flops} $members {
        if {$clock ne $chain_zero_clock} { lappend core_flops {*}$flops }
    }
    lappend orders {*}[order_chain $core_flops [expr {$chains - 1}] $follower $led]

    set enable [[$block findBTerm $scan_enable] getNet]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [lindex $orders $chain]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        connect_scan_output $block $chain $previous $enable
        puts "scan: chain $chain has [llength $order] flops"
    }
}

# Splits flops into count chains of stripes from west to east, each running
# south down its west half and north up its east half.
proc order_chain {flops count follower led} {
    set units {}
    foreach inst $flops {
        if {[dict exists $led $inst]} continue
        set unit [list $inst]
        if {[dict exists $follower $inst]} { lappend unit [dict get $follower $inst] }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $unit]
    }
    set units [lsort -integer -index 0 $units]
    set total [llength $units]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $units $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
        set up [lsort -integer -index 1 [lrange $stripe $middle end]]
        set order {}
        foreach entry [concat $down $up] { lappend order {*}[lindex $entry 2] }
        if {$count == 1} { return $order }
        lappend chains $order
    }
    return $chains
}

# The RTL gates each scan output with the scan enable. The gate's other input
# takes the chain's last flop.
proc connect_scan_output {block chain tail enable} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $port_net]
    if {$driver ne ""} {
        set gate [$driver getInst]
        if {[string match AND2* [[$gate getMaster] getName]]} {
            foreach input {A B} {
                set iterm [$gate findITerm $input]
                if {[$iterm getNet] ne $enable} {
                    $iterm disconnect
                    $iterm connect $tail
                    return
                }
            }
        }
        $driver disconnect
    }
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    set gate [odb::dbInst_create $block $master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $enable
    [$gate findITerm B] connect $tail
    [$gate findITerm Y] connect $port_net
    set tail_flop [[net_driver $tail] getInst]
    $gate setLocation {*}[$tail_flop getLocation]
    $gate setPlacementStatus PLACED
}

# SCAN ENABLE TREE
# Repair strings a net of this fanout into a chain of buffers, so the enable
# gets a tree from the placement instead. Loads are split by recursive
# bisection into groups no larger than the fanout, each driven by a buffer at
# its centroid, and the buffers of one level are the loads of the next.
# The scan output gates stay on the port's own net beside their ports, in
# SLVT, since in func mode the path from scan_en through them to scan_out has
# only what the two port budgets leave of the period (78 ps).
proc buffer_scan_enable {scan_enable leaf_fanout upper_fanout leaf_cell upper_cell root_cell gate_cell} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $scan_enable] getNet]

    # Buffers that placement's repair put on the net go first.
    set loads {}
    set gates {}
    set stale {}
    foreach net [downstream_nets $enable] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match INV* $master]} { error "scan: inverter [[$iterm getInst] getName] on $scan_enable" }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend stale [$iterm getInst]
                continue
            }
            if {[drives_scan_output [$iterm getInst]]} {
                lappend gates $iterm
                continue
            }
            lassign [iterm_center $iterm] x y
            lappend loads [list $x $y $iterm]
        }
    }
    foreach buffer $stale {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    foreach iterm [concat [lmap load $loads { lindex $load 2 }] $gates] {
        if {[$iterm getNet] ne $enable} {
            $iterm disconnect
            $iterm connect $enable
        }
    }
    puts "scan: [llength $stale] buffers taken off $scan_enable, [llength $loads] loads, [llength $gates] output gates"

    # OUTPUT GATES AT THEIR PORTS
    set row_top [expr {[[$block getCoreArea] yMax] - round(0.27 * [$block getDbUnitsPerMicron])}]
    foreach iterm $gates {
        set gate [$iterm getInst]
        set port [lindex [[[$gate findITerm Y] getNet] getBTerms] 0]
        $gate swapMaster [$db findMaster $gate_cell]
        $gate setLocation [[$port getBBox] xMin] $row_top
        $gate setPlacementStatus PLACED
    }

    set level 0
    set fanout $leaf_fanout
    set cell $leaf_cell
    while {[llength $loads] > 1} {
        set master [$db findMaster $cell]
        set buffers {}
        set index 0
        foreach group [bisect_loads $loads $fanout] {
            set name "scan_enable_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $net
            set input [$buffer findITerm A]
            $input connect $enable
            lappend buffers [list $x $y $input]
            incr index
        }
        puts "scan: enable tree level $level has [llength $buffers] buffers"
        set loads $buffers
        set fanout $upper_fanout
        set cell $upper_cell
        incr level
    }

    # ROOT AT THE PORT
    set root [[lindex $loads 0 2] getInst]
    $root swapMaster [$db findMaster $root_cell]
    $root setLocation [[[$block findBTerm $scan_enable] getBBox] xMin] $row_top
}

proc iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of {x y load} at the median of its wider side until every
# group holds at most fanout loads.
proc bisect_loads {loads fanout} {
    if {[llength $loads] <= $fanout} { return [list $loads] }
    set xs [lsort -integer [lmap load $loads { lindex $load 0 }]]
    set ys [lsort -integer [lmap load $loads { lindex $load 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$middle - 1}]] $fanout] \
        [bisect_loads [lrange $sorted $middle end] $fanout]]
}
