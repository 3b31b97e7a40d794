source flow/lib/load.tcl
read_stage $build/route.odb {slow fast}
set ::clock_tree_built 1
source constraints/func.sdc

# ECO
source $::env(BLOCK_DIR)/eco.tcl

# FILL
# Fillers without metal of their own go in after routing, so no wire is
# disturbed. Decap is left out for the same reason.
filler_placement $filler_cells
global_connect
check_placement

# VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
