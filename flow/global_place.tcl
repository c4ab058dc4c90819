# Global placement, then scan stitching and tie cells

source [file join [file dirname [info script]] load.tcl]
load_stage [stage_file 2_3_pdn.odb]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Global placement
grt::set_seed $::env(FLOW_SEED)
global_placement -density $::env(PLACE_DENSITY) -timing_driven \
    -pad_left 1 -pad_right 1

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
