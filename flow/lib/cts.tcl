source flow/lib/load.tcl
source flow/lib/scan.tcl
read_stage $build/place.odb {slow fast}
estimate_parasitics -placement

# CLOCK TREE
source $::env(BLOCK_DIR)/clock.tcl

# Port budgets follow the mean clock arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
source constraints/func.sdc

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build/cts.odb
