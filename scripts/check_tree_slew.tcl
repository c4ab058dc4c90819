# Slew at every pin of the clock trees against the clock-path limit of the constraints (openroad)
# Usage: STAGE_ODB=final database with its SPEFs beside it, CORNERS=slow|typ|fast, SDC_FILE=constraints of one mode

source [file join [file dirname [info script]] .. flow load_tree.tcl]

proc cannot_run {reason} {
    puts "MISS tree slew: $reason"
    puts "check_tree_slew: cannot run"
    exit 1
}

# Inputs
set corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {$corner ni {slow typ fast}} {
    cannot_run "CORNERS must be one of slow, typ and fast, not '$corner'"
}
set odb [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : ""}]
if {![file readable $odb]} {
    cannot_run "no readable database '$odb'"
}
if {![info exists ::env(SDC_FILE)] || ![file readable $::env(SDC_FILE)]} {
    cannot_run "no readable SDC_FILE"
}
set mode [file rootname [file tail $::env(SDC_FILE)]]

# Parasitics of the corner, as the hand-off views take them beside the final database
set spef [file join [file dirname $odb] [dict get {slow 5_3_eco_slow.spef typ 6_final.spef fast 5_3_eco_fast.spef} $corner]]
if {![file readable $spef]} {
    cannot_run "no $corner SPEF $spef"
}

# Session
read_built_stage $odb
read_spef $spef
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The SPEF is read again after the SDC, as for the views and in sign-off, so that no net stays reduced
# from the SDC's measurement of the mean clock arrival.
read_spef $spef
sta::find_delays

# Clock-path limits as the timer holds them
# OpenSTA has no command that returns a clock's slew limit, so we write the constraints out and read
# the set_max_transition lines back. A clock limit without -clock_path or -data_path covers both.
close [file tempfile written]
write_sdc -no_timestamp -digits 6 $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file
file delete $written
set limits {}
set drives {}
foreach line $lines {
    if {[regexp {^set_max_transition (-clock_path |-data_path )?(?:-rise |-fall )?(\S+) \[get_clocks \{?([^\}\]]+)\}?\]$} \
            $line -> kind value clock]} {
        if {$kind eq "-data_path "} continue
        set value [expr {1e12 * [sta::time_ui_sta $value]}]
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
            dict set limits $clock $value
        }
    } elseif {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{?([^\}\]]+)\}?\]$} $line -> cell ports]} {
        foreach port $ports {
            dict set drives $port $cell
        }
    }
}

set clocks {}
foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} continue
    set name [sta::get_name $clock]
    if {![$clock is_propagated]} {
        cannot_run "$name is an ideal clock, so its tree has no computed slew"
    }
    if {![dict exists $limits $name]} {
        cannot_run "no clock-path slew limit (set_max_transition -clock_path) on $name"
    }
    lappend clocks $clock
}
if {![llength $clocks]} {
    cannot_run "the constraints define no clock"
}

# Nets without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set found {}
set bare {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set found $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set found $section $count
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> driver]} {
        dict set bare $driver $section
        dict incr found $section,listed
    } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
        continue
    } elseif {[string trim $line] ne ""} {
        cannot_run "unparsed line in report_parasitic_annotation: $line"
    }
}
foreach section {unannotated partial} {
    if {![dict exists $found $section]} {
        cannot_run "report_parasitic_annotation gave no count of $section drivers"
    }
    set listed [expr {[dict exists $found $section,listed] ? [dict get $found $section,listed] : 0}]
    if {$listed != [dict get $found $section]} {
        cannot_run "report_parasitic_annotation counts [dict get $found $section] $section drivers but lists $listed"
    }
}

# Tree walk
# From each clock's source through wires and combinational arcs: buffers, inverters, the gate's CLK
# to GCLK and any other cell on the path. The gate's GATE and SCE pins hang off check arcs, not
# combinational ones, so the walk never enters them. A pin with a clock-to-output arc is a register,
# latch or SRAM clock pin and ends the walk.
set tree {}
set driver_of {}
set misses 0
foreach clock $clocks {
    set name [sta::get_name $clock]
    set limit [dict get $limits $name]
    set queue [$clock sources]
    foreach source $queue {
        dict set driver_of [sta::get_full_name $source] $source
    }
    set seen {}
    set registers 0
    set srams 0
    set ends {}
    set cells {}
    set nets {}
    set worst_pin ""
    set worst 0
    set over 0
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set pin [lindex $queue $index]
        set pin_name [sta::get_full_name $pin]
        if {[dict exists $seen $pin_name]} continue
        dict set seen $pin_name 1

        set vertex [lindex [$pin vertices] 0]
        set slew 0
        foreach transition {rise fall} {
            set slew [expr {max($slew, 1e12 * [$vertex slew $transition max])}]
        }
        if {$slew > $worst || $worst_pin eq ""} {
            set worst $slew
            set worst_pin $pin_name
        }
        if {$slew > $limit} {
            incr over
        }
        if {[dict exists $tree $pin_name]} {
            dict set tree $pin_name limit [expr {min($limit, [dict get $tree $pin_name limit])}]
        } else {
            dict set tree $pin_name [dict create slew $slew limit $limit driver [dict get $driver_of $pin_name]]
        }

        set sink 0
        set onward 0
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set arc [$edges next]
            set role [$arc role]
            if {$role eq "wire"} {
                set load [$arc to_pin]
                dict set driver_of [sta::get_full_name $load] $pin
                dict set nets $pin_name $pin
                lappend queue $load
                incr onward
            } elseif {$role eq "combinational"} {
                set output [$arc to_pin]
                dict set driver_of [sta::get_full_name $output] $output
                if {![dict exists $seen [sta::get_full_name $output]]} {
                    dict incr cells [sta::get_name [[$pin instance] cell]]
                }
                lappend queue $output
                incr onward
            } elseif {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                set sink 1
            }
        }
        $edges finish
        if {$sink} {
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                incr srams
            } else {
                incr registers
            }
        } elseif {!$onward} {
            lappend ends $pin_name
        }
    }

    # Tree nets against the SPEF
    set unannotated {}
    dict for {driver pin} $nets {
        if {[dict exists $bare $driver]} {
            lappend unannotated $driver
        }
    }

    set kinds [join [lmap {master count} [lsort -stride 2 -index 0 $cells] { string cat $master " " $count }] ", "]
    puts [format "clock %s: %d pins, %d register and %d SRAM clock pins, %d nets (%d without full parasitics), through %s" \
        $name [dict size $seen] $registers $srams [dict size $nets] [llength $unannotated] \
        [expr {$kinds eq "" ? "no cell" : $kinds}]]
    puts [format "clock %s: worst %.1f ps at %s, limit %.0f ps, %d over" $name $worst $worst_pin $limit $over]
    if {[llength $ends]} {
        puts "clock $name: [llength $ends] pins end the tree without a clock-to-output arc: [lrange $ends 0 4]"
    }
    if {!($registers + $srams)} {
        puts "MISS tree slew $corner $mode: clock $name reaches no register, latch or SRAM clock pin"
        incr misses
    }
    if {[llength $unannotated]} {
        puts "MISS tree slew $corner $mode: [llength $unannotated] nets of the $name tree have no or partial parasitics\
            in $spef, driven by [lrange $unannotated 0 9]"
        incr misses
    }
}

# Worst pins
set ranked {}
dict for {pin_name record} $tree {
    lappend ranked [list [dict get $record slew] $pin_name]
}
set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]
set over_limit {}
foreach entry $ranked {
    lassign $entry slew pin_name
    if {$slew > [dict get $tree $pin_name limit]} {
        lappend over_limit $pin_name
    }
}
set over [llength $over_limit]
set limit_text [join [lsort -unique [lmap {clock value} $limits { format %.0f $value }]] /]

proc describe {pin_name} {
    set record [dict get $::tree $pin_name]
    set driver [dict get $record driver]
    if {[$driver is_top_level_port]} {
        set port [sta::get_full_name $driver]
        set cell [expr {[dict exists $::drives $port] ? "[dict get $::drives $port] (driving cell at port $port)" : "port $port"}]
        set net $port
    } else {
        set cell [sta::get_name [[$driver instance] cell]]
        set net [sta::get_full_name [$driver net]]
    }
    return [format "%8.1f  %-56s %-40s %s" [dict get $record slew] $pin_name $net $cell]
}

if {![llength $ranked]} {
    puts "MISS tree slew $corner $mode: no tree pin read"
    incr misses
} else {
    lassign [lindex $ranked 0] worst worst_pin
    set verdict [expr {$over ? "MISS" : "PASS"}]
    if {$over} {
        incr misses
    }
    puts [format "%s tree slew %s %s: %d pins read, worst %.1f ps at %s, limit %s ps, %d over" \
        $verdict $corner $mode [llength $ranked] $worst $worst_pin $limit_text $over]
    puts "ten worst pins at $corner $mode:"
    puts [format "%8s  %-56s %-40s %s" "slew ps" pin net "driving cell"]
    foreach entry [lrange $ranked 0 9] {
        puts [describe [lindex $entry 1]]
    }
}

# Every pin over the limit
set report [file join $::env(REPORTS_DIR) tree_slew_${mode}_$corner.rpt]
set out [open $report w]
puts $out "clock tree pins over the limit at $corner $mode, [file tail $spef]"
puts $out [format "%8s  %-56s %-40s %s" "slew ps" pin net "driving cell"]
foreach pin_name $over_limit {
    puts $out [describe $pin_name]
}
close $out

if {$misses} {
    puts "check_tree_slew: $misses misses"
    exit 1
}
puts "check_tree_slew: every tree pin within the limit"
