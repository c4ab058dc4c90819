# Timing of a stage's database at one corner in functional mode
# Usage: STAGE_ODB=db STAGE_PARASITICS=placement|global_routing|SPEF CORNERS=corner

source [file join [file dirname [info script]] load_tree.tcl]
load_built_stage $::env(STAGE_ODB) $::env(STAGE_PARASITICS)

set corner $::env(CORNERS)
set stage [file rootname [file tail $::env(STAGE_ODB)]]
set report [file join $::env(REPORTS_DIR) "${stage}_timing_$corner.rpt"]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set ends [file join $::env(REPORTS_DIR) "${stage}_endpoints_$corner.rpt"]
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $ends
report_checks -path_delay min -group_path_count 100000 -slack_max 0 -format end >> $ends

puts "$stage $corner:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
