# Clock latency and skew by clock and by group of sinks, at one corner (openroad)
# Usage: STAGE_ODB=db STAGE_PARASITICS=placement|global_routing|SPEF CORNERS=corner

source [file join [file dirname [info script]] .. flow load_tree.tcl]
load_built_stage $::env(STAGE_ODB) $::env(STAGE_PARASITICS)
set corner $::env(CORNERS)

# Latency of a clock pin in ns, midway between early and late, as the port budgets count it.
# The column "off" is the farthest pin from the group's mean, and the last column the worst
# transition at the group's clock pins.
proc latency {pin clock} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $::corner]} { return "" }
    return [expr {1e9 * [dict get $arrivals $clock $::corner]}]
}

set lines {}
set missing 0
set offsets {}
proc row {clock group pins} {
    set values {}
    set slew 0
    foreach pin $pins {
        set value [latency $pin $clock]
        if {$value ne ""} { lappend values $value }
        set slew [expr {max($slew, 1000 * [get_property $pin slew_max])}]
    }
    if {![llength $values]} {
        lappend ::lines [format "%-7s %-22s %6s  no clocked pin" $clock $group 0]
        incr ::missing
        return ""
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {max($high - $mean, $mean - $low)}]
    dict set ::offsets $clock,$group $offset
    lappend ::lines [format "%-7s %-22s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.0f" $clock $group [llength $values] \
        $low $mean $high [expr {$high - $low}] $offset $slew]
    return $mean
}

# Register clock pins by clock
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set sram_clocks {}
foreach pin [get_pins -quiet */A_CLK] {
    dict set sram_clocks [sta::get_full_name [$pin instance]] $pin
}
if {[dict size $sram_clocks] != 8} { error "expected eight SRAM clock pins, found [dict size $sram_clocks]" }
set macros [dict keys $sram_clocks]
set registers [dict create clk_px {} pclk {}]
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::get_full_name [$pin instance]]
    if {$inst in $macros} continue
    foreach clock {clk_px pclk} {
        if {[latency $pin $clock] ne ""} { dict lappend registers $clock $pin }
    }
}

# Registers on port paths
# Clock, scan and reset ports are left out, since every register of their domain sits behind them.
set skipped {clk_px pclk scan_en rst_px_n presetn}
set inputs {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[sta::port_direction $port] ne "input" || [regsub {\[.*} $name ""] in $skipped
        || [string match scan_* $name]} continue
    lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} { lappend outputs $port }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [sta::get_full_name [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [sta::get_full_name [[get_property $path startpoint] instance]]
}
set port_registers [lsort -unique $port_registers]

# Groups
# The clk_px registers are grouped as the tree feeds them, by position: each channel from its own
# mouth, and the band from the root, that is the spine above the SRAM columns' lower edge and the
# south band below it.
set block [ord::get_db_block]
find_channels $block
set column_bottom ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [[$inst getBBox] yMin]
    if {$column_bottom eq "" || $bottom < $column_bottom} { set column_bottom $bottom }
}
foreach clock {clk_px pclk} {
    set all [dict get $registers $clock]
    set groups [dict create band {} "south band" {} spine {} "port registers" {}]
    foreach pin $all {
        set inst [sta::get_full_name [$pin instance]]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        set pair [channel_at $x $y]
        if {$pair >= 0} {
            dict lappend groups "channel $pair" $pin
        } else {
            dict lappend groups band $pin
            dict lappend groups [expr {$y > $column_bottom ? "spine" : "south band"}] $pin
        }
        if {$inst in $port_registers} { dict lappend groups "port registers" $pin }
    }
    set mean($clock) [row $clock registers $all]
    if {$clock eq "pclk"} {
        row $clock "port registers" [dict get $groups "port registers"]
        continue
    }
    set tree_means [list [row $clock band [dict get $groups band]]]
    foreach group {"south band" spine "port registers"} {
        row $clock $group [dict get $groups $group]
    }
    foreach pair {0 1 2 3} {
        if {[dict exists $groups "channel $pair"]} {
            set channel($pair) [row $clock "channel $pair" [dict get $groups "channel $pair"]]
            lappend tree_means $channel($pair)
        } else {
            set channel($pair) [row $clock "channel $pair" {}]
        }
    }
}
set tree_offset 0
foreach group {band "channel 0" "channel 1" "channel 2" "channel 3"} {
    if {[dict exists $offsets clk_px,$group]} { set tree_offset [expr {max($tree_offset, [dict get $offsets clk_px,$group])}] }
}
set tree_means [lsearch -all -inline -not $tree_means ""]
set balance [format "clk_px band and channel means %.3f to %.3f ns (%.3f apart); farthest register %.3f ns from its group's mean" \
    [tcl::mathfunc::min {*}$tree_means] [tcl::mathfunc::max {*}$tree_means] \
    [expr {[tcl::mathfunc::max {*}$tree_means] - [tcl::mathfunc::min {*}$tree_means]}] $tree_offset]

# Clock tree pins
# The inputs of the tree's buffers and gates, found from the clock ports through them
set tree_lines {}
foreach clock {clk_px pclk} {
    set queue [list [[$block findBTerm $clock] getNet]]
    set seen {}
    set slew 0
    set count 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {sg13g2_buf_*} $master]} {
                set output [[$inst findITerm X] getNet]
            } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max($slew, 1000 * [get_property $pin slew_max])}]
            incr count
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
    lappend tree_lines [format "%-7s %-22s %6d %44s %8.0f" $clock "clock tree pins" $count "" $slew]
}

# SRAM clock pins against their channel
set sram_pins {}
set leads {}
dict for {inst pin} $sram_clocks {
    lappend sram_pins $pin
    regexp {g_pair\\?\[(\d)} $inst -> pair
    set value [latency $pin clk_px]
    if {$value eq "" || $channel($pair) eq ""} {
        incr missing
        continue
    }
    lappend leads [format "  %-48s %8.3f  lead %6.3f" $inst $value [expr {$channel($pair) - $value}]]
}
row clk_px "SRAM clock pins" $sram_pins

set report [file join $::env(REPORTS_DIR) "clock_[file rootname [file tail $::env(STAGE_ODB)]]_$corner.rpt"]
set out [open $report w]
foreach channel_id [list stdout $out] {
    puts $channel_id "clock latency at $corner, ns (midway between early and late), parasitics $::env(STAGE_PARASITICS)"
    puts $channel_id [format "%-7s %-22s %6s %8s %8s %8s %8s %8s %8s" clock group pins min mean max skew off "slew ps"]
    foreach line $lines { puts $channel_id $line }
    foreach line $tree_lines { puts $channel_id $line }
    puts $channel_id $balance
    puts $channel_id "SRAM clock against the mean of its channel's registers:"
    foreach line $leads { puts $channel_id $line }
}
close $out

if {$missing} {
    error "clock report: $missing groups or pins without a clock arrival"
}
