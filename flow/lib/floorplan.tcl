source flow/lib/load.tcl
source flow/lib/scan.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_corners slow
read_verilog $build/synth.v
link_design $design
set_parasitics
read_sdc constraints/func.sdc
set_dont_use $dont_use

# SCAN FLOPS
swap_scan_flops scan_en

# OUTLINE, MACROS, PINS AND TAPS
source $::env(BLOCK_DIR)/floorplan.tcl

# CHECKS
check_setup
report_design_area
write_db $build/floorplan.odb
