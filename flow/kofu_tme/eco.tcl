# ECO ON THE ROUTED DATABASE
# The routed block is timed with parasitics extracted from its wires, at
# both corners. Hold misses that routing brought are mended by delay cells
# ahead of the failing endpoints (flow/lib/hold.tcl with -routed 1): the
# cells already placed stay where they are, the nets whose pins changed lose
# their wires, and detailed routing routes them again. The make variable
# ECO_ROUNDS gives the number of rounds; with 0 the database stays as routed
# and only the extracted timing is reported.
source flow/lib/hold.tcl
set eco_rounds $::env(ECO_ROUNDS)
set eco_spef $build/eco.spef
set_propagated_clock [all_clocks]

# One extraction serves both corners: the kit's extraction rules have one
# process corner.
proc eco_parasitics {} {
    global eco_spef
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $eco_spef
    foreach corner {slow fast} { read_spef -corner $corner $eco_spef }
}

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

eco_parasitics
puts "eco: extracted timing before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

if {$eco_rounds > 0} {
    set added [repair_hold_endpoints -hold_margin 3 -setup_margin 10 -rounds $eco_rounds -prefix eco_hold \
        -routed 1 -parasitics eco_parasitics]
    if {$added} {
        detailed_route -output_drc $build/eco_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
        eco_parasitics
        puts "eco: extracted timing after the ECO"
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -max -digits 1
        report_tns -min -digits 1
    }
}
