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
