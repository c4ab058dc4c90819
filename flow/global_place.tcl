# Global placement, then scan stitching and tie cells

source [file join [file dirname [info script]] load.tcl]
load_stage [stage_file 2_3_pdn.odb]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Port registers beside their pins
# Every register on a path from or to the fetch or stream ports is placed in a box beside its
# edge's pins, below the SRAM columns, before global placement, and held there while it runs, so
# that the logic around it is placed with it and its clock hangs on a short branch of the south
# band's tree. In run route-03 these registers were moved after global placement and their logic
# stayed behind, so the fetch input paths crossed the south band twice and missed setup by
# 0.372 ns; held in place from the start (tree trial tree9) the same paths met on placement
# estimates. Each register goes to the row of the pin on its path, in columns 25 um apart from the
# edge. A register that serves both edges stays where it is. The APB registers are left alone:
# every configuration register takes apb_pwdata, and pclk's port skew is under 0.1 ns.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set band_top [expr {min($band_top, [[$inst getBBox] yMin])}] }
}
set band_top [expr {$band_top - round(($::env(MACRO_HALO) + 2) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column [expr {round(25 * $dbu)}]
set box_width [expr {round(240 * $dbu)}]
set box_height [expr {round(260 * $dbu)}]
set port_boxes [dict create \
    west [list [$core xMin] [expr {$band_top - $box_height}] [expr {[$core xMin] + $box_width}] $band_top] \
    east [list [expr {[$core xMax] - $box_width}] [expr {$band_top - $box_height}] [$core xMax] $band_top]]
set edge_ports [dict create \
    west [list {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]} {fetch_req_valid fetch_req_addr[*] fetch_rsp_ready}] \
    east [list {m_axis_tready} {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]]
set register_edges {}
set register_pin {}
proc port_pin_y {port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} { error "no port [get_full_name $port]" }
    lassign [$bterm getFirstPinLocation] - - y
    return $y
}
dict for {edge ports} $edge_ports {
    lassign $ports inputs outputs
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
        dict lappend register_edges $inst $edge
        if {![dict exists $register_pin $inst]} {
            dict set register_pin $inst [port_pin_y [get_property $path startpoint]]
        }
    }
    foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set inst [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
        dict lappend register_edges $inst $edge
        if {![dict exists $register_pin $inst]} {
            dict set register_pin $inst [port_pin_y [get_property $path endpoint]]
        }
    }
}
# The registers of the handshake outputs come first, so that on the gated clock they took the
# first column of their rows, nearest the edge (taken by name alone they came out 170 to 200 um
# from their pins in a trial). On the ungated clock they are on the clock pin's net, and the rule
# below leaves them where global placement puts them: 128 to 518 um from their pins in run
# route-10. Held here regardless, they stood at their pins in trial t2 (closure round 7), but
# global placement moved two of the clock control's registers to the west edge.
set handshake_registers {}
foreach path [find_timing_paths -to [get_ports {fetch_req_valid fetch_rsp_ready m_axis_tvalid}] -path_delay max \
                  -group_path_count 100 -endpoint_path_count 1] {
    dict set handshake_registers [sta::sta_to_db_inst [[get_property $path startpoint] instance]] 1
}
if {[dict size $handshake_registers] != 3} {
    error "expected one register behind each handshake output, found [dict size $handshake_registers]"
}
set by_name [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $register_edges]]
set ordered {}
foreach inst $by_name { if {[dict exists $handshake_registers $inst]} { lappend ordered $inst } }
foreach inst $by_name { if {![dict exists $handshake_registers $inst]} { lappend ordered $inst } }
set moved [dict create west 0 east 0]
set held {}
set used {}
foreach inst $ordered {
    set edges [lsort -unique [dict get $register_edges $inst]]
    if {[llength $edges] != 1 || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    # The clock control's own registers run on the clock pin's net, ahead of the root gate, and stay
    # by the root; held in the west box they drew 445 ps of clock slew in a trial.
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [llength [$clock_net getBTerms]]} continue
    lassign [dict get $port_boxes $edges] left bottom right top
    set height [[$inst getMaster] getHeight]
    set width [[$inst getMaster] getWidth]
    set y [expr {min(max([dict get $register_pin $inst], $bottom), $top - $height)}]
    set row [expr {($y - [$core yMin]) / $row_height}]
    set y [expr {[$core yMin] + $row * $row_height}]
    set slot [expr {[dict exists $used $edges,$row] ? [dict get $used $edges,$row] : 0}]
    dict set used $edges,$row [expr {$slot + 1}]
    if {$edges eq "west"} {
        set x [expr {$left + $site_width * 4 + $slot * $column}]
    } else {
        set x [expr {$right - $site_width * 4 - $width - $slot * $column}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    dict incr moved $edges
}
puts "port registers held beside their pins: [dict get $moved west] west, [dict get $moved east] east"
if {[dict get $moved west] < 64} { error "expected the 64 fetch data capture registers among the west port registers" }

# Global placement
grt::set_seed $::env(FLOW_SEED)
global_placement -density $::env(PLACE_DENSITY) -timing_driven \
    -pad_left 1 -pad_right 1
foreach inst $held { $inst setPlacementStatus PLACED }

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Tie cells
# Yosys leaves one tie cell of each kind for the whole design. Its loads, output ports included, are
# taken in 20 um bands from south to north, snaking east and west, and every run of eight gets its
# own tie cell at the run's centre. repair_tie_fanout would give each load a cell of its own.
set block [ord::get_db_block]
set band [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set tie_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match {sg13g2_tie*} [$master getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} continue
    set keyed {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $bterm]
    }
    set keyed [lsort -index 0 -integer [lsort -index 1 -integer $keyed]]
    for {set first 0} {$first < [llength $keyed]} {incr first $::env(TIE_MAX_FANOUT)} {
        set group [lrange $keyed $first [expr {$first + $::env(TIE_MAX_FANOUT) - 1}]]
        set x_sum 0
        set y_sum 0
        foreach item $group {
            incr x_sum [lindex $item 2]
            incr y_sum [lindex $item 3]
        }
        if {$first == 0} {
            set tie $inst
        } else {
            set tie [odb::dbInst_create $block $master "[$inst getName]_$first"]
            set tie_net [odb::dbNet_create $block "[$net getName]_$first"]
            [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
            foreach item $group {
                set load [lindex $item 4]
                $load disconnect
                $load connect $tie_net
            }
        }
        $tie setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr tie_count
    }
}
puts "tie cells: $tie_count"

# Supplies of the new cells
global_connect

write_db [stage_file 3_1_global_place.odb]
