source flow/lib/load.tcl
read_stage $build/cts.odb {slow fast}
set ::clock_tree_built 1
source constraints/func.sdc
source $::env(PLATFORM)/grade/trunks.tcl

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_routing_layers -] -clock [join $grade_clock_trunk_layers -]
set_global_routing_layer_adjustment [join $signal_routing_layers -] $routing_adjustment
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer [lindex $signal_routing_layers 0] \
    -top_routing_layer [lindex $signal_routing_layers end]
write_db $build/route.odb
