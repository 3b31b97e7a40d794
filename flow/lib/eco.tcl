source flow/lib/load.tcl
read_stage $build/route.odb {slow fast}
set ::clock_tree_built 1
source constraints/func.sdc
source flow/lib/scan_order.tcl
scan_links_untimed_for_setup

# ECO
source $::env(BLOCK_DIR)/eco.tcl

# The threshold swap runs in a process that has not routed
# (flow/lib/swap.tcl), since the rounds' incremental global routes hook the
# global router into every later cell change of this session.
write_db $build/eco.odb
