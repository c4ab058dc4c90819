# Hand-off views of the final macro for one corner: abstract LEF, netlist and Liberty
# One corner a session, because with several loaded every timing model gets the slow
# corner's clock to output.

source $::env(VIEWS_LOAD)
load_stage [stage_file 6_final.odb]
set corner $::env(CORNERS)
read_spef [stage_file 6_final.spef]

set views [file join $::env(RESULTS_DIR) views]
file mkdir $views

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views jember_warp.lef]
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} [file join $views jember_warp.v]
    file copy -force [stage_file 6_final.spef] [file join $views jember_warp.spef]
    file copy -force [stage_file 6_final.sdc] [file join $views jember_warp.sdc]
    file copy -force [stage_file 6_final.gds] [file join $views jember_warp.gds]
}

# The timing model is written with ideal input drive, because the ports' driving cell
# would otherwise count into every arc.
set_drive 0 [all_inputs]
write_timing_model -library_name jember_warp_$corner [file join $views jember_warp_$corner.lib]
puts "views for $corner written to $views"
