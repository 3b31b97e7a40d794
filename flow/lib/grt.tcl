source flow/lib/load.tcl
read_stage $build/cts.odb slow
set ::clock_tree_built 1
source constraints/func.sdc
source $::env(PLATFORM)/grade/trunks.tcl

# GLOBAL ROUTE
# Nets above the final buffer level of each tree keep to the trunk layers.
set_routing_layers -signal [join $signal_routing_layers -] -clock [join $grade_clock_trunk_layers -]
# At placement's adjustment of 0.25 the router needed about 200 extra
# iterations and 38 minutes to clear its overflow. At 0.10 the same tree
# routed without overflow in 44 s, with 18% of the tracks used.
set grt_adjustment 0.10
set_global_routing_layer_adjustment [join $signal_routing_layers -] $grt_adjustment
global_route -congestion_report_file $build/congestion.rpt

# ELECTRICAL REPAIR
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt

# SETUP REPAIR
# As after the tree, setup is repaired at SS alone and hold in a session
# with both corners.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
write_db $build/grt_setup.odb
