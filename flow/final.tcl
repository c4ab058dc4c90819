# Final database, DEF and SDC, then extracted parasitics

source [file join [file dirname [info script]] load_tree.tcl]
read_built_stage [stage_file 5_3_eco.odb]

# Supplies of every cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Database and DEF
# Both are written ahead of extraction, which drops the router's patches.
write_db [stage_file 6_final.odb]
write_def [stage_file 6_final.def]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [stage_file 6_final.spef]

constrain_built_stage [stage_file 6_final.spef]
write_sdc [stage_file 6_final.sdc]
report_design_area

# Picture
if {[catch {
    save_image -width 1600 [file join $::env(WORK_HOME) "6_final_$::env(FLOW_VARIANT).png"]
} message]} {
    puts "no picture: $message"
}
