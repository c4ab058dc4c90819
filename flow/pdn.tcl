# Power grid: Metal1 rails, TopMetal1 straps as the supply pins, Metal5 straps over the SRAMs

source [file join [file dirname [info script]] load.tcl]
load_stage [stage_file 2_2_floorplan.odb]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal2 is left to the chip, so the TopMetal1 straps are the block's supply pins. The rails
# join them through via stacks. Metal5 straps over the standard cells would block those stacks
# next to them, and pdngen then fails to repair the spine (PDN-0179), so Metal5 is used over the
# SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4: VDD! over the lower third, VDDARRAY! over the upper
# two thirds and VSS! over the full height. Metal5 straps every 19 um cross each of them at least
# twice in either orientation.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.0 -pitch 19.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db [stage_file 2_3_pdn.odb]
