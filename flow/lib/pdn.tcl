source flow/lib/load.tcl
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps run on M8 and M9 only. M9 is vertical, so it reaches down to the
# M1 and M2 rails in via stacks and its straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset $m9_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# The default cut pitch puts the V6 cuts of the stacks 34 nm apart, and
# sign-off's deck asks for 45 nm (10,744 markers in route-08). An 80 nm
# pitch then put the 40 nm V8 cuts 40 nm apart against 57 nm (10,746
# markers in route-10), so every stack takes the 114 nm pitch of the
# M8 to M9 arrays (82 nm between V6 cuts, 74 nm between V8 cuts). Three
# cuts a row keep the stacks' pads on M3 near 250 nm. Four cuts at this
# pitch made them 370 nm, and the router of route-11 stalled at 50
# spacing violations against those pads on M3.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 3 -cut_pitch 0.114

# MACRO GRID
# M8 runs parallel to the rails and would cut every rail beneath it from M9,
# so its straps lie over the macros only, where there are no rows. The
# macros' M4 supply bars reach the M9 straps in via stacks.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 3 -cut_pitch 0.114
# pdngen's default cut pitch breaks the M8 to M9 via spacing rule.
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
