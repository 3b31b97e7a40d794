set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# TREE CELLS
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set pin_buffer BUFx16f_ASAP7_75t_L
set gate_cell ICGx8DC_ASAP7_75t_L
set standin_cell BUFx12f_ASAP7_75t_L
set gate_group 20
set gate_span 20
set upper_group 4

# The platform estimates clock wire at 51 ohm/um. Leaf nets route on the
# lower layers and trunks on M6 and M7, so M5 stands for the average.
set_wire_rc -clock -layer M5

# Whether the pin is the clock pin of a register, a scan flop or one of the
# reset synchronizer's flops alike.
proc register_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { return 0 }
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

proc group_center {group} {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    return [list $x $y]
}

# Halves a list of {x y iterm} at the median of its wider side until every
# group holds at most count loads within a box of at most span um a side.
proc split_loads {loads count span} {
    global dbu
    if {![llength $loads]} { return {} }
    set xs [lsort -integer [lmap load $loads { lindex $load 0 }]]
    set ys [lsort -integer [lmap load $loads { lindex $load 1 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] <= $count && max($width, $height) <= $span * $dbu} { return [list $loads] }
    if {[llength $loads] < 2} { return [list $loads] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$middle - 1}]] $count $span] \
        [split_loads [lrange $sorted $middle end] $count $span]]
}

# CLOCK GATE COPIES
# Each gate drives its registers directly, so a gate is copied for each
# group of nearby registers, and every gate and copy stands at the centre of
# its group. Global placement sees no clock net and leaves a gate beside its
# enable logic, and in run place-07 24 gates of the context table stood 30 um
# from their registers. A gate that clocks other gates gets separate copies
# for them, which hang one level higher in the tree after the build.
set gate_copies 0
set upper_gates {}
# Inner gates go first, so that their copies are among the outer gate's loads.
set inner_gates {}
set outer_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend inner_gates $inst
    } else {
        lappend outer_gates $inst
    }
}
foreach gate [concat $inner_gates $outer_gates] {
    set output [[$gate findITerm GCLK] getNet]
    set registers {}
    set inner {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [iterm_center $iterm] x y
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend inner [list $x $y $iterm]
        } else {
            lappend registers [list $x $y $iterm]
        }
    }
    set groups {}
    foreach group [split_loads $registers $gate_group $gate_span] { lappend groups [list 0 $group] }
    foreach group [split_loads $inner $upper_group $gate_span] { lappend groups [list 1 $group] }
    set index 0
    foreach entry $groups {
        lassign $entry upper group
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
            set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            [$copy findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        if {$upper} { lappend upper_gates [$copy getName] }
        $copy setLocation {*}[group_center $group]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "clock: $gate_copies clock gate copies, [llength $upper_gates] of them for gates below a gate"

# GATE LEVEL FOR UNGATED REGISTERS
# Ungated registers are grouped the same way, and each SRAM clock pin is a
# group of its own. Each group hangs on a clock gate cell for the build, so
# that the builder sees one kind of sink at one level. The stand-in gates
# become buffers afterwards.
#
# The descriptor banks are clocked earlier, from higher in the tree. Their
# read data feeds the descriptor update, which missed by up to 96 ps at
# placement (runs route-05 and synth-03), while their inputs come straight
# from registers with over 250 ps to spare.
set early_macros *desc_bank*
set early_levels 2
set standins {}
set early_taps {}
set index 0
foreach clock {clk apb_pclk} {
    set net [[$block findBTerm $clock] getNet]
    set groups {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            lappend groups [list [list $x $y $iterm]]
        } elseif {[register_clock_pin $iterm]} {
            lassign [iterm_center $iterm] x y
            lappend loads [list $x $y $iterm]
        }
    }
    lappend groups {*}[split_loads $loads $gate_group $gate_span]
    foreach group $groups {
        set load [[lindex $group 0 2] getInst]
        set name clock_leaf_delay_$index
        if {[[$load getMaster] isBlock] && [string match $early_macros [$load getName]]} {
            # A name of its own keeps the stand-in out of the leaf balance.
            set name clock_early_tap_$index
            lappend early_taps $name
        }
        set gate [odb::dbInst_create $block [$db findMaster $gate_cell] $name]
        # The net's name differs from the cell's, since a parasitics file
        # cannot tell a net's node from an instance's pin of the same name.
        set output [odb::dbNet_create $block clock_leaf_delay_net_$index]
        $output setSigType CLOCK
        [$gate findITerm CLK] connect $net
        [$gate findITerm GCLK] connect $output
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $output
        }
        $gate setLocation {*}[group_center $group]
        $gate setPlacementStatus PLACED
        lappend standins $name
        incr index
    }
}
puts "clock: [llength $standins] stand-in gates for ungated registers and SRAM clock pins"

# GATE SIZE
# Every gate starts as the strongest of its family, and the leaf balance
# below sizes it down to its load.
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    $gate swapMaster [$db findMaster $gate_cell]
}
detailed_placement

# The copies load each enable net several times over, and the core reset
# reaches every enable, so those nets are buffered again.
estimate_parasitics -placement
repair_design
detailed_placement

# TREE
# The builder would give each gate's registers a tree of their own, so the
# gate outputs are left out of the build. They go to the builder as database
# nets, since set_cts_config -skip_nets matches names as patterns and the
# copies' names hold brackets.
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    cts::set_skip_clock_nets [[$gate findITerm GCLK] getNet]
}

# The builder's H-tree stops at regions of up to 15 leaf buffers unless a
# fanout limit is set, and such regions gave nets of 60 um with 96 ps of
# slew at SS, so a limit of 8 holds for the build alone and is lifted again
# after it. Dummy loads are left out, since the builder finds no layout for
# the inverter that it picks with both corners loaded (CTS-0118).
set_max_fanout 8 [current_design]
clock_tree_synthesis -root_buf $pin_buffer -tree_buf $pin_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 4 -sink_clustering_max_diameter 15 \
    -sink_clustering_buffer $clock_root_buffer -dont_use_dummy_load
set_max_fanout 100000 [current_design]

write_db $build/cts_tree.odb

# STAND-IN BUFFERS
foreach name $standins {
    set gate [$block findInst $name]
    set input [[$gate findITerm CLK] getNet]
    set output [[$gate findITerm GCLK] getNet]
    set location [$gate getLocation]
    odb::dbInst_destroy $gate
    set buffer [odb::dbInst_create $block [$db findMaster $standin_cell] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

# GATES BELOW A GATE
# A register behind two gates would come one gate delay late. The outer
# gate's copies for inner gates move from their leaf net to the net above
# it, so that the outer gate stands in for the leaf buffer.
foreach name $upper_gates {
    set pin [[$block findInst $name] findITerm CLK]
    set leaf [[net_driver [$pin getNet]] getInst]
    set above [[$leaf findITerm A] getNet]
    $pin disconnect
    $pin connect $above
}

# EARLY SRAM CLOCKS
# Every bank is tapped at one depth from the clock port, the deepest bank's
# leaf less early_levels. The builder can leave one bank's stand-in a buffer
# nearer the root than the others, and a lift counted from each stand-in kept
# that difference (route-19's u_desc_bank1 led by 91.1 ps at SS).
set tap_paths {}
foreach name $early_taps {
    set net [[[$block findInst $name] findITerm A] getNet]
    set path [list $net]
    while {[set driver [net_driver $net]] ne ""} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        lappend path $net
    }
    lappend tap_paths $name $path
}

set tap_depth 0
foreach {name path} $tap_paths {
    set tap_depth [expr {max($tap_depth, [llength $path] - 1 - $early_levels)}]
}

# The stand-ins that share a tap net get a chain of early_chain buffers of
# their own, hung that many levels above the tap net, so that they keep the
# tap's stage count while the wire to them is cut into equal parts. The
# banks' clock pins lie on the north and south edges, up to 125 um from the
# tree buffer two levels above their tap net, and hung on the tree net
# itself they stretch it to the edge.
set early_chain 2
set chains {}
foreach {name path} $tap_paths {
    set levels [expr {max(0, [llength $path] - 1 - $tap_depth)}]
    set tap_net [lindex $path $levels]
    set source_level [expr {min($levels + $early_chain, [llength $path] - 2)}]
    dict lappend chains [$tap_net getName] [list $name [lindex $path $source_level] [expr {$source_level - $levels}]]
    puts "clock: $name tapped at the depth of [$tap_net getName], $levels above its leaf and $tap_depth below the port"
}

# The stand-ins leave their tap nets until the chains are built, so that
# the move below does not draw the tree buffers towards the edges.
foreach name $early_taps {
    [[$block findInst $name] findITerm A] disconnect
}

# TREE BUFFERS NEAR THEIR LOADS
# The builder stands each buffer at the centre of its region, and where the
# registers are sparse the loads can lie far off. In route-15,
# clkbuf_6_47__f_clk at (62, 151) um drove six leaf buffers at x 79 to 85 um
# and y 210 to 233 um, 63 ps of slew on the global route, and the slow net
# splits after the global route then chained up the tree to a 126 um net.
# Such a buffer moves from its driver towards the centre of its loads, to
# where its input wire and its longest output wire are about equal. Levels
# go from the root down, so that each buffer sees where its driver went.
set moved_buffers 0
set level_nets [list [[$block findBTerm clk] getNet]]
while {[llength $level_nets]} {
    set next_nets {}
    foreach net $level_nets {
        set source [net_driver $net]
        if {$source eq ""} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set source_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set source_y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [iterm_center $source] source_x source_y
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set buffer [$iterm getInst]
            if {![string match clkbuf_* [$buffer getName]]} continue
            set output [[$buffer findITerm Y] getNet]
            lappend next_nets $output
            set loads {}
            foreach load [$output getITerms] {
                if {[$load getIoType] eq "INPUT"} { lappend loads [concat [iterm_center $load] $load] }
            }
            if {![llength $loads]} continue
            lassign [group_center $loads] center_x center_y
            lassign [iterm_center $iterm] buffer_x buffer_y
            set spread 0
            set reach 0
            foreach load $loads {
                lassign $load x y
                set spread [expr {max($spread, abs($x - $center_x) + abs($y - $center_y))}]
                set reach [expr {max($reach, abs($x - $buffer_x) + abs($y - $buffer_y))}]
            }
            set before [expr {max(abs($buffer_x - $source_x) + abs($buffer_y - $source_y), $reach)}]
            set way [expr {abs($center_x - $source_x) + abs($center_y - $source_y)}]
            if {$way == 0} continue
            set step [expr {min($way, max(0, ($way + $spread) / 2))}]
            set after [expr {max($step, $way - $step + $spread)}]
            if {$before - $after < 10 * $dbu} continue
            set x [expr {round($source_x + ($center_x - $source_x) * double($step) / $way)}]
            set y [expr {round($source_y + ($center_y - $source_y) * double($step) / $way)}]
            set master [$buffer getMaster]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            puts [format "clock: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, longest wire %.1f to %.1f um" \
                [$buffer getName] [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
            incr moved_buffers
        }
    }
    set level_nets $next_nets
}
puts "clock: $moved_buffers tree buffers moved towards their loads"

# EARLY CHAINS
# Each chain starts with a twin of the tree buffer that drives its source
# net, beside that buffer and on the same input net, and the chain is built
# after the move above. Hung on the source net itself, a chain loads the
# tree buffer with a branch of about 40 um and draws it towards the edge,
# so every register below that buffer is clocked later than its twins in
# the other quarters. The twin drives one buffer, so the smaller root
# buffer cell serves.
set chain_index 0
dict for {tap_name members} $chains {
    lassign [lindex $members 0] name source_net length
    set tree_buffer [[net_driver $source_net] getInst]
    lassign [iterm_center [$tree_buffer findITerm Y]] source_x source_y
    set pins [lmap member $members { [$block findInst [lindex $member 0]] findITerm A }]
    lassign [group_center [lmap pin $pins { iterm_center $pin }]] center_x center_y

    set net [[$tree_buffer findITerm A] getNet]
    for {set step 0} {$step <= $length} {incr step} {
        set master [$db findMaster [expr {$step == 0 ? $clock_root_buffer : $pin_buffer}]]
        set buffer [odb::dbInst_create $block $master clock_early_buffer_${chain_index}_$step]
        set output [odb::dbNet_create $block clock_early_net_${chain_index}_$step]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set fraction [expr {double($step) / ($length + 1)}]
        set x [expr {round($source_x + ($center_x - $source_x) * $fraction)}]
        set y [expr {round($source_y + ($center_y - $source_y) * $fraction)}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set net $output
    }
    foreach pin $pins {
        $pin connect $net
    }
    puts [format "clock: %s fed by a twin of %s and a chain of %d buffers from (%.1f, %.1f) um to (%.1f, %.1f) um" \
        [join [lmap member $members { lindex $member 0 }] ", "] [$tree_buffer getName] $length \
        [expr {$source_x / double($dbu)}] [expr {$source_y / double($dbu)}] \
        [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
    incr chain_index
}

# Netlist edits outside the repair commands leave the parasitics estimate
# stale, and the next repair command then stops (EST-0104).
estimate_parasitics -placement

# ROOT BUFFER
# The clock pin sits on the north edge over the gap between the clusters.
# A buffer right below it drives the trunk down the gap to the tree's root.
# That trunk runs about 120 um to the root of clk, which gave 54.5 ps of
# slew at SS on the global route, so a trunk longer than 60 um gets a
# second buffer halfway.
foreach clock {clk apb_pclk} {
    set port [$block findBTerm $clock]
    set pin_box [$port getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    set y [expr {[[$block getCoreArea] yMax] / 1000.0 - 2.0}]
    set root [sta::sta_to_db_inst [insert_buffer -buffer_cell $pin_buffer -net $clock -location [list $x $y] \
        -buffer_name ${clock}_root_buffer -net_name ${clock}_trunk]]
    set trunk [[$root findITerm Y] getNet]
    foreach iterm [$trunk getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set length [expr {abs($load_x / 1000.0 - $x) + abs($load_y / 1000.0 - $y)}]
        if {$length <= 60.0} continue
        insert_buffer -buffer_cell $pin_buffer -net [$trunk getName] \
            -location [list [expr {($x + $load_x / 1000.0) / 2}] [expr {($y + $load_y / 1000.0) / 2}]] \
            -buffer_name ${clock}_trunk_buffer -net_name ${clock}_trunk_lower
        break
    }
}
detailed_placement

# LEAF BALANCE
source flow/lib/balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_inner_sinks clk $clock_root_buffer
detailed_placement
estimate_parasitics -placement
balance_gate_level -clock clk -limit 4
balance_gate_sizes -clock clk
detailed_placement
estimate_parasitics -placement
lassign [balance_medians clk] gated ungated
puts [format "clock: median arrival %.1f ps behind gates, %.1f ps ungated" $gated $ungated]
