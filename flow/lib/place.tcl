source flow/lib/load.tcl
read_stage $build/place_global.odb slow

# PORT BUFFERS
# Every data port gets a buffer of its own beside the pin, so the block's
# timing model sees one known cell at each port, whatever lies behind it.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
set_routing_layers -signal [join $signal_routing_layers -] -clock [join $signal_routing_layers -]
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
# The partial blockages of the pin channels have steered global placement.
# The legalizer treats them as hard and fails in the channels, so they go.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
detailed_placement

# TIMING REPAIR
# Repair swaps LVT for SLVT where sizing and buffering fall short, and the
# cell check holds SLVT to its share.
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_utilization 65
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/place_paths.txt
report_design_area
write_db $build/place.odb
