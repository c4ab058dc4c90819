# Hold at the SRAM inputs and the hold-cell count (openroad)
# Usage: STAGE_ODB=database with a clock tree, CORNERS="slow fast", SDC_FILE=functional constraints,
# and for a routed database STAGE_SPEFS="slow FILE fast FILE"

source [file join [file dirname [info script]] .. flow load_tree.tcl]

if {![info exists ::env(STAGE_ODB)] || ![file readable $::env(STAGE_ODB)]} {
    puts "MISS database: no readable STAGE_ODB"
    puts "check_sram_hold: cannot run"
    exit 1
}
# A routed database is read with its extracted parasitics, one SPEF for each corner
if {[info exists ::env(STAGE_SPEFS)] && [llength $::env(STAGE_SPEFS)]} {
    foreach {corner spef} $::env(STAGE_SPEFS) {
        if {![file readable $spef]} {
            puts "MISS parasitics: no readable $corner SPEF $spef"
            puts "check_sram_hold: cannot run"
            exit 1
        }
    }
    load_built_stage $::env(STAGE_ODB) extracted
} else {
    load_built_stage $::env(STAGE_ODB) placement
}
set block [ord::get_db_block]

set misses 0

proc verdict {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "MISS $item: $text"
        incr ::misses
    }
}

# SRAM inputs that carry data, found as those not driven by a tie cell, directly or through
# buffers: the post-route repair may put a buffer between a tie cell and an SRAM input (run
# route-09 has one, eco_tie_buffer17532 at A_BIST_DIN[63]), and such an input is as constant.
proc net_is_constant {net depth} {
    if {$net eq "NULL"} { return 1 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match {sg13g2_tie*} $master]} continue
        if {[string match {sg13g2_buf_*} $master] && $depth < 8} {
            if {![net_is_constant [[[$iterm getInst] findITerm A] getNet] [expr {$depth + 1}]]} { return 0 }
            continue
        }
        return 0
    }
    return 1
}
set inputs {}
set tied 0
set srams [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
foreach pin [get_pins -quiet -of_objects $srams -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} continue
    set constant [net_is_constant [[sta::sta_to_db_pin $pin] getNet] 0]
    if {$constant} {
        incr tied
    } else {
        lappend inputs $pin
    }
}
verdict [expr {[llength $srams] == 8 && [llength $inputs] > 0}] pins \
    "[llength $srams] SRAMs, [llength $inputs] inputs with data, $tied tied"
if {![llength $inputs]} {
    puts "check_sram_hold: no SRAM input to time"
    exit 1
}

# Hold at each corner
foreach corner $::env(CORNERS) {
    set ends [find_timing_paths -path_delay min -to $inputs -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        verdict 0 hold "$corner: no timed hold path into an SRAM input"
        continue
    }
    set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    set failing 0
    foreach end $ends {
        if {[sta::time_sta_ui [$end slack]] < 0} { incr failing }
    }
    verdict [expr {[llength $ends] == [llength $inputs]}] hold \
        "$corner: [llength $ends] of [llength $inputs] SRAM inputs have a timed hold path"
    verdict [expr {$worst >= 0}] hold [format "%s: worst hold slack %.3f ns at %s, %d inputs below 0 (at least 0)" \
        $corner $worst [get_full_name [[lindex $ends 0] pin]] $failing]
}

# Hold cells
# The area table budgets 975 hold cells (Jember-WARP specification, Area and outline). Those in
# chains that end at an SRAM input are counted too, since the budget was set for them.
proc hold_cell {inst} {
    return [expr {[string match {sg13g2_dlygate*} [[$inst getMaster] getName]] || [string match {hold*} [$inst getName]]}]
}
set hold_cells 0
foreach inst [$block getInsts] {
    if {[hold_cell $inst]} { incr hold_cells }
}

# Chains in front of the SRAM inputs
set sram_chains {}
foreach pin $inputs {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![hold_cell $driver] || [dict exists $sram_chains [$driver getName]]} break
        dict set sram_chains [$driver getName] 1
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

# The others by the register that they feed: in a channel or in the band
find_channels $block
set fed [dict create channel 0 band 0]
foreach inst [$block getInsts] {
    if {![hold_cell $inst] || [dict exists $sram_chains [$inst getName]]} continue
    set load ""
    set cell $inst
    for {set depth 0} {$depth < 64 && $cell ne ""} {incr depth} {
        set next ""
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                if {[hold_cell [$sink getInst]]} { set next [$sink getInst] } elseif {$load eq ""} { set load $sink }
            }
        }
        if {$load ne ""} break
        set cell $next
    }
    if {$load eq ""} continue
    lassign [$load getAvgXY] - x y
    dict incr fed [expr {[channel_at $x $y] >= 0 ? "channel" : "band"}]
}
verdict [expr {$hold_cells <= 975}] cells \
    [format "%d hold cells (budget 975): %d in front of SRAM inputs, %d at channel registers, %d at band registers" \
        $hold_cells [dict size $sram_chains] [dict get $fed channel] [dict get $fed band]]

if {$misses} {
    puts "check_sram_hold: $misses misses"
    exit 1
}
puts "check_sram_hold: all targets met"
