# Session setup shared by the stages

set wire_rc_script [file join [file dirname [file normalize [info script]]] wire_rc.tcl]

proc load_stage {odb} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    set_dont_use $::env(DONT_USE_CELLS)
    read_sdc $::env(SDC_FILE)
    source $::wire_rc_script
}

proc stage_file {name} {
    return [file join $::env(RESULTS_DIR) $name]
}
