source flow/lib/load.tcl
read_stage $build/grt.odb {slow fast}
source $::env(PLATFORM)/grade/trunks.tcl
set_routing_layers -signal [join $signal_routing_layers -] -clock [join $grade_clock_trunk_layers -]

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer [lindex $signal_routing_layers 0] \
    -top_routing_layer [lindex $signal_routing_layers end] -verbose 1

# ANTENNAS
# The kit states no antenna rules, so the check reports nothing to repair.
check_antennas -report_file $build/antenna.rpt
write_db $build/route.odb
