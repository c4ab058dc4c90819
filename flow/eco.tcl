# Post-route repair of slew, capacitance, setup and hold on the routed database

source [file join [file dirname [info script]] load_tree.tcl]
set_thread_count $::env(NUM_CORES)

proc report_repair {stage} {
    puts "$stage:"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach check {slew capacitance fanout} {
        with_output_to_variable violators [list report_check_types -max_$check -violators]
        puts "$check violators [regexp -all {VIOLATED} $violators]"
    }
}

# Parasitics
# The extractor rewrites the wires that it measures and drops the router's patches, so it runs in
# a session of its own on the routed database. The extraction rules are nominal only, so we scale
# the capacitance by 1.12 for the slow corner and by 0.88 for the fast one, as sign-off does.
set route_odb [stage_file 5_route.odb]
set slow_spef [stage_file 5_3_eco_slow.spef]
set fast_spef [stage_file 5_3_eco_fast.spef]
file delete $slow_spef $fast_spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) << "
    read_db $route_odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $slow_spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef $fast_spef
" >@ stdout 2>@ stderr
foreach spef [list $slow_spef $fast_spef] {
    if {![file exists $spef]} {
        error "extraction wrote no [file tail $spef]"
    }
}

read_built_stage $route_odb
constrain_built_stage $slow_spef
read_spef -corner fast $fast_spef

# Capacitance bar
# Sign-off holds every driver to 300 fF, below the Liberty limits of the larger cells.
set_max_capacitance 0.3 [current_design]
report_repair "routed"

# Layers as for routing
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# Cells and connections before repair
remove_fillers
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair
# Nets that the repair leaves alone keep their extracted parasitics. The global router treats
# every routed net as done, and a tree built from its stale guides can miss a pin (RSZ-0074), so
# repair_design estimates the nets that it changes from Steiner trees instead.
global_route -start_incremental
est::set_parasitics_src placement
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.03
report_repair "repaired"
