# scan_en in the scan mode: its distribution and its timed endpoints at one corner (openroad)
# Usage: STAGE_ODB=final database with its SPEFs beside it, CORNERS=slow|typ|fast,
# SDC_FILE=constraints/shift.sdc (scan_en free, both clocks at 25 MHz)
#
# Prints the buffers between the scan_en pin and its loads (count, depth, the longest wire from the
# pin to a load), the slew at the loads, and for every scan-enable pin of a scan flop and every
# test-enable pin of a clock gate the worst setup and hold slack of the paths from scan_en. It fails
# where a scan flop or clock gate has no timed path from scan_en in the mode, or where a line of the
# timer's answer can't be read. Slack itself is the sign-off command's to judge; this report gives
# the figures for the record.

source [file join [file dirname [info script]] .. flow load_tree.tcl]

set misses 0
proc cannot_run {reason} {
    puts "MISS scan_en: $reason"
    puts "scan_enable_report: cannot run"
    exit 1
}
proc verdict {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "MISS $item: $text"
        incr ::misses
    }
}

set corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {$corner ni {slow typ fast}} { cannot_run "CORNERS must be one of slow, typ and fast, not '$corner'" }
set odb [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : ""}]
if {![file readable $odb]} { cannot_run "no readable database '$odb'" }
if {![info exists ::env(SDC_FILE)] || ![file readable $::env(SDC_FILE)]} { cannot_run "no readable SDC_FILE" }
set spef [file join [file dirname $odb] [dict get {slow 5_3_eco_slow.spef typ 6_final.spef fast 5_3_eco_fast.spef} $corner]]
if {![file readable $spef]} { cannot_run "no $corner SPEF $spef" }

read_built_stage $odb
read_spef $spef
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $spef
sta::find_delays

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} { cannot_run "no scan_en port" }
lassign [$port getFirstPinLocation] - pin_x pin_y

# Distribution: walk from the pin through buffers and inverters to the loads
set buffers 0
set depth_max 0
set loads {}
set frontier [list [list [$port getNet] 0]]
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] [expr {$depth + 1}]] }
                }
            } else {
                lappend loads [list $iterm $depth]
                set depth_max [expr {max($depth_max, $depth)}]
            }
        }
    }
    set frontier $next
}
set scan_pins 0
set gate_pins 0
set other {}
set far 0
set far_name ""
set slew_worst 0.0
set slew_name ""
set pin_slew_worst 0.0
set pin_slew_name ""
foreach item $loads {
    lassign $item iterm depth
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "SCE" && [string match sg13g2_sdf* $master]} {
        incr scan_pins
    } elseif {$mterm eq "SCE" && [string match sg13g2_slgcp* $master]} {
        incr gate_pins
    } else {
        lappend other "[$inst getName]/$mterm ($master)"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $far} {
        set far $distance
        set far_name "[$inst getName]/$mterm"
    }
    set pin [get_pins "[$inst getName]/$mterm"]
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $rf max]])}]
        }
    }
    if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_name "[$inst getName]/$mterm"
    }
    if {$mterm eq "SCE" && $slew > $pin_slew_worst} {
        set pin_slew_worst $slew
        set pin_slew_name "[$inst getName]/$mterm"
    }
}
puts [format "distribution: %d buffers and inverters, %d levels at most, %d loads (%d scan-enable pins of scan flops, %d test-enable pins of clock gates, %d other)" \
    $buffers $depth_max [llength $loads] $scan_pins $gate_pins [llength $other]]
foreach name $other { puts "  other load: $name" }
puts [format "farthest load %.0f um from the pin (Manhattan): %s" $far $far_name]
puts [format "worst slew at a load: %.1f ps at %s" [expr {1000 * $slew_worst}] $slew_name]
puts [format "worst slew at a scan-enable or test-enable pin: %.1f ps at %s" [expr {1000 * $pin_slew_worst}] $pin_slew_name]
if {$slew_name ne ""} {
    report_checks -through [get_pins $slew_name] -path_delay max -fields {slew cap fanout} -digits 3 -format full
}
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { incr flops }
    if {[string match sg13g2_slgcp* $master]} { incr gates }
}
verdict [expr {$scan_pins == $flops && $gate_pins == $gates}] loads \
    "$scan_pins of $flops scan flops and $gate_pins of $gates clock gates take scan_en"

# Timed endpoints from scan_en, worst per endpoint
set counts {}
set seen {}
foreach {delay label} {max setup min hold} {
    set timed 0
    set worst_flop ""
    set worst_gate ""
    set worst_port ""
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} { cannot_run "unreadable slack '$slack' at $end" }
        set kind ""
        if {[regexp {^(.*)/SCE$} $end -> name]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} { set kind gate } else { set kind flop }
        } else {
            set kind port
        }
        if {[dict exists $seen $label,$end]} {
            if {$slack < [dict get $seen $label,$end]} { dict set seen $label,$end $slack }
            set var worst_$kind
            if {$slack < [lindex [set $var] 0]} { set $var [list $slack $end] }
            continue
        }
        dict set seen $label,$end $slack
        incr timed
        dict incr counts $label,$kind
        set var worst_$kind
        if {[set $var] eq "" || $slack < [lindex [set $var] 0]} { set $var [list $slack $end] }
    }
    foreach kind {flop gate port} {
        set count [expr {[dict exists $counts $label,$kind] ? [dict get $counts $label,$kind] : 0}]
        set worst [set worst_$kind]
        if {$worst eq ""} {
            puts "$label: no $kind endpoint timed from scan_en"
        } else {
            puts [format "%s: %d %s endpoints timed from scan_en, worst slack %.3f ns at %s" $label $count $kind \
                [lindex $worst 0] [lindex $worst 1]]
        }
    }
    set flop_count [expr {[dict exists $counts $label,flop] ? [dict get $counts $label,flop] : 0}]
    set gate_count [expr {[dict exists $counts $label,gate] ? [dict get $counts $label,gate] : 0}]
    verdict [expr {$flop_count == $flops && $gate_count == $gates}] timed_$label \
        "$flop_count of $flops scan-enable pins and $gate_count of $gates test-enable pins are timed from scan_en ($label)"
}

if {$misses} {
    puts "scan_enable_report: $misses missed"
    exit 1
}
puts "scan_enable_report: passed"
