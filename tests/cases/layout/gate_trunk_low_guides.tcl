set case_db grt
set case_check check_clock
set case_says "trunks off M6 and M7 on the global route"

# The global route of a leaf net that drives clock gates alone moves from M6
# and M7 down to M4 and M5 in the same boxes. Its pin access stacks then end
# on M4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set gates 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates } else { incr others }
    }
    if {$gates < 2 || $others} continue
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {M6 M7}} continue
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    if {$length > 10 * $dbu} break
}
puts "case: [$net getName], $gates clock gates, [expr {$length / double($dbu)}] um of guides on M6 and M7"

set lower {M6 M4 M7 M5}
foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via [[$guide getViaLayer] getName]
    if {$layer in {M4 M5}} {
        odb::dbGuide_destroy $guide
    } elseif {$layer in {M6 M7}} {
        set moved [odb::dbGuide_create $net [$tech findLayer [dict get $lower $layer]] \
            [$tech findLayer [dict get $lower $via]] [$guide getBox] 0]
        $moved setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
    }
}
