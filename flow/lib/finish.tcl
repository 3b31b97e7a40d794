source flow/lib/load.tcl
read_stage $build/route.odb {slow fast}
source $::env(BLOCK_DIR)/eco.tcl

# FILL
filler_placement [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L]
global_connect
check_placement

# VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
