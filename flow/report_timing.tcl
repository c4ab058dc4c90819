# Placed timing at one corner in functional mode, from the placement's estimated wires

source [file join [file dirname [info script]] load.tcl]
load_stage [stage_file 3_place.odb]
estimate_parasitics -placement

set corner $::env(CORNERS)
set report [file join $::env(REPORTS_DIR) "3_place_timing_$corner.rpt"]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Failing endpoints by unit
set ends [file join $::env(REPORTS_DIR) "3_place_endpoints_$corner.rpt"]
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $ends
report_checks -path_delay min -group_path_count 100000 -slack_max 0 -format end >> $ends

puts "placed $corner:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
