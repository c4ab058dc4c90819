# Detailed routing and antenna repair after it

source [file join [file dirname [info script]] load_tree.tcl]
load_built_stage [stage_file 5_1_grt.odb] placement
set_thread_count $::env(NUM_CORES)

# Detailed routing
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

write_db [stage_file 5_2_route.odb]

# Antenna repair after routing
# The diodes need free sites, so the fill comes out for each round and goes back after it. Each
# round reroutes the changed nets only.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file [file join $::env(REPORTS_DIR) "5_antenna_$round.rpt"]]} break
    remove_fillers
    set repaired [repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    if {!$repaired} break
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_antenna.rpt]
check_placement -verbose

global_connect
write_db [stage_file 5_route.odb]
write_sdc [stage_file 5_route.sdc]
