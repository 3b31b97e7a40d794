set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc master_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# CELL AND MACRO AREA
# Scan flops are already in, so the utilization counts their size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [master_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $inst]}]
    }
}

# MACROS BY QUERY
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set key_banks [find_macros fakeram_256x128 *key_bank*]
set descriptor_banks [find_macros fakeram_256x128 *desc_bank*]
set link_macro [find_macros fakeram7_256x32 *link*]
if {[llength $key_banks] != 4 || [llength $descriptor_banks] != 4 || [llength $link_macro] != 1} {
    error "floorplan: expected 4 key banks, 4 descriptor banks and 1 link macro, found [llength $key_banks], [llength $descriptor_banks] and [llength $link_macro]"
}
set bank_width [microns [[[lindex $key_banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $key_banks 0] getMaster] getHeight]]
set link_width [microns [[$link_macro getMaster] getWidth]]
set link_height [microns [[$link_macro getMaster] getHeight]]
set cluster_width [expr {2 * $bank_width + $pin_channel}]
set row_height 0.27
set site_width 0.054

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# A cluster is two mirrored pairs facing across their pin channel. Lower
# macros sit on the south core edge and upper ones on the north edge.
# The key banks turn their address, enable and clock pins to the band, for
# the block walk. The descriptor banks turn their read data pins to it, since
# the update adds behind the read. With its address pins at the band, the
# read data of route-10 crossed 100 um from the far ends of the cluster and
# took up to 250 ps to reach the update logic.
proc place_cluster {banks x core_south core_north band_pins} {
    global bank_width bank_height pin_channel
    lassign $banks upper_west upper_east lower_west lower_east
    set east_x [expr {$x + $bank_width + $pin_channel}]
    set upper_y [expr {$core_north - $bank_height}]
    if {$band_pins eq "address"} {
        lassign {R180 MX MY R0} upper_west_orientation upper_east_orientation lower_west_orientation lower_east_orientation
    } else {
        lassign {MY R0 R180 MX} upper_west_orientation upper_east_orientation lower_west_orientation lower_east_orientation
    }
    place_bank $upper_west $x $upper_y $upper_west_orientation $core_north
    place_bank $upper_east $east_x $upper_y $upper_east_orientation $core_north
    place_bank $lower_west $x $core_south $lower_west_orientation $core_north
    place_bank $lower_east $east_x $core_south $lower_east_orientation $core_north
}

# place_macro moves a macro so that its pins sit on the routing tracks. For
# the descriptor banks' orientations that is 24 nm up, which takes the upper
# pair out of the core, so such a bank goes down by twice the overshoot and
# ends 24 nm inside the edge.
proc place_bank {bank x y orientation core_north} {
    global dbu
    set north [expr {round($core_north * $dbu)}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
    set overshoot [expr {[[$bank getBBox] yMax] - $north}]
    if {$overshoot <= 0} return
    $bank setPlacementStatus NONE
    place_macro -macro_name [$bank getName] -location [list $x [expr {$y - 2.0 * $overshoot / $dbu}]] -orientation $orientation
    if {[[$bank getBBox] yMax] > $north} { error "floorplan: [$bank getName] leaves the core after the track snap" }
}

# OUTLINE
# The die is fixed at RTL freeze (run place-06), 1.5 times as tall as wide.
# The strips take what the clusters leave.
proc build_floorplan {} {
    global die_width die_height core_margin site row_height site_width
    global west_strip east_strip cluster_gap cluster_width pin_channel bank_width bank_height
    global key_banks descriptor_banks link_macro link_width link_height link_gap strip_minimum
    global macro_halo tap_cell tap_distance platform outline

    set core_west [snap $core_margin $site_width]
    set core_south [snap $core_margin 0.432]
    set core_east [expr {$die_width - $core_west}]
    set core_north [expr {$die_height - $core_south}]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_west $core_south $core_east $core_north] -site $site
    source $platform/openRoad/make_tracks.tcl

    set core_width [expr {$core_east - $core_west}]
    set spare [expr {$core_width - 2 * $cluster_width - $cluster_gap}]
    set west [expr {$spare * $west_strip / ($west_strip + $east_strip)}]
    set east [expr {$spare - $west}]
    set band [expr {$core_north - $core_south - 2 * $bank_height}]
    foreach {label width} [list "west strip" $west "east strip" $east band $band "cluster gap" $cluster_gap "pin channel" $pin_channel] {
        if {$width < $strip_minimum} { error "floorplan: $label is [format %.1f $width] um, below $strip_minimum um" }
    }

    # MACROS
    set key_x [snap [expr {$core_west + $west}] $site_width]
    set descriptor_x [snap [expr {$key_x + $cluster_width + $cluster_gap}] $site_width]
    place_cluster $key_banks $key_x $core_south $core_north address
    place_cluster $descriptor_banks $descriptor_x $core_south $core_north data

    # The link macro sits in the band just west of the mouths of the key
    # channels, mirrored so that its pins face them across a gap of 2 um.
    # Placed in the mouths (route-05), it left the key banks' pin nets only a
    # 13 um gap to turn into the band, and the first global route found one
    # cell 199 tracks over there.
    set link_x [snap [expr {$key_x + $bank_width - $link_gap - $link_width}] $site_width]
    set link_y [expr {$core_south + $bank_height + ($band - $link_height) / 2.0}]
    place_macro -macro_name [$link_macro getName] -location [list $link_x $link_y] -orientation MY

    # TAPS
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

    set outline [dict create die_width $die_width die_height $die_height core_west $core_west \
        core_south $core_south core_east $core_east core_north $core_north \
        key_x $key_x descriptor_x $descriptor_x west $west east $east band $band]
}

proc tap_cells {} {
    global tap_cell
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} { lappend found $inst }
    }
    return $found
}

build_floorplan

set tap_area 0.0
foreach tap [tap_cells] { set tap_area [expr {$tap_area + [master_area $tap]}] }
set core_area [expr {([dict get $outline core_east] - [dict get $outline core_west]) * ([dict get $outline core_north] - [dict get $outline core_south])}]
puts [format "floorplan: die %.2f x %.2f um, core %.0f um2, cells %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [dict get $outline die_width] [dict get $outline die_height] $core_area $cell_area $tap_area $macro_area \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "floorplan: west strip %.1f um, east strip %.1f um, band %.1f um" \
    [dict get $outline west] [dict get $outline east] [dict get $outline band]]

# KEEP-OUTS
# Cells in a pin channel stay at half density, leaving room for the hold
# buffers of every macro input there.
set core_south [dict get $outline core_south]
foreach x [list [dict get $outline key_x] [dict get $outline descriptor_x]] {
    set channel_west [expr {$x + $bank_width}]
    set channel_east [expr {$channel_west + $pin_channel}]
    create_blockage -region [list $channel_west $core_south $channel_east [expr {$core_south + $bank_height}]] -max_density 50
    create_blockage -region [list $channel_west [expr {[dict get $outline core_north] - $bank_height}] $channel_east [dict get $outline core_north]] -max_density 50
}

# PINS
# Clock and core reset stand on the north edge over the gap between the
# clusters, so the root buffer sits beside the pin.
set gap_center [expr {[dict get $outline descriptor_x] - $cluster_gap / 2.0}]
set die_north [dict get $outline die_height]
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list [expr {$gap_center - 1.0}] $die_north] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$gap_center + 1.0}] $die_north] -pin_size {0.024 0.5} -force_to_die_boundary

set_io_pin_constraint -pin_names {hdr_* pay_*} -region left:*
set_io_pin_constraint -pin_names {cmd_* dma_* evt_*} -region right:*
set_io_pin_constraint -pin_names {apb_* scan_*} -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
