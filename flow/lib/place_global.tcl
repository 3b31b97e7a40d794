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
# The scan enable gets its own tree once the flops are placed. Until then
# placement neither buffers it nor weighs its unbuffered paths.
set_dont_touch [get_nets scan_en]
set_false_path -from [get_ports scan_en]
global_placement -density $place_density -timing_driven \
    -pad_left [lindex $global_padding 0] -pad_right [lindex $global_padding 1]
unset_path_exceptions -from [get_ports scan_en]
unset_dont_touch [get_nets scan_en]

# SCAN CHAINS
stitch_scan_chains $scan_chains apb_pclk scan_en

# SCAN ENABLE TREE
buffer_scan_enable scan_en 32 4 BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L AND2x2_ASAP7_75t_SL

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $build/place_global.odb
