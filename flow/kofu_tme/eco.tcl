source flow/lib/hold.tcl
source flow/lib/eco_round.tcl
source flow/lib/grt_settings.tcl
set_propagated_clock [all_clocks]

# NAME CLASHES
# A net with the name of an instance makes the Verilog netlist unreadable
# (a wire and a cell of one name) and its nodes in a parasitics file read
# as pins. Run route-03's tree stage named its stand-in buffers and their
# nets alike, so such nets get the suffix _net here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL"} { error "eco: cannot rename $name, ${name}_net exists" }
    $net rename ${name}_net
    incr renamed
}
puts "eco: $renamed nets renamed apart from instances of the same name"

# EXTRACTED TIMING
set eco_spef $build/eco.spef
set start [clock seconds]
eco_parasitics $eco_spef
puts "eco: extraction took [eco_minutes $start] min"
eco_report "before the ECO"

# ROUNDS
# With ECO_ROUNDS at 0 the database stays as routed. A round routes the
# whole block again, and every net's coupling moves with its neighbours, so
# the repairs keep margins for what the reroute gives back. The reroute has
# given back 8 to 25 ps of setup, so the sizing aims at 20 ps and the
# threshold swap takes what is left. Repeaters of the round's own ended up
# to 88 ps at SS behind a 10% slew margin, so the electrical repairs aim at
# 20% (60 ps). Hold is repaired with an 8 ps margin, because the reroute
# takes up to 4.3 ps from the worst input path at FF and the threshold swap
# wants 3 ps at its end. A delay cell goes in only where the endpoint keeps
# 10 ps of setup slack after paying the cell's late delay.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set changed [eco_round $round -spef $eco_spef -setup_margin 20 -hold_margin 8 -hold_setup_margin 10 \
        -slew_margin 20 -hold_slew_margin 20 -max_utilization 70 -setup_iterations 200 \
        -route_iterations $::env(ROUTE_ITERATIONS)]
    if {!$changed} break
}
