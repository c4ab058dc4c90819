# Session setup for stages after the clock tree

set wire_rc_script [file join [file dirname [file normalize [info script]]] wire_rc.tcl]

# Parasitics: placement, global_routing or a SPEF file. The
# SDC is read after them, because its port budgets count from the registers' mean clock arrival.
proc load_built_stage {odb parasitics} {
    read_built_stage $odb
    constrain_built_stage $parasitics
}

proc read_built_stage {odb} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    set_dont_use $::env(DONT_USE_CELLS)
    source $::wire_rc_script
}

proc constrain_built_stage {parasitics} {
    switch -- $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        extracted {
            foreach {corner spef} $::env(STAGE_SPEFS) { read_spef -corner $corner $spef }
        }
        default {
            read_spef $parasitics
        }
    }
    puts "parasitics: $parasitics"

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)

    # Scan enable between the clocks
    # Setup from one clock through scan_en into the other is dropped, because scan_en is held at 0 in
    # operation and changes only in test, with both clocks at 25 MHz from the tester. Once the tree is
    # built, scan_en's input delay on each clock counts from a register of that clock, so the crossing
    # bound would start at that register's latency. scan_en stays timed against each clock on its own.
    set_false_path -setup -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_px]
    set_false_path -setup -from [get_clocks clk_px] -through [get_ports scan_en] -to [get_clocks pclk]
}

proc stage_file {name} {
    return [file join $::env(RESULTS_DIR) $name]
}

# Bank-pair channels, as boxes in database units with the mouth's location
# A channel lies between the two SRAMs of its pair and reaches 45 um into the spine at its mouth.
# Everything outside the channels, the south band and the spine, is the band.
proc find_channels {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set end_halo [expr {round($::env(MACRO_END_HALO) * $dbu)}]
    set reach [expr {$end_halo + 40 * $dbu}]
    set sram_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {g_pair\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
            dict lappend sram_boxes $pair [$inst getBBox]
        }
    }
    set ::channel_boxes {}
    foreach pair {0 1 2 3} {
        set boxes [dict get $sram_boxes $pair]
        if {[llength $boxes] != 2} { error "bank pair $pair: expected two SRAMs, found [llength $boxes]" }
        lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
        set left [$lower xMin]
        set right [$lower xMax]
        if {$pair % 2 == 0} {
            set right [expr {$right + $reach}]
            set mouth_x [expr {[$lower xMax] + $end_halo + 4 * $dbu}]
        } else {
            set left [expr {$left - $reach}]
            set mouth_x [expr {[$lower xMin] - $end_halo - 8 * $dbu}]
        }
        set bottom [$lower yMax]
        set top [$upper yMin]
        dict set ::channel_boxes $pair [list $left $bottom $right $top $mouth_x [expr {($bottom + $top) / 2}]]
    }
    return $::channel_boxes
}

# The channel at a location, or -1 in the band
proc channel_at {x y} {
    dict for {pair box} $::channel_boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y > $bottom && $y < $top} { return $pair }
    }
    return -1
}

# Metal1 keep-out under each SRAM's pin edge
# The macro's GDS carries a Metal1 band wider than 0.3 um along its pin edge, and M1.e keeps a
# parallel wire longer than 1 um 0.22 um away from it. The router takes the macro's Metal1
# obstruction at minimum width (the technology LEF leaves USEMINSPACING OBS at its default of ON)
# and keeps only 0.18 um. A strip of 0.04 um along that edge, with the 0.18 um that the router keeps
# from the strip, makes up the 0.22 um. The pins sit on the master's bottom edge, which an MX
# placement turns to the top.
proc keep_metal1_off_sram_edges {} {
    set block [ord::get_db_block]
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    set depth [ord::microns_to_dbu 0.04]
    set present {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict set present [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] in {MX R180}} {
            set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
        } else {
            set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
        }
        if {![dict exists $present $strip]} {
            odb::dbObstruction_create $block $metal1 {*}$strip
        }
    }
}
