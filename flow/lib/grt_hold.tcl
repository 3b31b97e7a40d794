source flow/lib/load.tcl
# Hold is repaired with the fast corner alone, where most of the misses lie,
# because the repair with both corners loaded did not end within 45 minutes.
read_stage $build/grt_setup.odb fast
set ::clock_tree_built 1
source constraints/func.sdc
source $::env(PLATFORM)/grade/trunks.tcl
set_routing_layers -signal [join $signal_routing_layers -] -clock [join $grade_clock_trunk_layers -]
set_global_routing_layer_adjustment [join $signal_routing_layers -] $routing_adjustment

# HOLD REPAIR
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 5 -max_utilization 72
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_hold.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/grt_hold_paths.txt
report_design_area
write_guides $build/route.guide
write_db $build/grt.odb
