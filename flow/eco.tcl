# Post-route repair of slew, capacitance, setup and hold on the routed database

source [file join [file dirname [info script]] load_tree.tcl]
set_thread_count $::env(NUM_CORES)

# The extractor rewrites the wires that it measures and drops the router's patches, so it runs in
# a session of its own on a written database. The extraction rules are nominal only, so we scale
# the capacitance by 1.12 for the slow corner and by 0.88 for the fast one, as sign-off does.
proc extract_corners {odb slow_spef fast_spef} {
    file delete $slow_spef $fast_spef
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) << "
        read_db $odb
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        adjust_rc -cc_factor 1.12 -gndc_factor 1.12
        write_spef $slow_spef
        adjust_rc -cc_factor 0.88 -gndc_factor 0.88
        write_spef $fast_spef
    " >@ stdout 2>@ stderr
    foreach spef [list $slow_spef $fast_spef] {
        if {![file exists $spef]} {
            error "extraction of [file tail $odb] wrote no [file tail $spef]"
        }
    }
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc report_repair {stage} {
    puts "$stage:"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach check {slew fanout} {
        with_output_to_variable violators [list report_check_types -max_$check -violators]
        puts "$check violators [regexp -all {VIOLATED} $violators]"
    }
    puts "capacitance overloads [llength [overloaded_pins]]"
}

# Pins over their capacitance limit, and SRAM outputs over 85% of theirs
# report_check_types -violators leaves out overshoots under 1 fF, because its tolerance is absolute
# and in farads (64.91 fF against 64 fF passed unseen in run route-05), so the pins are read by
# slack instead. The SRAM outputs must stay 10% under their limit after extraction.
proc overloaded_pins {} {
    set pins {}
    with_output_to_variable checks {report_check_types -max_capacitance -max_count 1000 -digits 6 -no_line_splits}
    foreach {line name limit load} [regexp -all -inline -line {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(\w+\)$} $checks] {
        if {$load > $limit} { lappend pins $name }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        with_output_to_variable check [list report_check_types -max_capacitance -net $net -digits 6 -no_line_splits]
        if {[regexp -line {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(\w+\)$} $check -> name limit load] && $load > 0.85 * $limit} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# Drivers of the pins that break a slew or capacitance limit at either corner
proc overloaded_drivers {} {
    with_output_to_variable violators {report_check_types -max_slew -violators}
    set names [lmap {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $violators] { set name }]
    set drivers {}
    foreach name [concat $names [overloaded_pins]] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict lappend drivers [get_full_name $driver] $name
        }
    }
    return $drivers
}

# Parasitics of the routed database
set slow_spef [stage_file 5_3_eco_slow.spef]
set fast_spef [stage_file 5_3_eco_fast.spef]
extract_corners [stage_file 5_route.odb] $slow_spef $fast_spef
read_built_stage [stage_file 5_route.odb]
constrain_built_stage $slow_spef
read_spef -corner fast $fast_spef
report_repair "routed"

# Layers as for routing
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# Metal1 keep-out under the SRAMs' pin edges
# On a database routed before the keep-out existed, the router moves the wires that now short to it.
keep_metal1_off_sram_edges

# New buffers drive routed wires that can detour, so the weakest one is left out.
set_dont_use sg13g2_buf_1

# Repair rounds
# The repair sees estimated wires on the nets that it changes, and their routed wires can come out
# much longer. A second round repairs what the first one left on the extracted result.
set block [ord::get_db_block]
set drc_report [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt]
for {set round 1} {$round <= 2} {incr round} {

    # Cells and connections before repair
    remove_fillers
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [net_pins $net]
    }

    # Electrical repair
    # Nets that the repair leaves alone keep their extracted parasitics. The global router treats
    # every routed net as done, and a tree built from its stale guides can miss a pin (RSZ-0074),
    # so repair_design estimates the nets that it changes from Steiner trees instead.
    global_route -start_incremental

    est::set_parasitics_src placement
    repair_design -slew_margin 20 -cap_margin 20

    # Drivers still over a limit
    # Steiner trees miss the detours of the routed wires, so repair_design leaves some drivers over
    # their limits on the extracted load. Each is sized up where the kit has a larger version of
    # its cell, and otherwise gets a buffer at its pin, as an SRAM output does. A tie cell gets the
    # buffer beside each load that is over its slew limit, since its own slew means nothing.
    dict for {driver loads} [overloaded_drivers] {
        set inst [get_cells -of_objects [get_pins $driver]]
        set master [get_property $inst ref_name]
        set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
        if {[string match sg13g2_tie* $master]} {
            foreach load [lsort -unique $loads] {
                if {$load ne $driver} {
                    insert_buffer -load_pins [get_pins $load] -buffer_cell sg13g2_buf_2 -buffer_name eco_tie_buffer
                }
            }
            continue
        }
        set larger ""
        if {[regexp {^(.*_)(\d+)$} $master -> base drive]} {
            foreach size {2 4 8 16} {
                set cell [get_lib_cells -quiet */$base$size]
                if {$size > $drive && $cell ne "" && [lsearch -exact $::env(DONT_USE_CELLS) $base$size] < 0} {
                    set larger $base$size
                    break
                }
            }
        }
        if {$larger ne ""} {
            replace_cell $inst $larger
        } else {
            insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_load_buffer
        }
    }

    # Timing repair
    # Removing a buffer joins two routed nets, and the incremental global route then finds no
    # segment at the new pins (GRT-0703), so setup repair keeps every buffer. The rerouted nets
    # come out a little different from their estimates, so setup is repaired to 50 ps.
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin 0.03
    report_repair "round $round, repaired"

    # Placement of new and resized cells
    # Unchanged cells are locked, so only the new and resized ones move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Wires of changed nets
    # A net is routed again when its pins changed or one of its cells is new, resized or moved.
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
            dict set changed_cells $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "round $round: changed cells [dict size $changed_cells], nets to route again $rerouted"

    # Routing
    set congestion [file join $::env(REPORTS_DIR) "5_3_eco_congestion_$round.rpt"]
    global_route -end_incremental -congestion_report_file $congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

    # Antenna repair after routing
    # The diodes need free sites, so the fill comes out for each round and goes back after it.
    for {set pass 1} {$pass <= 3} {incr pass} {
        if {![check_antennas -report_file [file join $::env(REPORTS_DIR) "5_3_eco_antenna_${round}_$pass.rpt"]]} break
        remove_fillers
        set repaired [repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        if {!$repaired} break
        detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    }
    set antennas [check_antennas -report_file [file join $::env(REPORTS_DIR) 5_3_eco_antenna.rpt]]
    check_placement -verbose
    global_connect

    # Router and antenna results
    set drc_file [open $drc_report]
    set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
    close $drc_file
    puts "round $round: router violations $drc_count, antenna violations $antennas"
    if {$drc_count > 0 || $antennas > 0} {
        file delete [stage_file 5_3_eco.odb] [stage_file 5_3_eco.sdc]
        write_db [stage_file 5_3_eco_failed.odb]
        error "ECO routing left $drc_count router violations and $antennas antenna violations"
    }
    write_db [stage_file 5_3_eco.odb]
    write_sdc [stage_file 5_3_eco.sdc]

    # Timing on the extracted result
    extract_corners [stage_file 5_3_eco.odb] $slow_spef $fast_spef
    read_spef $slow_spef
    read_spef -corner fast $fast_spef
    report_repair "round $round, routed"
    set overloaded [dict size [overloaded_drivers]]
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $overloaded == 0} break
}
set checks [file join $::env(REPORTS_DIR) 5_3_eco_checks.rpt]
report_check_types -max_slew -max_fanout -violators > $checks
report_check_types -max_capacitance -max_count 20 -digits 6 -no_line_splits >> $checks
