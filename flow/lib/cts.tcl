source flow/lib/load.tcl
source flow/lib/scan.tcl
read_stage $build/place.odb slow
set_routing_layers -signal [join $signal_routing_layers -]
estimate_parasitics -placement

# CLOCK TREE
source $::env(BLOCK_DIR)/clock.tcl
detailed_placement

# Port budgets follow the mean clock arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
source constraints/func.sdc

# SETUP REPAIR
# Setup is judged at SS alone, and a repair with both corners loaded ran
# for over 25 minutes without finishing a pass, so hold follows in a
# session of its own. With propagated clocks a repair step takes about a
# second, so only the worst path of each endpoint group is worked on.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 0 -skip_last_gasp -max_utilization 68
detailed_placement
report_worst_slack -max -digits 1
write_db $build/cts_setup.odb
