# Usage: tclsh scripts/run_cases.tcl [FOLDER]
# Every case in FOLDER (tests/cases by default) must make its check fail with
# the expected words.

set build $::env(BUILD)
set openroad [list openroad -no_init -no_splash -threads $::env(THREADS) -exit]
file mkdir $build/cases
set missed 0

set folder [expr {$argc ? [lindex $argv 0] : "tests/cases"}]
foreach case [lsort [glob -nocomplain $folder/*.tcl $folder/*.sdc $folder/*.def]] {
    set name [file rootname [file tail $case]]
    set text [read [set channel [open $case]]][close $channel]
    set log $build/cases/$name.log
    if {[file extension $case] eq ".def"} {
        set failed [catch {exec python3 scripts/check_clock_layers.py $case [file rootname $case].txt >& $log.out}]
        set output [read [set channel [open $log.out]]][close $channel]
        if {$failed && [string first "FAIL trunk" $output] >= 0} {
            puts "case $name: caught (FAIL trunk)"
        } else {
            puts "case $name: MISSED, the check did not fail with \"FAIL trunk\""
            incr missed
        }
        continue
    }
    if {[file extension $case] eq ".sdc"} {
        set mode func
        regexp {set case_mode (\S+)} $text -> mode
        set says "FAIL $mode"
        regexp {set case_says "([^"]+)"} $text -> says
        set command [list env CHECK_DB=$build/place_global.odb CHECK_MODE=$mode CHECK_SDC=$case]
        set script scripts/check_constraints.tcl
    } else {
        regexp {set case_db (\S+)} $text -> source_db
        regexp {set case_check (\S+)} $text -> check
        regexp {set case_says "([^"]+)"} $text -> says
        set bad_db $build/cases/$name.odb
        set damage $build/cases/$name.damage.tcl
        set channel [open $damage w]
        puts $channel "read_db $build/$source_db.odb"
        puts $channel "source $case"
        puts $channel "write_db $bad_db"
        close $channel
        if {[catch {exec {*}$openroad $damage >& $build/cases/$name.damage.log}]} {
            puts "case $name: the damage did not apply, see $build/cases/$name.damage.log"
            incr missed
            continue
        }
        set corner slow
        regexp {set case_corner (\S+)} $text -> corner
        set command [list env CHECK_DB=$bad_db CHECK_CORNER=$corner]
        set script scripts/$check.tcl
    }
    set failed [catch {exec {*}$command {*}$openroad -log $log $script >& $log.out}]
    set output [read [set channel [open $log.out]]][close $channel]
    if {$failed && [string first $says $output] >= 0} {
        puts "case $name: caught ($says)"
    } else {
        puts "case $name: MISSED, the check did not fail with \"$says\""
        incr missed
    }
}
if {$missed} {
    puts "run_cases: $missed cases missed"
    exit 1
}
puts "run_cases: every case caught"
