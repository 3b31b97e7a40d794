source flow/lib/load.tcl
read_stage $build/route.odb {slow fast}
set ::clock_tree_built 1
source constraints/func.sdc
source flow/lib/scan_order.tcl
scan_links_untimed_for_setup

# ECO
source $::env(BLOCK_DIR)/eco.tcl

# THRESHOLD SWAP, FILL AND VIEWS
# The rounds' global routes in this session hook the global router into
# every cell change, and swapping a cell then crashed openroad (signal 11 in
# GlobalRouter::addDirtyNet), or with an incremental route left open, lost
# 568 nets to LVS (route-14). The swap therefore runs in a process that has
# not routed, which then fills the rows and writes the views.
write_db $build/eco.odb
exec openroad -no_init -no_splash -threads 4 -exit -log $build/swap.log \
    flow/lib/swap.tcl >@ stdout 2>@ stderr
