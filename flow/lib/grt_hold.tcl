source flow/lib/load.tcl
read_stage $build/grt_setup.odb {slow fast}
set ::clock_tree_built 1
source constraints/func.sdc
source $::env(PLATFORM)/grade/trunks.tcl
set_routing_layers -signal [join $signal_routing_layers -] -clock [join $grade_clock_trunk_layers -]
set_global_routing_layer_adjustment [join $signal_routing_layers -] $routing_adjustment

# HOLD REPAIR
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -max_utilization 72
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_hold.rpt

# REPORTS
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/grt_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/grt_hold_paths.txt
report_design_area
write_guides $build/route.guide
write_db $build/grt.odb
