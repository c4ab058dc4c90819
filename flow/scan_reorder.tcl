# Scan chains reordered by clock once the tree is built
# The chains are stitched by position before the tree exists, so neighbours on a chain can hang
# on distant leaves. Their clocks then differ, and on top of that the derates act on every stage
# below the point where the two branches part. In route-07 such shift paths took 423 hold cells.
# Each chain keeps its flops and its two ends, and is walked again from its first flop. The next
# flop is taken from the next 64 in the old order, preferring one whose capture clock, with
# the derates on both branches below their common point, comes at most 0.1 ns after the current
# flop's clock at the fast corner, and then the closest. A flop passed over 64 times is taken
# next. The successor's scan input joins the same net as before, the flop's output or the buffer
# behind it, so no net gains a load.

proc scan_source_net {inst} {
    # Net that feeds the next scan input: the flop's output, or a buffer behind it
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list $net $load] }
            if {[string match scan_out_gate_* [$load getName]]} { return [list $net ""] }
            if {[string match {sg13g2_buf_*} [[$load getMaster] getName]]} { lappend queue [[$load findITerm X] getNet] }
        }
    }
    error "no scan successor behind [$inst getName]"
}

# Clock arrival at the fast corner at a pin, midway between early and late
proc fast_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach clock {clk_px pclk} {
        if {[dict exists $arrivals $clock fast]} { return [expr {1e9 * [dict get $arrivals $clock fast]}] }
    }
    error "no clock arrival at [get_full_name $pin]"
}

# A flop's clock branch: the tree cells from the port down, each with its output's arrival
set branch_arrivals {}
proc clock_branch {inst} {
    set branch {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set name [$cell getName]
        if {![dict exists $::branch_arrivals $name]} {
            dict set ::branch_arrivals $name [fast_arrival [get_pins "$name/[[$driver getMTerm] getName]"]]
        }
        set branch [linsert $branch 0 $name]
        set input [expr {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" ? [$cell findITerm CLK] : [$cell findITerm A]}]
        set net [$input getNet]
    }
    return $branch
}

# Wire length in um between two flops, and whether the second one's clock comes too late
proc hop {a b} {
    lassign [dict get $::location $a] ax ay
    lassign [dict get $::location $b] bx by
    set common 0.0
    foreach cell_a [dict get $::branch $a] cell_b [dict get $::branch $b] {
        if {$cell_a ne $cell_b || $cell_a eq ""} break
        set common [dict get $::branch_arrivals $cell_a]
    }
    set launch [dict get $::arrival $a]
    set capture [dict get $::arrival $b]
    set late [expr {$capture - $launch + 0.05 * ($capture - $common + $launch - $common)}]
    return [list [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}] [expr {$late > $::scan_step}]]
}

set scan_window 64
set scan_step 0.1
set hops_before 0
set hops_after 0
set length_before 0
set length_after 0
for {set chain_index 0} {[$block findNet "scan_in_buffered_$chain_index"] ne "NULL"} {incr chain_index} {
    # Old order
    set first ""
    foreach iterm [[$block findNet "scan_in_buffered_$chain_index"] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set first [$iterm getInst] }
    }
    if {$first eq ""} { error "chain $chain_index has no first flop" }
    set order {}
    set source {}
    set inst $first
    while {$inst ne ""} {
        lappend order $inst
        lassign [scan_source_net $inst] net next
        dict set source [$inst getName] $net
        set inst $next
        if {[llength $order] > 20000} { error "chain $chain_index does not end" }
    }
    set arrival {}
    set location {}
    set branch {}
    sta::worst_slack_cmd max
    foreach inst $order {
        dict set arrival [$inst getName] [fast_arrival [get_pins "[$inst getName]/CLK"]]
        dict set location [$inst getName] [$inst getLocation]
        dict set branch [$inst getName] [clock_branch $inst]
    }
    set names [lmap inst $order { $inst getName }]
    for {set index 1} {$index < [llength $names]} {incr index} {
        lassign [hop [lindex $names $index-1] [lindex $names $index]] length late
        set length_before [expr {$length_before + $length}]
        incr hops_before $late
    }

    # New order: the last flop stays last
    set last [lindex $names end]
    set pending [lrange $names 1 end-1]
    set passed {}
    set current [lindex $names 0]
    set walk [list $current]
    while {[llength $pending]} {
        set oldest [lindex $pending 0]
        if {[dict exists $passed $oldest] && [dict get $passed $oldest] >= $scan_window} {
            set pick 0
        } else {
            set pick ""
            set best ""
            for {set index 0} {$index < min($scan_window, [llength $pending])} {incr index} {
                lassign [hop $current [lindex $pending $index]] length late
                set cost [expr {$length + 1e6 * $late}]
                if {$best eq "" || $cost < $best} {
                    set best $cost
                    set pick $index
                }
            }
        }
        for {set index 0} {$index < $pick} {incr index} { dict incr passed [lindex $pending $index] }
        set current [lindex $pending $pick]
        set pending [lreplace $pending $pick $pick]
        lappend walk $current
    }
    lappend walk $last
    for {set index 1} {$index < [llength $walk]} {incr index} {
        lassign [hop [lindex $walk $index-1] [lindex $walk $index]] length late
        set length_after [expr {$length_after + $length}]
        incr hops_after $late
    }

    # Restitch
    for {set index 1} {$index < [llength $walk] - 1} {incr index} {
        [[$block findInst [lindex $walk $index]] findITerm SCD] disconnect
    }
    for {set index 1} {$index < [llength $walk] - 1} {incr index} {
        [[$block findInst [lindex $walk $index]] findITerm SCD] connect [dict get $source [lindex $walk $index-1]]
    }
    # The last flop's input and the first flop's output are the ends kept from before
    set last_scd [[$block findInst $last] findITerm SCD]
    $last_scd disconnect
    $last_scd connect [dict get $source [lindex $walk end-1]]
    if {[llength $walk] != [llength $names]} { error "chain $chain_index lost flops in the reorder" }
}
puts [format "scan chains reordered: %d chains, shift hops whose capture comes more than %.1f ns late at the fast corner %d -> %d, scan wire %.0f -> %.0f um" \
    $chain_index $scan_step $hops_before $hops_after $length_before $length_after]
