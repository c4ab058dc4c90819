# Global routing, repair with routed wire estimates, antennas and fill

source [file join [file dirname [info script]] load_tree.tcl]
load_built_stage [stage_file 4_cts.odb] placement
set_thread_count $::env(NUM_CORES)

# Layers
# Signals stay on Metal1 to Metal5; TopMetal1 carries the grid and TopMetal2 is left to the chip.
# Metal2 takes most of the pin access under the cell rows, so global routing keeps half of its
# tracks in reserve. The horizontal layers keep less, because every channel's read data leaves
# through the channel's mouth beside the spine: with 0.5 on Metal3 those mouths overflowed.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
keep_metal1_off_sram_edges

# Global routing
# global_route stops with an error where overflow is left after its congestion iterations, so
# detailed routing only ever starts from a route without overflow.
pin_access
set congestion [file join $::env(REPORTS_DIR) 5_1_congestion.rpt]
global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "global route:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair with routed wire estimates
# Clock wires that still detour around an SRAM show only now, and so do the short paths they open.
# They are repaired here with the hold margin used after the tree. The hold buffers crowd the SRAM
# pins, where an incremental route overflowed, so the design is routed again in full.
# Extraction took 0.28 ns back from the fetch input paths in run route-03 (-0.092 ns after the
# tree, -0.372 ns at sign-off), so setup is repaired to a margin of 0.1 ns here. With the layer
# capacitance of wire_rc.tcl, long nets still extract up to 20% above their estimate (90th
# percentile), so capacitance is repaired to a margin of 20%.
# Weak cells on long nets stay under the library's 2.5 ns slew limit and are left alone, and
# in trial t12 an a22oi_1 and an xor2_1 with about 2 ns of slew on 0.15 to 0.18 pF still cost a
# weights-to-filter path 0.68 ns after the repair. Slew is therefore repaired to half the limit.
repair_design -slew_margin 50 -cap_margin 20
repair_timing -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains] > 0} {
    repair_timing -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -skip_buffering
}
detailed_placement
global_route -congestion_report_file $congestion -congestion_iterations 50
estimate_parasitics -global_routing
puts "global route after repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Picture
save_image -width 1600 [file join $::env(WORK_HOME) "5_1_grt_$::env(FLOW_VARIANT).png"]

# Antennas
# The SRAM LEF gives every input its gate area, so the repair protects the macro pins as well.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# Fill
# Plain fill only: the kit's decap cells break M1.b beside some routed cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db [stage_file 5_1_grt.odb]
write_guides [stage_file route.guide]
