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

# Targets that a round must meet before the stage ends, on the routed and extracted result
# Setup and hold keep a margin over zero that a later round's routing or sign-off's extraction
# does not eat. No capacitance figure may come within 5% of its limit (the kit's limit, 300 fF on
# a flop's output, 64 fF on an SRAM output), and no net may drive more loads than the kit's
# fanout limit.
set ::setup_target 0.05
set ::hold_target 0.02
set ::cap_ratio_target 0.95
set ::fanout_limit 8
set ::max_rounds 3

# Capacitance of every pin that has a limit, as {ratio pin limit load}, worst ratio first
# report_check_types -violators leaves out overshoots under 1 fF, because its tolerance is absolute
# and in farads (64.91 fF against 64 fF passed unseen in run route-05), and it ranks pins by slack,
# which puts a 64 fF SRAM output ahead of a 300 fF flop output nearer its limit. So every pin is
# read, and ranked by its load over its limit, as the sign-off check judges them.
proc cap_ratios {} {
    with_output_to_variable checks {report_check_types -max_capacitance -max_count 10000000 -digits 6 -no_line_splits}
    set rows {}
    foreach {line name limit load} [regexp -all -inline -line {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(\w+\)$} $checks] {
        if {$limit > 0} { lappend rows [list [expr {$load / $limit}] $name $limit $load] }
    }
    if {[llength $rows] == 0} {
        error "the capacitance report of [llength [split $checks \n]] lines gave no pin"
    }
    return [lsort -real -decreasing -index 0 $rows]
}

# Drivers whose nets have more loads than the limit, counted as sign-off counts them: antenna
# diodes add capacitance but no fanout. STA counts the diodes, so its own fanout report names
# nets that sign-off passes (fanout18817 in trial t13 drove four flops and five diodes).
proc fanout_rows {} {
    set rows {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } elseif {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr loads
            }
        }
        if {$driver ne ""} { lappend rows [list $loads $driver [$net getName]] }
    }
    if {[llength $rows] == 0} { error "no driven net found for the fanout count" }
    return [lsort -integer -decreasing -index 0 $rows]
}

proc slew_violators {} {
    with_output_to_variable violators {report_check_types -max_slew -violators}
    return [lmap {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $violators] { set name }]
}

# Figures of the loaded state: slacks, the ten worst capacitance pins, the fanout count and the
# number of pins over an electrical limit, as a dictionary.
proc figures {} {
    set caps [cap_ratios]
    set fanouts [fanout_rows]
    set over_cap 0
    foreach row $caps { if {[lindex $row 0] > 1.0} { incr over_cap } }
    set over_fanout 0
    foreach row $fanouts { if {[lindex $row 0] > $::fanout_limit} { incr over_fanout } }
    set slews [llength [slew_violators]]
    # sta::worst_slack_cmd gives seconds; the targets are in ns.
    dict create setup [expr {[sta::worst_slack_cmd max] * 1e9}] hold [expr {[sta::worst_slack_cmd min] * 1e9}] \
        caps [lrange $caps 0 9] fanouts [lrange $fanouts 0 4] \
        over [expr {$over_cap + $over_fanout + $slews}] over_cap $over_cap over_fanout $over_fanout over_slew $slews \
        worst_cap_ratio [lindex $caps 0 0] worst_fanout [lindex $fanouts 0 0]
}

# Distance of a state from the targets: its worst slack over the setup and hold targets. A state
# with fewer pins over an electrical limit is better; with as many, the larger distance is better.
proc better_than {a b} {
    if {[dict get $a over] != [dict get $b over]} { return [expr {[dict get $a over] < [dict get $b over]}] }
    set da [expr {min([dict get $a setup] - $::setup_target, [dict get $a hold] - $::hold_target)}]
    set db [expr {min([dict get $b setup] - $::setup_target, [dict get $b hold] - $::hold_target)}]
    return [expr {$da > $db}]
}

proc targets_met {f} {
    expr {[dict get $f setup] >= $::setup_target && [dict get $f hold] >= $::hold_target
          && [dict get $f over] == 0 && [dict get $f worst_cap_ratio] <= $::cap_ratio_target}
}

proc figures_text {stage f} {
    set lines [list "$stage:"]
    lappend lines [format "worst slack max %.3f ns, min %.3f ns" [dict get $f setup] [dict get $f hold]]
    lappend lines "pins over a limit: capacitance [dict get $f over_cap], fanout [dict get $f over_fanout] (antenna diodes not counted), slew [dict get $f over_slew]"
    lappend lines "worst capacitance over limit [format %.3f [dict get $f worst_cap_ratio]], largest fanout [dict get $f worst_fanout]"
    lappend lines "ten worst capacitance pins (load and limit in fF, their ratio; worst corner):"
    foreach row [dict get $f caps] {
        lassign $row ratio name limit load
        lappend lines [format "  %-60s %8.2f %8.2f %6.3f" $name [expr {$load * 1e3}] [expr {$limit * 1e3}] $ratio]
    }
    lappend lines "largest fanouts:"
    foreach row [dict get $f fanouts] { lappend lines "  [lindex $row 1] [lindex $row 0]" }
    join $lines \n
}

proc report_figures {stage f} {
    puts [figures_text $stage $f]
    report_tns -max -digits 3
    report_tns -min -digits 3
}

# Drivers of the pins that break a slew limit, or that come within the margin of their
# capacitance limit (85% on an SRAM output, whose outputs must stay 10% under their limit after
# extraction; 90% elsewhere, so that rerouting and the later extraction keep 5%). Nets over the
# fanout limit are left to repair_design, whose count includes the diodes. Read on the extracted
# parasitics, before the repair
# switches to estimates: in route-06 this list was read after the switch, on Steiner estimates
# that put g_pair[1].u_bank_pair.pair_chroma[5]$_DFF_P_/Q under its limit, and its 307.2 fF
# after extraction was never repaired.
proc overloaded_drivers {} {
    set names [slew_violators]
    foreach row [cap_ratios] {
        lassign $row ratio name limit load
        if {$ratio > 0.85 && [string match *A_DOUT* $name] && [string match *.macro/* $name]} {
            lappend names $name
        } elseif {$ratio > 0.90} {
            lappend names $name
        }
    }
    set drivers {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict lappend drivers [get_full_name $driver] $name
        }
    }
    return $drivers
}

# The stage's checks report: the figures of the state, beside the stage's database
proc write_checks {f} {
    set text [figures_text "checks" $f]
    set file [open [stage_file 5_3_eco_checks.rpt] w]
    puts $file $text
    close $file
}

# Round files: each round's database, constraints and parasitics are kept under the round's
# number, and the kept round's are copied to the stage's own names at the end.
proc round_file {round name} {
    stage_file [string map [list 5_3_eco 5_3_eco_round$round] $name]
}
proc save_round {round} {
    foreach name {5_3_eco.odb 5_3_eco.sdc 5_3_eco_slow.spef 5_3_eco_fast.spef 5_3_eco_checks.rpt} {
        file copy -force [stage_file $name] [round_file $round $name]
    }
}

# Parasitics of the routed database
set slow_spef [stage_file 5_3_eco_slow.spef]
set fast_spef [stage_file 5_3_eco_fast.spef]
extract_corners [stage_file 5_route.odb] $slow_spef $fast_spef
read_built_stage [stage_file 5_route.odb]
constrain_built_stage $slow_spef
read_spef -corner fast $fast_spef
# Capacitance is read and reported in pF, the Liberty unit, and printed in fF.
set_cmd_units -capacitance pF
set chosen [figures]
report_figures "routed" $chosen
write_db [stage_file 5_3_eco.odb]
write_sdc [stage_file 5_3_eco.sdc]
write_checks $chosen
save_round 0
set kept 0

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
# much longer. A further round repairs what the one before left on the extracted result, until
# the targets are met. Each round is routed and extracted, and one whose result is worse than the
# best before it (the routed input counts as round 0) ends the stage: the best round is kept. In
# route-06 the second round ended at -0.703 ns after -0.683 ns, and was kept.
set block [ord::get_db_block]
set drc_report [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt]
set last_round 0
for {set round 1} {$round <= $::max_rounds && ![targets_met $chosen]} {incr round} {
    set last_round $round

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
    # The global router records every change from here on, so that only changed nets get routed
    # again.
    global_route -start_incremental

    # Drivers over a limit on the extracted load
    # Steiner trees miss the detours of the routed wires, so repair_design alone leaves some
    # drivers over their limits on the extracted load, and the list is read before it switches
    # to estimates. Each driver is sized up where the kit has a larger version of its cell (which
    # doubles the limit: 300 to 600 fF on a flop's output), and otherwise gets a buffer at its pin,
    # as an SRAM output does. A tie cell gets the buffer beside each load that is over its slew
    # limit, since its own slew means nothing.
    set drivers [overloaded_drivers]
    puts "round $round: drivers over a margin on the extracted load [dict size $drivers]"
    dict for {driver loads} $drivers {
        set inst [get_cells -of_objects [get_pins $driver]]
        set master [get_property $inst ref_name]
        set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
        puts "  $driver ($master): [lsort -unique $loads]"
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

    # Nets that the repair leaves alone keep their extracted parasitics. The global router treats
    # every routed net as done, and a tree built from its stale guides can miss a pin (RSZ-0074),
    # so repair_design estimates the nets that it changes from Steiner trees instead.
    est::set_parasitics_src placement
    repair_design -slew_margin 20 -cap_margin 20

    # Timing repair
    # Removing a buffer joins two routed nets, and the incremental global route then finds no
    # segment at the new pins (GRT-0703), so setup repair keeps every buffer. The rerouted nets
    # come out different from their estimates: in trial t13 a hold repair to 30 ps ended at 17 ps
    # once routed and extracted, and a setup repair to 50 ps at 58 ps. So each is repaired to its
    # target plus 30 ps.
    repair_timing -setup -setup_margin [expr {$::setup_target + 0.03}] -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin [expr {$::hold_target + 0.03}]
    puts "round $round, repaired:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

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
    # A round whose routing is not clean is worse than any before it.
    if {$drc_count > 0 || $antennas > 0} {
        write_db [stage_file 5_3_eco_failed.odb]
        puts "round $round left $drc_count router violations and $antennas antenna violations: round $kept is kept"
        break
    }
    write_db [stage_file 5_3_eco.odb]
    write_sdc [stage_file 5_3_eco.sdc]

    # Timing on the extracted result
    extract_corners [stage_file 5_3_eco.odb] $slow_spef $fast_spef
    read_spef $slow_spef
    read_spef -corner fast $fast_spef
    set result [figures]
    report_figures "round $round, routed" $result
    write_checks $result
    save_round $round
    if {![better_than $result $chosen]} {
        puts "round $round is worse than round $kept: round $kept is kept"
        break
    }
    set chosen $result
    set kept $round
}

# The kept round
foreach name {5_3_eco.odb 5_3_eco.sdc 5_3_eco_slow.spef 5_3_eco_fast.spef 5_3_eco_checks.rpt} {
    file copy -force [round_file $kept $name] [stage_file $name]
}
puts "kept round $kept of rounds 0 to $last_round (round 0 is the routed input)"
report_figures "kept round $kept" $chosen
if {![targets_met $chosen]} {
    puts "ECO targets not met: setup >= $::setup_target ns, hold >= $::hold_target ns, no pin over a limit, capacitance at most [expr {$::cap_ratio_target * 100}]% of its limit"
}
