# Hold cells of a tree database by the class of path that they serve (openroad)
# HOLD_CLASSES_PHASE=cells lists each cell's endpoints and writes the database without the
# cells; HOLD_CLASSES_PHASE=paths then times those endpoints on it at both corners.

source [file join [file dirname [info script]] .. flow load_tree.tcl]

set out $::env(HOLD_CLASSES_OUT)

proc hold_cell {inst} {
    return [expr {[string match {sg13g2_dlygate*} [[$inst getMaster] getName]] || [string match {hold*} [$inst getName]]}]
}

if {$::env(HOLD_CLASSES_PHASE) eq "cells"} {
    if {![file readable $::env(STAGE_ODB)]} { error "no readable STAGE_ODB" }
    load_built_stage $::env(STAGE_ODB) placement
    set block [ord::get_db_block]

    # Endpoints of each cell: the first loads past the hold cells downstream
    set cells {}
    foreach inst [$block getInsts] {
        if {[hold_cell $inst]} { lappend cells $inst }
    }
    set list [open $out.cells w]
    foreach inst $cells {
        set front [list $inst]
        set seen {}
        set ends {}
        while {[llength $front]} {
            set cell [lindex $front 0]
            set front [lrange $front 1 end]
            if {[dict exists $seen [$cell getName]]} continue
            dict set seen [$cell getName] 1
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    if {[hold_cell [$sink getInst]]} {
                        lappend front [$sink getInst]
                    } else {
                        lappend ends "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
                    }
                }
                foreach bterm [[$iterm getNet] getBTerms] { lappend ends [$bterm getName] }
            }
        }
        if {![llength $ends]} { error "hold cell [$inst getName] has no load" }
        puts $list [join [concat [list [$inst getName]] [lsort -unique $ends]] \t]
    }
    close $list
    puts "hold cells: [llength $cells]"

    # The same database without them
    set names [lmap inst $cells { $inst getName }]
    if {[llength $names]} { remove_buffers {*}$names }
    foreach inst [$block getInsts] {
        if {[hold_cell $inst]} { error "hold cell [$inst getName] left after removal" }
    }
    write_db $out.odb
    exit
}

# Paths
load_built_stage $out.odb placement
set block [ord::get_db_block]
find_channels $block

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}
proc region_of {name} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} { return port }
    if {[[$inst getMaster] isBlock]} { return sram }
    lassign [$inst getLocation] x y
    set pair [channel_at $x $y]
    return [expr {$pair < 0 ? "band" : "channel $pair"}]
}

# The worst hold path to each endpoint, or through it where it is a cell inside a path. Each
# figure is read from the report, since a path object from find_timing_paths does not outlive
# the next report in this OpenROAD.
set endpoints {}
set list [open $out.cells]
while {[gets $list line] >= 0} {
    foreach name [lrange [split $line \t] 1 end] { dict set endpoints $name 1 }
}
close $list
set table [open $out.paths w]
puts $table [join {pin corner class start start_region end end_region slack arrival launch capture hold_time} \t]
foreach name [dict keys $endpoints] {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "no pin $name" }
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_checks -path_delay min -to $pin -corner $corner -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {Startpoint:} $text]} {
            sta::redirect_string_begin
            report_checks -path_delay min -through $pin -corner $corner -digits 4
            set text [sta::redirect_string_end]
        }
        if {![regexp {Startpoint: (\S+)} $text -> start]} { error "no hold path to or through $name at $corner" }
        if {![regexp {([^ \n]+)/(\S+) \(\S+\)\n\s+-?[0-9.]+\s+data arrival time} $text -> end_inst end_pin]} {
            regexp {Endpoint: (\S+)} $text -> end_inst
            set end_pin ""
        }
        set latencies [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
        if {[llength $latencies] != 4} { error "no clock latencies on the path at $name" }
        if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
            || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { error "unread report at $name" }
        set hold_time 0
        regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> hold_time
        set start_clock ""
        set end_clock ""
        regexp {Startpoint: \S+\s+\([^)]*clocked by (\S+)\)} $text -> start_clock
        regexp {Endpoint: \S+\s+\([^)]*clocked by (\S+)\)} $text -> end_clock
        set start_inst [expr {[find_inst $start] ne "NULL" ? $start : ""}]
        set start_region [expr {$start_inst eq "" ? "port" : [region_of $start_inst]}]
        set end_region [region_of $end_inst]
        if {$end_region eq "sram"} {
            set class "SRAM [regsub {\[.*} $end_pin {}]"
        } elseif {$end_pin eq "SCD"} {
            set class [expr {$start_region eq $end_region ? "scan shift, one group" : "scan shift, between groups"}]
        } elseif {$start_inst eq ""} {
            set class "input port"
        } elseif {$start_clock ne $end_clock} {
            set class "between clocks"
        } elseif {$start_region eq $end_region} {
            set class "register, one group"
        } else {
            set class "register, between groups"
        }
        puts $table [join [list $name $corner $class $start $start_region "$end_inst/$end_pin" $end_region $slack $arrival \
            [lindex $latencies 1] [lindex $latencies 3] $hold_time] \t]
    }
}
close $table
puts "hold paths: [expr {2 * [dict size $endpoints]}] written to $out.paths"
