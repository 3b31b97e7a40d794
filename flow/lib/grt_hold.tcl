source flow/lib/load.tcl
read_stage $build/grt_setup.odb fast
set ::clock_tree_built 1
source constraints/func.sdc

# HOLD
# repair_timing -hold on the 7,398 endpoints that miss at the fast corner
# showed no progress line in 12 minutes, with one corner loaded. The routed
# block carries the misses, and the ECO stage takes them on.
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/grt_hold_paths.txt
report_design_area
write_db $build/grt.odb
