# Electrical repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
load_stage [stage_file 3_1_global_place.odb]

# Electrical repair
# Routed wires come out longer than the estimates here, and in run route-03 one net repaired just
# under its limit drove 351 fF against 300 fF after extraction, so the limits carry a margin.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 15

# Detailed placement
# The legalizer treats a channel's density cap as a full blockage, so the caps become soft once
# global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { $blockage setSoft }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_file 3_place.odb]

# Picture
save_image -width 1600 [file join $::env(WORK_HOME) "3_place_$::env(FLOW_VARIANT).png"]
