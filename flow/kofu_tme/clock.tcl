source $::env(PLATFORM)/grade/trunks.tcl

# TREE CELLS
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The platform estimates clock wire at 51 ohm/um; the trunks run on M6 and M7.
set_wire_rc -clock -layer [lindex $grade_clock_trunk_layers 0]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net for the build and join
# the register tree afterwards.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

# Each macro joins the leaf net whose register clock pin lies nearest to it.
foreach entry $macro_clock_pins {
    lassign $entry pin root_net
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master]} continue
        set clock_pin [$inst findITerm CLK]
        lassign [$clock_pin getAvgXY] found flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance && [source_port [$clock_pin getNet]] eq [$root_net getName]} {
            set best_distance $distance
            set best [$clock_pin getNet]
        }
    }
    $pin connect $best
}

# TRUNK LAYERS
# Nets that drive only tree buffers are trunks and route on M6 and M7 as
# clock nets. Nets that reach a register, a clock gate or a macro are the
# final level and route as signals.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ni $clock_buffers} {
            $net setSigType SIGNAL
            break
        }
    }
}
set_routing_layers -clock [join $grade_clock_trunk_layers -]
