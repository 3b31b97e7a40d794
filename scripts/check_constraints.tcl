# Usage: CHECK_DB=build/flow/place_global.odb CHECK_MODE=func [CHECK_SDC=FILE] openroad -exit scripts/check_constraints.tcl
source flow/lib/load.tcl
set ::flow_scan_enable_free 0
read_db $::env(CHECK_DB)
read_corners slow
set_parasitics
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]

# Asynchronous inputs that the constraints bound by set_max_delay alone.
set asynchronous_inputs {rst_n apb_presetn}

# Every object query in the constraints must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
    rename $command query_$command
    proc $command {args} [format {
        set found [query_%1$s {*}$args]
        if {![llength $found]} { error "constraints: %1$s $args matches nothing" }
        return $found
    } $command]
}
if {[catch {source $sdc} message]} {
    puts "FAIL $mode: $message"
    exit 1
}

set failures 0
foreach issue [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $issue 1 end]
    if {[string match "*set_input_delay*" [lindex $issue 0]]} {
        set objects [lmap object $objects { expr {$object in $asynchronous_inputs ? [continue] : $object} }]
    }
    if {![llength $objects]} continue
    puts "FAIL $mode: [lindex $issue 0]"
    foreach object [lrange $objects 0 9] { puts "  $object" }
    incr failures
}
if {$failures} {
    puts "check_constraints $mode: $failures failures"
    exit 1
}
puts "check_constraints $mode: pass"
