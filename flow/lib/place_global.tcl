source flow/lib/load.tcl
source flow/lib/scan.tcl
read_stage $build/pdn.odb slow

# TIE CELLS
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
}

# GLOBAL PLACEMENT
set_routing_layers -signal [join $signal_routing_layers -] -clock [join $signal_routing_layers -]
set_global_routing_layer_adjustment [join $signal_routing_layers -] $routing_adjustment
global_placement -density $place_density -timing_driven

# SCAN CHAINS
stitch_scan_chains $scan_chains apb_pclk scan_en

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $build/place_global.odb
