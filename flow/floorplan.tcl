# Floorplan: outline, SRAM columns, keep-outs, tracks and pins

source [file join [file dirname [info script]] load.tcl]
load_stage [stage_file 2_1_scan.odb]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ABC buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Area to place
# Every tie cell is counted as one per eight loads, the fanout it is shared up to at placement.
set cell_area 0.0
set sram_area 0.0
set tie_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[string match {sg13g2_tie*} [$master getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        set tie_area [expr {$tie_area + $area * max(1, ceil($loads / double($::env(TIE_MAX_FANOUT))))}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "area: cells %.0f um2, ties %.0f um2, SRAMs %.0f um2" $cell_area $tie_area $sram_area]

# Outline
# The outline was fixed at RTL freeze: die 2,276.00 x 1,422.38 um (1.600:1), a core of 4,700 sites
# by 371 rows inside 10 um margins. Sized from the synthesized area at 54%, it grew by 17,000 um2
# once the RTL changed, and the sign-off goal on the die area failed (run route-04), so the outline
# is now given and the utilization follows from it.
set row_height 3.78
set site_width 0.48
set margin $::env(CORE_MARGIN)
set core_height [expr {371 * $row_height}]
set core_width [expr {4700 * $site_width}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "utilization of the core before placement: %.1f%%" \
    [expr {100 * ($cell_area + $tie_area + $sram_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "core: %.2f x %.2f um, die %.2f x %.2f um (%.4f:1)" $core_width $core_height \
    $die_width $die_height [expr {$die_width / $die_height}]]

# Routing tracks
# The platform's own tracks miss the cells' grid, which slows detailed routing, so these follow the
# cell pitches on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM columns
# Bank pairs 0 and 2 form the west column and 1 and 3 the east one, with pairs 0 and 1 on top. In
# each pair the even SRAM (N) sits above the odd one (FS), so both pin edges face the channel, and
# the two pairs of a column stand back to back across the gap. place_macro puts the pins on the
# routing tracks, so the east column starts half a micron inside the core edge.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel 130.0
set back_gap 30.0
set halo $::env(MACRO_HALO)
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(\d+)\D*?(even|odd)} [$inst getName] -> pair parity]} {
        error "no bank pair and parity in SRAM name [$inst getName]"
    }
    set sram_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set sram_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$pair % 2 == 0 ? $core_left : $core_right - $sram_width - 0.5}]
    set pair_top [expr {$core_top - ($pair / 2) * (2 * $sram_height + $channel + $back_gap)}]
    if {$parity eq "even"} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$pair_top - $sram_height}]] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$pair_top - 2 * $sram_height - $channel}]] -orientation MX
    }
    $inst setPlacementStatus LOCKED
    dict set srams $pair $parity $inst
}
if {[dict size $srams] != 4} {
    error "expected four bank pairs of SRAMs, found [dict keys $srams]"
}

# Keep-outs
# A hard halo covers each pin edge. The channel between the halos is capped at the density that
# leaves room for the pair's own flops and hold cells, and the gap between back-to-back pairs is
# closed to cells.
proc box_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set channel_density [expr {round(100 * $::env(CHANNEL_DENSITY))}]
foreach pair {0 1 2 3} {
    lassign [box_um [dict get $srams $pair even]] x0 even_bottom x1 even_top
    lassign [box_um [dict get $srams $pair odd]] - odd_bottom - odd_top
    create_blockage -region [list $x0 [expr {$even_bottom - $halo}] $x1 $even_bottom]
    create_blockage -region [list $x0 $odd_top $x1 [expr {$odd_top + $halo}]]
    create_blockage -region [list $x0 [expr {$odd_top + $halo}] $x1 [expr {$even_bottom - $halo}]] \
        -max_density $channel_density
}
foreach upper {0 1} {
    lassign [box_um [dict get $srams $upper odd]] x0 upper_bottom x1 -
    lassign [box_um [dict get $srams [expr {$upper + 2}] even]] - - - lower_top
    create_blockage -region [list $x0 $lower_top $x1 $upper_bottom]
}
# The short edges get a halo too: standard-cell n-wells that abut an SRAM's end break the well
# spacing rule NW.b1 (four markers in run route-01). The halo covers each SRAM's inner end over
# the height of its pair, halos and channel included, and the sliver between the east column and
# the core's edge, which is too narrow for a cell but not for a one-site filler.
set end_halo $::env(MACRO_END_HALO)
foreach pair {0 1 2 3} {
    lassign [box_um [dict get $srams $pair even]] x0 - x1 even_top
    lassign [box_um [dict get $srams $pair odd]] - odd_bottom - -
    set bottom [expr {max($core_bottom, $odd_bottom - $halo)}]
    set top [expr {min($core_top, $even_top + $halo)}]
    if {$pair % 2 == 0} {
        create_blockage -region [list $x1 $bottom [expr {$x1 + $end_halo}] $top]
        if {$x0 > $core_left} { create_blockage -region [list $core_left $bottom $x0 $top] }
    } else {
        create_blockage -region [list [expr {$x0 - $end_halo}] $bottom $x0 $top]
        if {$x1 < $core_right} { create_blockage -region [list $x1 $bottom $core_right $top] }
    }
}
# Rows are cut with the same halos, so that no filler lands in them either.
cut_rows -halo_width_x $end_halo -halo_width_y $halo

# Pins
# Fetch pins sit on the west edge and stream pins on the east edge, both beside the south band,
# since the SRAM columns reach both edges above it.
set band_top 1e9
foreach pair {2 3} {
    lassign [box_um [dict get $srams $pair odd]] - odd_bottom - -
    set band_top [expr {min($band_top, $odd_bottom - $halo)}]
}
set band_top [expr {int($band_top)}]
set band_bottom [expr {int($core_bottom) + 5}]
set_io_pin_constraint -pin_names [get_ports fetch_*] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn clk_px rst_px_n scan_*}] -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal2

write_db [stage_file 2_2_floorplan.odb]
