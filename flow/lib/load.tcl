source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD)

# The flow keeps scan_en free in func mode, so that hold repair sees the
# scan paths.
set ::flow_scan_enable_free 1
suppress_message STA 1212

proc read_corners {corners} {
    global libs
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach path $libs($corner) { read_liberty -corner $corner $path }
        }
    } else {
        foreach path $libs($corners) { read_liberty $path }
    }
}

# The platform gives M8 and M9 no resistance, which the drop analysis needs.
proc set_parasitics {} {
    source $::env(PLATFORM)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc read_stage {odb corners} {
    global dont_use
    read_db $odb
    read_corners $corners
    set_parasitics
    read_sdc constraints/func.sdc
    set_dont_use $dont_use
    # Every legalisation keeps the block's padding around each cell.
    global detail_padding
    if {[info exists detail_padding]} {
        set_placement_padding -global -left [lindex $detail_padding 0] -right [lindex $detail_padding 1]
    }
}
