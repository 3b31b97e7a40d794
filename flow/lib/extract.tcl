read_db $::env(EXTRACT_DB)

# The kit's LEF leaves the cut resistance at zero, so the kit's via values
# are set on the technology before extraction, as sign-off does.
set channel [open $::env(PLATFORM)/setRC.tcl]
set vias [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]]
close $channel
if {![llength $vias]} { error "extract: no via resistance in $::env(PLATFORM)/setRC.tcl" }
foreach {match layer kohm} $vias {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
}

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
