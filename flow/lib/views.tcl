source flow/lib/load.tcl
set views $build/views
set step $::env(VIEW_STEP)

# The views follow sign-off's func mode, in which scan_en is held low.
set ::flow_scan_enable_free 0

# The block setup names the slow and fast corners only.
set libs(typical) [string map {_SS_ _TT_} $libs(slow)]
array set corner_tags {slow SS typical TT fast FF}
foreach path $libs(typical) {
    if {![file exists $path]} { error "views: no typical library $path" }
}

# GRADE DERATES
# The factors are read from the grade's own script, so the models follow any
# change to it. A derate that a library or parasitics copy cannot carry stops
# the run.
proc grade_derates {} {
    set reader [interp create]
    $reader eval {
        set ::found {}
        proc get_lib_cells {patterns} { return macros }
        proc set_timing_derate {args} {
            set words $args
            set target cells
            if {[lindex $words end] eq "macros"} {
                set target macros
                set words [lrange $words 0 end-1]
            }
            set factor [lindex $words end]
            set words [lrange $words 0 end-1]
            set side [expr {"-late" in $words ? "late" : "early"}]
            set kind [expr {"-net_delay" in $words ? "nets" : $target}]
            if {[lsort $words] ni [list [lsort "-$side -cell_delay"] [lsort "-$side -net_delay"]]} {
                error "views: the grade's derate '$args' cannot be carried by the model views"
            }
            dict set ::found $kind $side $factor
        }
    }
    $reader eval [list source grade/aging.tcl]
    set found [$reader eval { set ::found }]
    interp delete $reader
    foreach kind {cells nets macros} {
        foreach side {early late} {
            if {![dict exists $found $kind $side]} { error "views: grade/aging.tcl sets no $side derate on $kind" }
        }
    }
    return $found
}
set derates [grade_derates]
puts "views: grade derates $derates"
file mkdir $views/work

if {$step eq "layout"} {
    read_db $build/final.odb
    set block [ord::get_db_block]

    # NETLISTS
    # Fillers carry no logic, so both netlists leave them out. Taps are kept
    # where the supplies are written.
    set fillers {}
    set taps {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            switch [$master getType] {
                CORE_SPACER { lappend fillers [$master getName] }
                CORE_WELLTAP { lappend taps [$master getName] }
            }
        }
    }
    write_verilog -remove_cells [concat $fillers $taps] $views/kofu_tme.v
    write_verilog -include_pwr_gnd -remove_cells $fillers $views/kofu_tme_pg.v

    # ABSTRACT
    # M8 carries the macro straps and a via landing under every M9 strap at
    # each rail, so the chip routes nothing over the block below M9. The
    # obstructions cover M1 to M8 over the whole outline, and M9 holds only
    # the supply pins.
    write_abstract_lef -bloat_occupied_layers $views/work/abstract.lef
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
    set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
    set channel [open $views/work/abstract.lef]
    set lines [split [read $channel] \n]
    close $channel
    set abstract {}
    set in_obstruction 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obstruction 1
            lappend abstract $line
            foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
                lappend abstract "    LAYER $layer ;" "     RECT  0 0 $width $height ;"
            }
            continue
        }
        if {$in_obstruction} {
            if {[string trim $line] eq "END"} {
                set in_obstruction 0
                lappend abstract $line
            }
            continue
        }
        lappend abstract $line
        # A mirror keeps each pin along its layer's direction, a rotation would not.
        if {[regexp {^\s*SIZE } $line]} { lappend abstract "  SYMMETRY X Y ;" }
    }
    if {[lsearch -exact [lmap line $abstract {string trim $line}] OBS] < 0} { error "views: the abstract has no OBS section" }
    set channel [open $views/kofu_tme.lef w]
    puts -nonewline $channel [join $abstract \n]
    close $channel

    # PARASITICS
    # Sign-off extracts with its own via resistances. They equal the
    # platform's up to V8 and add V9, which the platform leaves at 0, so they
    # are set here too and the SPEF is the one that sign-off times.
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/kofu_tme.spef

    # write_timing_model sets the SDC's derates aside, so the model sessions
    # read copies of the wires and libraries that carry them instead.
    foreach side {early late} {
        exec python3 scripts/views_derate.py spef [dict get $derates nets $side] \
            $views/kofu_tme.spef $views/work/$side.spef >@ stdout
    }
} elseif {$step eq "constraints"} {
    # CONSTRAINTS FOR THE BOUNDARY
    # With the clocks ideal, every budget is written against its clock at
    # the port, and no constraint names a pin inside the block.
    set mode $::env(VIEW_MODE)
    read_db $build/final.odb
    read_corners slow
    set ::clock_tree_built 0
    source constraints/$mode.sdc

    # Inside the block shift mode holds the scan flops' SE pins, so that the
    # flops behind the clock gates are timed. At the boundary the same state
    # is scan_en at 1.
    if {$mode eq "shift"} {
        unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
        unset_path_exceptions -setup -from [get_ports scan_en]
        set_case_analysis 1 [get_ports scan_en]
    }
    write_sdc -no_timestamp $views/kofu_tme_$mode.sdc
} elseif {$step eq "model"} {
    set corner $::env(VIEW_CORNER)
    set tag $corner_tags($corner)
    read_db $build/final.odb

    # DERATED LIBRARIES
    file mkdir $views/work/$tag
    foreach path $libs($corner) {
        set kind [expr {[string match *fakeram* [file tail $path]] ? "macros" : "cells"}]
        foreach side {early late} flag {-min -max} {
            set copy $views/work/$tag/${side}_[file tail $path]
            exec python3 scripts/views_derate.py liberty $side [dict get $derates $kind $side] $path $copy >@ stdout
            read_liberty $flag $copy
        }
    }
    read_spef -min $views/work/early.spef
    read_spef -max $views/work/late.spef

    # MODEL CONSTRAINTS
    # write_timing_model counts the clock port's driving cell into every arc,
    # so the drivers are left out here. The derates are dropped too, since
    # the copies above carry them.
    set ::clock_tree_built 1
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
    source constraints/func.sdc
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    unset_timing_derate

    # TIMING FOR THE LOG
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min

    # MODEL
    write_timing_model -library_name kofu_tme_$tag $views/kofu_tme_$tag.lib

    # SUPPLY PINS
    # write_timing_model lists VDD and VSS as signal inputs, so they are
    # turned into supply pins at the library's own voltage.
    set channel [open $views/kofu_tme_$tag.lib]
    set model [read $channel]
    close $channel
    if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $model -> indent volts]} {
        error "views: kofu_tme_$tag.lib has no nom_voltage"
    }
    regsub {\n\s*nom_voltage\s*:[^\n]*} $model "&\n${indent}voltage_map (VDD, $volts);\n${indent}voltage_map (VSS, 0.0);" model
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
        if {![regsub $pattern $model $replacement model]} { error "views: kofu_tme_$tag.lib has no $supply input to turn into a supply pin" }
    }

    # The writer gives the sum of the cell areas without a closing
    # semicolon. The chip counts the block by its outline.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    if {![regsub {\n(\s*)area : [0-9.]+ *;?} $model "\n\\1area : $outline;" model]} { error "views: kofu_tme_$tag.lib has no cell area" }
    set channel [open $views/kofu_tme_$tag.lib w]
    puts -nonewline $channel $model
    close $channel
} else {
    error "views: unknown VIEW_STEP $step"
}
