# Usage: CHECK_DB=build/flow/place_global.odb openroad -exit scripts/check_floorplan.tcl
source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/scan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Each kind of failure prints its first five cases.
proc fail {message {kind ""}} {
    global failures printed
    if {$kind eq ""} { set kind $message }
    if {![info exists printed($kind)]} { set printed($kind) 0 }
    if {[incr printed($kind)] <= 5} { puts "FAIL $message" }
    if {$printed($kind) == 6} { puts "FAIL ... more of: $kind" }
    incr failures
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {$aspect < 1.49 || $aspect > 1.51} { fail [format "die aspect %.3f, not 1.5" $aspect] }

# A placement is legal once every cell stands on a row site.
set fill 0.0
set placed_cells 0
set off_site 0
set row_site [[lindex [$block getRows] 0] getSite]
set site_height [$row_site getHeight]
set site_width [$row_site getWidth]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set fill [expr {$fill + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
    incr placed_cells
    lassign [$inst getLocation] x y
    if {($y - [[$block getCoreArea] yMin]) % $site_height || ($x - [[$block getCoreArea] xMin]) % $site_width} { incr off_site }
}
set utilization [expr {100.0 * $fill / ([um [$core dx]] * [um [$core dy]])}]
set target [expr {100.0 * $target_utilization}]
if {$placed_cells == 0} {
    set stage floorplan
    if {abs($utilization - $target) > 0.5} { fail [format "utilization %.2f%% at floorplan, target %.0f%%" $utilization $target] }
} else {
    set stage [expr {$off_site ? "global" : "legal"}]
    if {$utilization < $target - 0.5} { fail [format "utilization %.2f%% below the floorplan's %.0f%%" $utilization $target] }
}
puts [format "die %.2f x %.2f um, aspect %.3f, utilization %.2f%% (%s)" $die_width $die_height $aspect $utilization $stage]

# MACROS
set core_south [$core yMin]
set core_north [$core yMax]
set banks {}
set link ""
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram_256x128"} { lappend banks $inst }
    if {$name eq "fakeram7_256x32"} { set link $inst }
}
if {[llength $banks] != 8 || $link eq ""} { fail "expected 8 banks and a link macro" }
set upper_bottom $core_north
set lower_top $core_south
# Key banks turn their address pins to the band and descriptor banks their
# read data pins, which lie at the other end of the master's pin edge. A bank
# is flush with its core edge within half an M4 track, by which placement
# moves it to put its pins on the tracks.
set track_snap [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / 2}]
foreach bank $banks {
    set box [$bank getBBox]
    set orient [$bank getOrient]
    if {![$bank isFixed]} { fail "[$bank getName] is not fixed" }
    if {[string match *desc_bank* [$bank getName]]} {
        set band_pins "read data"
        set north_orients {R0 MY}
        set south_orients {R180 MX}
    } else {
        set band_pins address
        set north_orients {R180 MX}
        set south_orients {R0 MY}
    }
    if {[$box yMax] <= $core_north && $core_north - [$box yMax] <= $track_snap} {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
        if {$orient ni $north_orients} { fail "[$bank getName] on the north edge is $orient, its $band_pins pins do not face the band" }
    } elseif {[$box yMin] >= $core_south && [$box yMin] - $core_south <= $track_snap} {
        set lower_top [expr {max($lower_top, [$box yMax])}]
        if {$orient ni $south_orients} { fail "[$bank getName] on the south edge is $orient, its $band_pins pins do not face the band" }
    } else {
        fail "[$bank getName] is not flush with the north or south core edge"
    }
    # The pins are on the master's west edge, so a mirrored macro faces east
    # and must have its partner there across the channel.
    set faces_east [expr {$orient in {R180 MY}}]
    set partner_found 0
    foreach other $banks {
        if {$other eq $bank} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        set channel [expr {$faces_east ? [um [expr {[$other_box xMin] - [$box xMax]}]] : [um [expr {[$box xMin] - [$other_box xMax]}]]}]
        if {abs($channel - $pin_channel) < 0.5} { set partner_found 1 }
    }
    if {!$partner_found} { fail "[$bank getName] ($orient) faces no partner across a $pin_channel um pin channel" }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [concat $banks $link]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "[$macro getName] is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "[$macro getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            fail "[$macro getName] overlaps [$other getName]"
        }
    }
}
if {$link ne ""} {
    set box [$link getBBox]
    if {[$box yMin] < $lower_top || [$box yMax] > $upper_bottom} { fail "link macro is not in the band" }
}
set band [um [expr {$upper_bottom - $lower_top}]]
if {$band < $strip_minimum} { fail "band is $band um" }

# KEEP-OUTS
# Partial blockages steer global placement into leaving the pin channels half
# free. Legalization drops them, and then no cell may enter a macro halo.
if {$stage ne "legal"} {
    set channel_blockages 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr channel_blockages }
    }
    if {$channel_blockages < 4} { fail "$channel_blockages partial blockages, expected one in each of 4 pin channels" }
}

# Global placement may still overlap macros by a few microns, so the halo
# rule waits for a legal placement.
if {$stage eq "legal"} {
    set halo [expr {round($macro_halo * $dbu)}]
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        foreach macro [concat $banks $link] {
            set keepout [$macro getBBox]
            if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
                [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
                incr intruders
            }
        }
    }
    if {$intruders} { fail "$intruders cells inside a macro keep-out" }
}

# PINS
set west_edge [$die xMin]
set east_edge [$die xMax]
set north_edge [$die yMax]
set sides {hdr_* west pay_* west cmd_* east dma_* east evt_* east apb_* north scan_* north clk north rst_n north}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne [lindex $supply_layers end]} { fail "supply pin $name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    set box [$bterm getBBox]
    set actual [expr {[$box xMin] == $west_edge ? "west" : [$box xMax] == $east_edge ? "east" : [$box yMax] == $north_edge ? "north" : "south"}]
    if {$side eq ""} {
        fail "port $name has no side"
    } elseif {$actual ne $side} {
        fail "port $name on the $actual edge, not $side"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < [layer_level [lindex $signal_layers 0]] || $level > [layer_level [lindex $signal_layers end]]} {
                fail "port $name on [[$shape getTechLayer] getName]"
            }
        }
    }
}

# Clock and core reset stand over the gap between the two clusters.
set cluster_edges {}
foreach bank $banks { lappend cluster_edges [[$bank getBBox] xMin] [[$bank getBBox] xMax] }
set cluster_edges [lsort -integer $cluster_edges]
foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    set x [[$bterm getBBox] xCenter]
    set gap_found 0
    foreach {east_of west_of} [lrange $cluster_edges 1 end-1] {
        if {[um [expr {$west_of - $east_of}]] >= $cluster_gap - 0.5 && $x > $east_of && $x < $west_of} { set gap_found 1 }
    }
    if {!$gap_found} { fail "$name is not over the gap between the clusters" }
}

# LAYERS
if {[layer_level [lindex $signal_routing_layers end]] > [layer_level [lindex $signal_layers end]]} {
    fail "signal routing reaches [lindex $signal_routing_layers end]"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
                set layer [[$box getTechLayer] getName]
                if {$layer in $supply_layers} continue
                if {$layer in {M1 M2} && [$box getWireShapeType] eq "FOLLOWPIN"} continue
                fail "[$net getName] strap on $layer"
                break
            }
        }
    }
}

# SUPPLY
# Cells from global placement are off their rows, so supplies are judged on
# the floorplan and on legal placements only.
if {$stage ne "global"} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { fail "$net supply: $message" }
    }
}

# SCAN
set enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QN} $name]} { fail "[$inst getName] is a plain flop" "plain flop" }
    if {[string match ICG* $name] && [source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        fail "clock gate [$inst getName] test enable is not scan_en" "clock gate test enable"
    }
    if {[string match SDF* $name]} {
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { fail "[$inst getName] scan enable is not scan_en" "flop scan enable" }
        lappend scan_flops $inst
    }
}
# Repair may buffer a chain's links, so links are followed through buffers
# and inverters.
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched > 0} {
    set chained 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set clocks {}
        set length 0
        set tail ""
        while {1} {
            set next ""
            set reached [downstream_nets $net]
            foreach reached_net $reached {
                foreach iterm [$reached_net getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
                }
            }
            if {$next eq ""} break
            dict set clocks [source_port [[$next findITerm CLK] getNet]] 1
            set tail $next
            set net [[$next findITerm QN] getNet]
            incr length
            if {$length > [llength $scan_flops]} { fail "chain $chain loops"; break }
        }
        set chained [expr {$chained + $length}]
        set expected [expr {$chain == 0 ? "apb_pclk" : "clk"}]
        if {[dict keys $clocks] ne $expected} { fail "chain $chain holds flops of [dict keys $clocks], not $expected" }
        # The port buffer, and any buffer that repair adds, stands between
        # the scan output gate and the pin.
        set output_driver [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        while {$output_driver ne "" && [regexp {^(BUF|INV|HB)} [[[$output_driver getInst] getMaster] getName]]} {
            set input_net [[[$output_driver getInst] findITerm A] getNet]
            set output_driver [expr {$input_net eq "NULL" ? "" : [net_driver $input_net]}]
        }
        set reaches 0
        if {$output_driver ne ""} {
            foreach iterm [[$output_driver getInst] getITerms] {
                if {[$iterm getNet] in $reached} { set reaches 1 }
            }
        }
        if {!$reaches} { fail "chain $chain does not reach scan_out\[$chain\]" }
        if {$tail ne "" && [second_stage $tail] ne ""} { fail "chain $chain ends on synchronizer first stage [$tail getName]" }
        puts "chain $chain: $length flops"
    }
    if {$chained != [llength $scan_flops]} { fail "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain" }
} else {
    puts "chains not stitched yet: [llength $scan_flops] scan flops"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
