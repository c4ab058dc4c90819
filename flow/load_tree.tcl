# Session setup for stages after the clock tree

# Parasitics: placement, global_routing, extracted (from the routed wires) or a SPEF file. The
# SDC is read after them, because its port budgets count from the registers' mean clock arrival.
proc load_built_stage {odb parasitics} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(PLATFORM_DIR)/setRC.tcl

    switch -- $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        extracted {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(RCX_RULES)
        }
        default {
            read_spef $parasitics
        }
    }
    puts "parasitics: $parasitics"

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

proc stage_file {name} {
    return [file join $::env(RESULTS_DIR) $name]
}
