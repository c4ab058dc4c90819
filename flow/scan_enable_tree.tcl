# scan_en distribution, sourced by the tree stage once the clock gates and the scan flops are in place
#
# Since the scan mode times scan_en at 25 MHz (specification, Scan and modes), its distribution is
# built here instead of being left to the fanout repair of placement. That repair grew one branch
# into a chain of 12 buf_16 with two loads each, 17 levels deep in all, and left a buf_1 driving
# eight clock-gate test enables with 1.22 ns of slew at the slow corner (run route-08, read with
# scan_en free at 25 MHz). Here the buffers of the old distribution are taken out, and every load
# (the scan-enable pin of each scan flop, the test enable of each clock gate, and the gates at the
# scan_out pins) is grouped by position, eight to a group, by halving each set along its wider side
# in proportion to the groups that it holds. Each group gets a buffer at its middle, and the buffers
# are grouped again, level by level, until at most eight remain. Those hang on one buf_16 beside a
# new port buffer (buf_4) at the scan_en pin, which also drives, through a leaf buffer of its own, the loads that
# lie within 150 um of the pin (the root clock gate and the gates at the scan_out pins), so that
# these are not reached through the middle of the die. Leaves are buf_4, the levels above buf_8 and
# the top buf_16. Hold at the fast corner is left to the stage's hold repair, which sees scan_en
# free in the flow's constraints.

proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} { error "scan_en tree: no scan_en port" }
    lassign [$port getFirstPinLocation] - pin_x pin_y

    # The port's net: every buffer behind it belongs to the old distribution, the port buffer too,
    # since placement's repair may have split the port's own net (two buffers on it in trial t1).
    set port_net [$port getNet]
    # The old distribution: buffers behind the port, and the loads behind them
    set old_buffers {}
    set loads {}
    set queue [list $port_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_inv_* $master]} {
                error "scan_en tree: inverter [$inst getName] in the scan_en distribution"
            }
            if {[string match sg13g2_buf_* $master]} {
                lappend old_buffers $inst
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_antenna* $master]} {
                # Diodes come with routing; none stand here yet, but one would go with its net.
                lappend old_buffers $inst
            } else {
                lappend loads $iterm
            }
        }
    }
    set old_count [llength $old_buffers]

    # Loads by name, so that runs repeat
    set named {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm $x $y]
    }
    set named [lsort -index 0 $named]

    # Take the old buffers out and free the loads
    set old_nets {}
    foreach inst $old_buffers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
        }
    }
    foreach item $named { [lindex $item 1] disconnect }
    foreach inst $old_buffers { odb::dbInst_destroy $inst }
    foreach net [lsort -unique $old_nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }

    # Near loads and the rest
    set near {}
    set far {}
    set reach [expr {150 * $dbu}]
    foreach item $named {
        lassign $item name iterm x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} { lappend near $item } else { lappend far $item }
    }
    if {[llength $near] > 8} {
        # More than a leaf's worth near the pin: the nearest eight stay near
        set near [lsort -integer -index 2 $near]
        set far [concat $far [lrange $near 8 end]]
        set near [lrange $near 0 7]
    }

    set masters [dict create leaf [$db findMaster sg13g2_buf_4] mid [$db findMaster sg13g2_buf_8] top [$db findMaster sg13g2_buf_16]]
    set ::scan_enable_buffers 0
    set ::scan_enable_levels 0

    # A buffer at the middle of its loads; loads are {name iterm x y}
    proc place_driver {block master name group} {
        set sx 0
        set sy 0
        foreach item $group {
            set sx [expr {$sx + [lindex $item 2]}]
            set sy [expr {$sy + [lindex $item 3]}]
        }
        set x [expr {round(double($sx) / [llength $group])}]
        set y [expr {round(double($sy) / [llength $group])}]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $net
        foreach item $group { [lindex $item 1] connect $net }
        incr ::scan_enable_buffers
        return [list $name [$buffer findITerm A] $x $y]
    }

    # Groups of at most eight, in proportion to the groups that each half holds
    proc split_even {items groups} {
        if {$groups <= 1} { return [list $items] }
        set xs [lmap item $items { lindex $item 2 }]
        set ys [lmap item $items { lindex $item 3 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
        set sorted [lsort -integer -index $axis $items]
        set low_groups [expr {$groups / 2}]
        set cut [expr {round(double([llength $sorted]) * $low_groups / $groups)}]
        return [concat [split_even [lrange $sorted 0 $cut-1] $low_groups] \
                       [split_even [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
    }

    set top_room [expr {[llength $near] ? 7 : 8}]
    set level 0
    set items $far
    while {[llength $items] > $top_room} {
        set groups [expr {([llength $items] + 7) / 8}]
        set master [dict get $masters [expr {$level == 0 ? "leaf" : "mid"}]]
        set next {}
        set index 0
        foreach group [split_even $items $groups] {
            lappend next [place_driver $block $master "scan_en_l${level}_$index" $group]
            incr index
        }
        set items $next
        incr level
    }
    set ::scan_enable_levels $level

    # A new port buffer at the pin, and the top buf_16 beside it
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set port_master [$db findMaster sg13g2_buf_4]
    set bx [expr {[$core xMin] + (($pin_x - [$port_master getWidth] / 2 - [$core xMin]) / $site_width) * $site_width}]
    set by [$core yMin]
    set port_buffer [odb::dbInst_create $block $port_master scan_en_port_buffer]
    $port_buffer setLocation $bx $by
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $port_net
    set root_net [odb::dbNet_create $block scan_en_port_net]
    [$port_buffer findITerm X] connect $root_net
    incr ::scan_enable_buffers
    set top [odb::dbInst_create $block [dict get $masters top] scan_en_top]
    $top setLocation $bx [expr {$by + [[dict get $masters top] getHeight]}]
    $top setPlacementStatus PLACED
    [$top findITerm A] connect $root_net
    set top_net [odb::dbNet_create $block scan_en_top_net]
    [$top findITerm X] connect $top_net
    incr ::scan_enable_buffers
    foreach item $items { [lindex $item 1] connect $top_net }
    if {[llength $near]} {
        set local [place_driver $block [dict get $masters leaf] scan_en_near $near]
        [lindex $local 1] connect $top_net
    }
    puts [format "scan_en tree: %d loads (%d within 150 um of the pin), %d buffers in %d levels below the top buffer, %d old buffers taken out" \
        [llength $named] [llength $near] $::scan_enable_buffers $level $old_count]
}

scan_enable_tree
detailed_placement
