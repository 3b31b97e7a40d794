if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# GRADE
source grade/aging.tcl
set_max_transition 75 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# SHIFT MODE
# Every scan flop takes its scan input. The 1 is held on the flops' SE pins
# and not on scan_en, because OpenSTA passes no clock edge through a clock
# gate whose SE is held at 1, and every flop behind a gate would go untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
# Both resets stay inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# Both resets stay inactive while the chains shift.
set_case_analysis 1 [get_ports apb_presetn]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean register clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival apb_pclk]

# WEST, EAST AND SCAN PORTS OF CLK
set core_in [get_ports -filter "direction == input" {hdr_* pay_* cmd_* dma_* evt_*}]
set core_out [get_ports -filter "direction == output" {hdr_* pay_* cmd_* dma_* evt_*}]
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4500 $core_out
set_output_delay {*}$core -min 0 $core_out

# NORTH: APB AND CHAIN 0
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[0]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[0]}]
set_input_delay {*}$registers -max 4500 $apb_in
set_input_delay {*}$registers -min 0 $apb_in
set_output_delay {*}$registers -max 4500 $apb_out
set_output_delay {*}$registers -min 0 $apb_out

# SCAN ENABLE
# scan_en is free in this mode and reaches the SE pins of the clock gates of
# both clocks and the scan output gates. The tester changes it only between
# shift and capture, with both clocks stopped, so it has no budget against
# either clock. Its paths are counted from the pin at the mean register clock
# arrival and bounded to one core period, which also covers those into
# apb_pclk.
set_input_delay {*}$core 0 [get_ports scan_en]
set_max_delay 1111 -from [get_ports scan_en]
# Each scan_out is gated by scan_en, and the tester reads the chains only
# after the clocks run again, so the path from scan_en to scan_out is not
# timed. scan_shift_tb checks it with the clocks stopped: every scan_out
# must fall to 0 once scan_en falls.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# CROSSINGS BETWEEN CLK AND APB_PCLK
# Functional crossings remain in the netlist while shifting and keep the same
# one-core-period bound, with no hold check between unrelated clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Hold has no meaning between the asynchronous clocks of the crossings above.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold has no meaning between the asynchronous clocks of the crossings above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
