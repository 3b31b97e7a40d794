source flow/lib/load.tcl
set corner $::env(VIEW_CORNER)
read_stage $build/final.odb $corner
set ::clock_tree_built 1
source constraints/func.sdc

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $build/views/kofu_tme_$corner.spef

# TIMING MODEL
# Each corner's model is written in a session of its own, since with
# several corners loaded the fast model takes the slow clock to output.
write_timing_model -library_name kofu_tme_$corner $build/views/kofu_tme_$corner.lib

# ABSTRACT AND CONSTRAINTS
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/kofu_tme.lef
    write_sdc -no_timestamp $build/views/kofu_tme.sdc
}
