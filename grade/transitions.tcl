# Usage: tclsh grade/transitions.tcl PLATFORM_COPY
# Lowers every max_transition in the Liberty copies to the grade's limits.

set platform [lindex $argv 0]
set data_ps 75.0
set clock_ps 50.0

proc read_liberty_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

proc write_liberty_text {path text} {
    file delete $path
    set channel [open $path wb]
    if {[string match *.gz $path]} { zlib push gzip $channel -level 6 }
    puts -nonewline $channel $text
    close $channel
}

# LIBERTY COPIES
set changed 0
set files [glob -nocomplain -directory $platform/lib/NLDM *_LVT_*.lib* *_SLVT_*.lib* *_RVT_*.lib* fakeram*.lib]
foreach path [lsort $files] {
    set text [read_liberty_text $path]
    regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit
    set scale [expr {$unit eq "ns" ? 0.001 : 1.0}]
    set data_limit [expr {$data_ps * $scale}]
    set clock_limit [expr {$clock_ps * $scale}]

    # A pin group is closed by the first brace at its own indent, so the
    # clock attribute may follow its max_transition.
    set lines [split $text \n]
    set output {}
    set pin_start -1
    set pin_indent ""
    set pin_is_clock 0
    set pending {}
    foreach line $lines {
        if {[regexp {^(\s*)pin\s*\(} $line -> indent]} {
            set pin_start [llength $output]
            set pin_indent $indent
            set pin_is_clock 0
            set pending {}
        } elseif {$pin_start >= 0 && [regexp {^\s*clock\s*:\s*true} $line]} {
            set pin_is_clock 1
        } elseif {$pin_start >= 0 && [regexp "^${pin_indent}\}" $line]} {
            set limit [expr {$pin_is_clock ? $clock_limit : $data_limit}]
            foreach index $pending {
                set old [lindex $output $index]
                regexp {max_transition\s*:\s*([0-9.eE+-]+)} $old -> value
                if {$value > $limit} {
                    lset output $index [regsub {([0-9.eE+-]+)\s*;} $old "$limit ;"]
                    incr changed
                }
            }
            set pin_start -1
        }
        if {[regexp {^\s*max_transition\s*:} $line]} {
            if {$pin_start >= 0} {
                lappend pending [llength $output]
            } else {
                regexp {max_transition\s*:\s*([0-9.eE+-]+)} $line -> value
                if {$value > $data_limit} {
                    set line [regsub {([0-9.eE+-]+)\s*;} $line "$data_limit ;"]
                    incr changed
                }
            }
        }
        if {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value] && $value > $data_limit} {
            set line [regsub {([0-9.eE+-]+)\s*;} $line "$data_limit ;"]
            incr changed
        }
        lappend output $line
    }
    write_liberty_text $path [join $output \n]
}

set channel [open $platform/grade/transitions.tcl w]
puts $channel "set grade_data_transition_ps $data_ps"
puts $channel "set grade_clock_transition_ps $clock_ps"
close $channel
puts "transitions: [llength $files] Liberty files, $changed limits lowered to $data_ps ps data and $clock_ps ps clock"
