# Clock tree, SRAM clock taps and timing repair at both corners

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] load_tree.tcl]
load_stage [stage_file 3_place.odb]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Root gate at the clk_px pin
# The root gate is the only cell that clk_px itself drives besides the few ungated registers of
# the clock control, so it is moved to the pin and the whole gated tree starts there.
set clock_port [$block findBTerm clk_px]
set root_gate ""
foreach iterm [[$clock_port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { set root_gate [$iterm getInst] }
}
if {$root_gate eq ""} { error "no clock gate on the clk_px net" }
lassign [$clock_port getFirstPinLocation] - pin_x pin_y
set core [$block getCoreArea]
set gate_width [[$root_gate getMaster] getWidth]
$root_gate setLocation [expr {$pin_x - $gate_width / 2}] [$core yMin]
$root_gate setPlacementStatus PLACED
detailed_placement
lassign [$root_gate getLocation] gate_x gate_y
puts [format "root gate %s at %.1f %.1f um, %.1f um from the clk_px pin" [$root_gate getName] \
    [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] \
    [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]]
$root_gate setPlacementStatus FIRM

# Root gate enable beside the gate
# The enable's registers are clocked at the tree's full latency and the gate at the root, so
# the enable keeps about 3 ns of the cycle. Placed with the clock control's other logic, its
# last gate, a weak NAND, drove a wire across the die to the pin (-0.38 ns after the tree in
# route-06), where the slew stayed under the library limit and no repair touched it. Moving
# that gate alone left the same wire on the NOR in front of it, so the gate and every
# combinational cell that feeds only the enable move beside the root gate. Shared buffers and
# registers stay, and their long wires are left to timing repair.
proc enable_logic {iterm depth} {
    set cells {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} { return $cells }
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] } elseif {[$other isInputSignal]} { incr loads }
    }
    if {$driver eq "" || $loads != 1 || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        return $cells
    }
    lappend cells $driver
    foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend cells {*}[enable_logic $input [expr {$depth - 1}]] }
    }
    return $cells
}
set enable_cells [enable_logic [$root_gate findITerm GATE] 4]
if {![llength $enable_cells]} { error "root gate [$root_gate getName] has no enable logic of its own" }
set slot 0
foreach inst $enable_cells {
    $inst setLocation [expr {$gate_x + ($slot % 3) * round(8 * $dbu)}] \
        [expr {$gate_y + (1 + $slot / 3) * round(3.78 * $dbu)}]
    $inst setPlacementStatus PLACED
    incr slot
}
detailed_placement
puts "root gate enable: [join [lmap inst $enable_cells { format "%s (%s)" [$inst getName] [[$inst getMaster] getName] }] {, }] beside the gate"

# Loads split by position into groups of at most size, halving along the wider side
proc split_by_position {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [split_by_position [lrange $sorted 0 $half-1] $size] \
                   [split_by_position [lrange $sorted $half end] $size]]
}

# Bank-pair channels
set channel_boxes [find_channels $block]

# Wide clock gates cloned
# A gate whose registers spread over the south band gets a subtree four levels deep, so its own
# clock pin is served 0.76 ns ahead of the registers that drive its enable. In run route-02 that
# cost gate _198165_ (190 registers over 1,244 x 348 um) its setup check by 71 ps. Each gate with
# more than 96 registers is cloned on the same enable, test enable and clock, and the clones share
# its registers by position, at most 64 each, which takes two levels off every subtree.
#
# The heads of the stepper and the predictor load when their take is decided, in the cycle, from
# a tag-array read and a compare. Their gates missed setup in route-03 (-0.146 ns) even as clones
# of 64, and with the take as a multiplexer at D instead, its buffer tree to 190 flops took 0.9 ns
# and the predictor's head missed by 0.33 ns after the tree (clean run at 1a781f5). Their gates
# are cloned down to the fanout limit of eight registers, so that each gate stands among its
# registers with no subtree behind it and its clock comes within a buffer of theirs.
# They are found by their registers' names, since the enable nets are renamed by synthesis.
#
# A gate whose registers lie in more than one channel, or in a channel and the band, gets a clone
# for each of them, so that every gate belongs to one channel's tree or to the band's. In route-05
# the gate of u_fill_engine.fill_beat_data served registers on both sides of the lower SRAM of
# channel 2.
set head_registers {u_stepper.head* u_stepper.step_lookup_* u_predictor.head_* u_predictor.predict_lookup_*}
proc head_gate {inst} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        foreach pattern $::head_registers {
            if {[string match $pattern $name]} { return [lindex [split $name .] 0] }
        }
    }
    return ""
}
set gate_clones 0
set region_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getName] eq [$root_gate getName]} continue
    set regions {}
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        dict lappend regions [channel_at $x $y] [list $iterm $x $y]
        incr count
    }
    set head [expr {[head_gate $inst] ne ""}]
    set groups {}
    dict for {region loads} $regions {
        if {$head} {
            lappend groups {*}[split_by_position $loads 8]
        } elseif {$count > 96} {
            lappend groups {*}[split_by_position $loads 64]
        } else {
            lappend groups $loads
        }
    }
    if {[dict size $regions] > 1} { incr region_gates }
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set name "[$inst getName]_clone$index"
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        lassign [$inst getLocation] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach load [lindex $groups $index] {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        incr gate_clones
    }
}
global_connect
puts "clock gate clones: $gate_clones; gates with registers in more than one channel or the band: $region_gates"
set leaf_gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set unit [head_gate $inst]
    if {$unit ne ""} { dict incr leaf_gates $unit }
}
foreach unit {u_stepper u_predictor} {
    if {![dict exists $leaf_gates $unit]} { error "no clock gate of the $unit head found" }
    puts "clock gates of the $unit head: [dict get $leaf_gates $unit]"
}

# Clock gates beside their registers
# Placement puts a gate by its enable logic and the tree builder puts the gate's subtree by its
# registers. A gate far from its registers then drives a long wire with the kit's weakest clock
# drive (1.4 ns of slew and 1.7 ns of extra latency at the fetch-port registers in run route-01),
# so every gate moves to the middle of its registers before the tree is built.
proc move_gates_to_loads {block root_gate} {
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getName] eq [$root_gate getName]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] - x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {!$count} continue
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    detailed_placement
    return $moved
}
set gates_moved [move_gates_to_loads $block $root_gate]
puts "clock gates moved to their registers: $gates_moved"

# Ungated port registers off the tree
# The registers of the three handshake outputs are on the ungated clk_px, so that the first edge
# that samples rst_px_n low reaches them while the root gate is still closed at power up. They
# stand at the west and east pins, far from the clock control's registers beside the root gate, so
# they are taken off the clock before the tree is built and get a branch of their own, timed to the
# mean register arrival, ahead of the port register branches below.
set ungated_port_pins {}
foreach path [find_timing_paths -to [get_ports {fetch_req_valid fetch_rsp_ready m_axis_tvalid}] -path_delay max \
                  -group_path_count 100 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] ne [$clock_port getNet]} {
        error "handshake register [$inst getName] is not clocked straight from the clk_px port"
    }
    dict set ungated_port_pins [$inst getName] $iterm
}
if {[dict size $ungated_port_pins] != 3} {
    error "expected one ungated register behind each handshake output, found [dict size $ungated_port_pins]"
}
dict for {name iterm} $ungated_port_pins { $iterm disconnect }
puts "ungated port registers off the tree: [join [dict keys $ungated_port_pins] {, }]"

# SRAM clock pins off the tree
# They are taken off the gated clock before the tree is built and hung on an early tap afterwards.
set gated_clock [[$root_gate findITerm GCLK] getNet]
set sram_clock_pins {}
foreach iterm [$gated_clock getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_clock_pins $iterm }
}
if {[llength $sram_clock_pins] != 8} {
    error "expected eight SRAM clock pins on [$gated_clock getName], found [llength $sram_clock_pins]"
}
foreach iterm $sram_clock_pins { $iterm disconnect }

# Channel trunks
# No vertical routing layer crosses an SRAM, so a clock wire into a channel must enter from the
# spine. Every sink of the gated clock in a channel, register or fine gate, moves to the trunk of
# its channel, driven by a strong buffer at the channel's mouth, and the tree builder then builds
# each trunk's tree inside its channel and the band's tree outside them. In run route-05 the
# branches for the south band ran through channel 2, and u_fill_engine.fill_beat_data came 1.8 ns
# late after three trips in and out of its mouth.
set mouth_master [[ord::get_db] findMaster sg13g2_buf_16]
set mouths {}
foreach pair {0 1 2 3} {
    lassign [dict get $channel_boxes $pair] - - - - mouth_x mouth_y
    set mouth [odb::dbInst_create $block $mouth_master "channel_mouth_$pair"]
    $mouth setLocation $mouth_x $mouth_y
    $mouth setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block "channel_trunk_$pair"]
    $trunk setSigType CLOCK
    [$mouth findITerm A] connect $gated_clock
    [$mouth findITerm X] connect $trunk
    dict set mouths $pair $mouth
}
set channel_sinks {}
foreach iterm [$gated_clock getITerms] {
    if {![$iterm isInputSignal] || [string match channel_mouth_* [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    set pair [channel_at $x $y]
    if {$pair >= 0} { lappend channel_sinks [list $iterm $pair] }
}
foreach sink $channel_sinks {
    lassign $sink iterm pair
    $iterm disconnect
    $iterm connect [[[dict get $mouths $pair] findITerm X] getNet]
}
global_connect
detailed_placement
puts "sinks moved to the channel trunks: [llength $channel_sinks]"

# Tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at most eight sinks.
# The tree builder's dummy loads are left out. In route-05 one of them, in the south band, hung on a
# leaf buffer in channel 2, and its wire round the SRAM gave three registers 279 ps of clock slew at
# the typical corner.
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -tree_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 150 \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none
report_cts

# Root gate buffer
# The kit's gate has the drive of its smallest size, and the trunk from the pin to the middle of the
# die took 0.6 ns and 0.9 ns of slew through it, so a strong buffer goes right behind it.
lassign [$root_gate getLocation] gate_x gate_y
insert_buffer -net [[[$root_gate findITerm GCLK] getNet] getName] -buffer_cell sg13g2_buf_16 -buffer_name root_gate_buffer \
    -location [list [expr {($gate_x + $gate_width) / double($dbu) + 2}] [expr {$gate_y / double($dbu)}]]
detailed_placement

# Clock port buffers
# The constraints drive each clock port from a buf_4. The tree builder puts the pclk root among
# its registers, and in route-07 that buf_4 drove 0.9 mm of wire to it, with 333 ps at the root's
# input. A port whose first loads lie more than 60 um from its pin gets a strong buffer at the pin.
foreach port_name {clk_px pclk} {
    set port [$block findBTerm $port_name]
    lassign [$port getFirstPinLocation] - port_x port_y
    set far 0
    foreach iterm [[$port getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $port_x) + abs($y - $port_y) > 60 * $dbu} { set far 1 }
    }
    if {!$far} continue
    insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_buf_16 -buffer_name ${port_name}_port_buffer \
        -location [list [expr {$port_x / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
    set port_buffer ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} { set port_buffer [$iterm getInst] }
    }
    set trunk [[$port_buffer findITerm X] getNet]
    $trunk setSigType CLOCK

    # A load more than 400 um from the pin gets a repeater halfway
    set repeaters 0
    foreach iterm [$trunk getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $port_x) + abs($y - $port_y) <= 400 * $dbu} continue
        set name "${port_name}_repeater_$repeaters"
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        $repeater setLocation [expr {($x + $port_x) / 2}] [expr {($y + $port_y) / 2}]
        $repeater setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${name}_clk"]
        $branch setSigType CLOCK
        $iterm disconnect
        $iterm connect $branch
        [$repeater findITerm A] connect $trunk
        [$repeater findITerm X] connect $branch
        incr repeaters
    }
    puts "clock port $port_name: buffer at the pin, $repeaters repeaters"
}
global_connect
detailed_placement

# Delay chains
# The tree builder balances its branches with chains of buf_16, each driving only the next, and
# route-07 had 244 of them besides 35 more ahead of the clock control registers. A stage that
# drives one equal stage beside it has the same delay at any size, so every link of such a chain
# moves down to buf_4 and saves most of its power. The last two links keep their size, and the
# one before them becomes a buf_8, since they drive the branch itself.
proc single_load {inst} {
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]} { return "" }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {![string match {sg13g2_buf_*} [[$load getMaster] getName]]} { return "" }
    lassign [$inst getLocation] x y
    lassign [$load getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) > 20 * $::dbu} { return "" }
    return $load
}
set chain_links {}
foreach inst [$block getInsts] {
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
    set load [single_load $inst]
    if {$load ne "" && [single_load $load] ne ""} { dict set chain_links [$inst getName] [$load getName] }
}
set chain_sizes {}
dict for {name load} $chain_links {
    set master [expr {[dict exists $chain_links $load] ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set inst [$block findInst $name]
    set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    if {[lsearch $sizes [[$inst getMaster] getName]] > [lsearch $sizes $master]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict incr chain_sizes $master
    }
}
detailed_placement
puts "delay chain links resized: [dict size $chain_links] links, [join [lmap {master count} $chain_sizes { format "%d to %s" $count $master }] {, }]"

# Clock gates beside their subtrees
# The tree builder puts a gate's subtree root in the middle of the subtree's sinks, which can
# still lie a few hundred microns from the gate. At global route the fetch-port gate then drove
# 0.17 pF with 1.0 ns of slew, so each gate moves next to the buffers that it drives, and the
# strong tree buffer above it drives the longer wire instead.
set gates_moved [move_gates_to_loads $block $root_gate]
puts "clock gates moved beside their subtrees: $gates_moved"

# Clock cells across an SRAM or out of their region
# The tree builder moves a branch point that falls on an SRAM to the nearest free row, which can lie
# in the channel on the far side from its loads. No vertical signal layer crosses an SRAM, so that
# wire detours around the SRAM at routing. Such buffers move to the middle of their loads, and the
# passes repeat so that a parent follows its moved children.
#
# Every buffer and gate also stays in its own tree's region: those of a channel's trunk inside the
# channel, and those of the band off the SRAM columns. In a trial of this tree the band's branch
# points landed in channel 2, and gates of channel 2 followed delay buffers into the south band.
# A cell out of its region moves to the nearest place inside it. The mouths stay where they are.
# A buffer that drives only registers and stands more than 100 um from their middle moves there
# too: in the same trial a leaf of channel 2 stood 470 um west of its registers.
set macro_boxes {}
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $columns [$box xMin]]} { dict set columns [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        lassign [dict get $columns [$box xMin]] left bottom right top
        dict set columns [$box xMin] [list $left [expr {min($bottom, [$box yMin])}] $right [expr {max($top, [$box yMax])}]]
    }
}
proc across_macro {x1 y1 x2 y2} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$bottom < min($y1, $y2) || $top > max($y1, $y2)} continue
        if {($x1 >= $left && $x1 <= $right) || ($x2 >= $left && $x2 <= $right)} { return 1 }
    }
    return 0
}

# Nearest place of a cell's own region: its channel, or the band below and beside the columns
proc region_location {region x y} {
    set margin [expr {12 * $::dbu}]
    if {$region >= 0} {
        if {[channel_at $x $y] == $region} { return [list $x $y] }
        lassign [dict get $::channel_boxes $region] left bottom right top
        set x [expr {min(max($x, $left + $margin), $right - $margin)}]
        set y [expr {min(max($y, $bottom + $margin), $top - $margin)}]
        return [list $x $y]
    }
    set core [$::block getCoreArea]
    foreach column [dict values $::columns] {
        lassign $column left bottom right top
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set best [list $x [expr {$bottom - $margin}]]
        set distance [expr {$y - $bottom + $margin}]
        if {$left - $margin > [$core xMin] && $x - $left + $margin < $distance} {
            set best [list [expr {$left - $margin}] $y]
            set distance [expr {$x - $left + $margin}]
        }
        if {$right + $margin < [$core xMax] && $right + $margin - $x < $distance} {
            set best [list [expr {$right + $margin}] $y]
        }
        return $best
    }
    return [list $x $y]
}

set regions {}
dict for {pair mouth} $mouths {
    set queue [list [[$mouth findITerm X] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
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
            dict set regions [$inst getName] $pair
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
}

set leaf_reach [expr {100 * $dbu}]
set moved 0
set regioned 0
for {set pass 0} {$pass < 8} {incr pass} {
    set moved_now 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match channel_mouth_* [$inst getName]] || $inst eq $root_gate} continue
        if {[string match {sg13g2_buf_*} $master]} {
            set output [[$inst findITerm X] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$output eq "NULL" || ($master ne "sg13g2_slgcp_1" && [$output getSigType] ne "CLOCK")} continue
        set region [expr {[dict exists $regions [$inst getName]] ? [dict get $regions [$inst getName]] : -1}]
        lassign [$inst getLocation] x y
        lassign [region_location $region $x $y] new_x new_y
        if {$new_x != $x || $new_y != $y} {
            $inst setLocation $new_x $new_y
            incr regioned
            incr moved_now
            continue
        }
        if {$master eq "sg13g2_slgcp_1"} continue
        set loads {}
        set across 0
        set leaf 1
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            lassign [$load getLocation] load_x load_y
            lappend loads [list $load_x $load_y]
            if {[across_macro $x $y $load_x $load_y]} { set across 1 }
            if {[string match {sg13g2_buf_*} [[$load getMaster] getName]] || [[$load getMaster] getName] eq "sg13g2_slgcp_1"} { set leaf 0 }
        }
        if {![llength $loads]} continue
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
        }
        lassign [region_location $region [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] new_x new_y
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {!$across && !($leaf && $distance > $leaf_reach)} continue
        if {$distance < 2 * $dbu} continue
        $inst setLocation $new_x $new_y
        incr moved
        incr moved_now
    }
    if {!$moved_now} break
    detailed_placement
}
puts "clock buffers moved across SRAMs: $moved; clock cells moved into their own region: $regioned"

# Long leaf nets
# Some buffers that the tree builder leaves at the channels' ends, and some subtrees of the
# fine gates, drive registers spread over several hundred microns: in a trial of this tree a
# buffer at the mouth of channel 1 drove seven registers over 812 um, with 299 ps of slew at the
# slow corner. Where a net's register loads span more than 200 um, they are cut by position into
# groups of at most 200 um, each with a buffer in its middle, and the driver is made strong
# enough for the new wires.
proc split_by_span {loads span} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || max($width, $height) <= $span} { return [list $loads] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_span [lrange $sorted 0 $half-1] $span] [split_by_span [lrange $sorted $half end] $span]]
}
set strong_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set span [expr {200 * $dbu}]
set split_nets 0
set leaf_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
        if {![string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {$driver eq "" || !$registers || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} continue
    set groups [split_by_span $loads $span]
    if {[llength $groups] < 2} continue
    foreach group $groups {
        set name "clock_leaf_$leaf_buffers"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block "${name}_clk"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        incr leaf_buffers
    }
    if {[$driver getMaster] ne $strong_master} { $driver swapMaster $strong_master }
    incr split_nets
}
global_connect
detailed_placement
puts "long clock nets split: $split_nets, with $leaf_buffers buffers"

# Leaf nets across an SRAM
# In run route-03 eight bank-pair registers just south of the lower SRAMs of channels 2 and 3
# hung on a leaf buffer inside the channel. The placement estimate saw a short net, but no
# vertical routing layer crosses an SRAM, so the routed wire went round it through the spine
# and those clock pins saw 242 ps of slew at the typical corner against 150 ps. Every clock net
# driven by a buffer has its register loads sorted by side: a register outside the driver's
# channel, or across an SRAM from it, goes to a new buffer among the registers on that side, fed
# from the driver's own input, so the subtree keeps its depth and no clock pin is served round an
# SRAM. Buffer and gate loads are left alone: nets entering a channel from outside already end on
# its mouth buffer, and splitting those in a trial added levels (channel 0 came 1.6 ns late).
set side_master [[ord::get_db] findMaster sg13g2_buf_8]
set side_nets 0
set side_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} continue
    lassign [$driver getLocation] driver_x driver_y
    set driver_side [channel_at $driver_x $driver_y]
    set sides {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]
            || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
        lassign [$iterm getAvgXY] - x y
        set side [channel_at $x $y]
        if {$driver_side < 0 && $side >= 0} continue
        if {$side == $driver_side && ![across_macro $driver_x $driver_y $x $y]} continue
        dict lappend sides "$side,[expr {$y > $driver_y}]" [list $iterm $x $y]
    }
    if {![dict size $sides]} continue
    dict for {side loads} $sides {
        set name "clock_side_$side_buffers"
        set buffer [odb::dbInst_create $block $side_master $name]
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        set side_net [odb::dbNet_create $block "${name}_clk"]
        $side_net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $side_net
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $side_net
        }
        incr side_buffers
    }
    # A driver left without loads goes.
    set left_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr left_loads }
    }
    if {!$left_loads} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    incr side_nets
}
global_connect
detailed_placement
puts "clock nets split by SRAM side: $side_nets, with $side_buffers buffers"

# Clock nets over the fanout limit
# The tree builder leaves some gated subtrees of 16 registers on a single buffer. Their loads are
# split by position into groups of at most eight, and each group beyond the first gets a twin of
# the buffer on the same input, so the subtree keeps its depth. This runs after every split above,
# because a side buffer is fed from its driver's input: in route-05 three nets that this pass had
# filled to eight came out at nine. A twin of a buffer that a fine gate drives stands beside it,
# so that the weak gate drives a short wire and the twins the long ones. Placed among their
# loads, such twins left the gates of the staging words driving two buffers up to 300 um apart,
# with 373 ps of slew at their inputs at the typical corner after global routing.

# A twin adds a load to its parent's net, so the passes repeat up the tree.
set twins 0
for {set pass 0} {$pass < 6} {incr pass} {
    set made 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match {sg13g2_buf_*} [$master getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] <= 8} continue
        set input [[$inst findITerm A] getNet]
        set gated 0
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { set gated 1 }
        }
        set groups [split_by_position $loads 8]
        for {set index 1} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            set name "[$inst getName]_twin$index"
            set twin [odb::dbInst_create $block $master $name]
            if {$gated} {
                $twin setLocation {*}[$inst getLocation]
            } else {
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    incr sum_x [lindex $load 1]
                    incr sum_y [lindex $load 2]
                }
                $twin setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            }
            $twin setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_clk"]
            $net setSigType CLOCK
            [$twin findITerm A] connect $input
            [$twin findITerm X] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr made
        }
    }
    incr twins $made
    if {!$made} break
}
if {$twins} {
    global_connect
    detailed_placement
}
puts "clock buffer twins for the fanout limit: $twins"

# Gated branches
# A fine gate has a single, weak size. Where it drives more than one buffer (a subtree root and
# its twins), the gate's own output saw up to 271 ps in route-07, so a buf_8 beside the gate
# takes those loads, and the gate drives that one input.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || $inst eq $root_gate} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2} continue
    set buffered 1
    foreach iterm $loads {
        if {![string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {!$buffered} continue
    set buffer [odb::dbInst_create $block $leaf_master "gate_buffer_$gate_buffers"]
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "gate_buffer_${gate_buffers}_clk"]
    $branch setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $branch
    incr gate_buffers
}
if {$gate_buffers} {
    global_connect
    detailed_placement
}
puts "fine gates driving several buffers, given a buffer of their own: $gate_buffers"
set gates_moved [move_gates_to_loads $block $root_gate]
puts "clock gates moved beside their subtrees after the twins: $gates_moved"

estimate_parasitics -placement
write_db [stage_file 4_1_tree.odb]

# Constraints with the built tree
# Port budgets follow the tree through the mean register arrival, so the SDC is read again.
constrain_built_stage placement

# Slew at a pin in ns, the worse of rise and fall; get_property gives the fall slew alone at some pins
proc pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {1e9 * max([$vertex slew rise max], [$vertex slew fall max])}]
}

# Clock buffer sizes
# The tree builder and the steps above use buf_16 wherever a branch might need it, and route-07
# carried 1,838 of them, so that the tree drew 30 mW of the 75 mW of the standard cells. Each
# leaf buffer whose registers see less than 70 ps at the slow corner moves down a size. Doing the
# same higher up the tree added 0.9 ns to its latency in a trial, and twice over 1.5 ns. The
# slew pass at the end of the stage moves back up any leaf that then comes out over the bar,
# and the group balancing below measures the result.
set fixed_sizes {root_gate_buffer* channel_mouth_* *_port_buffer* *_repeater_* sram_clock_buffer_*}
proc fixed_size {name} {
    foreach pattern $::fixed_sizes {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement
set changes {}
foreach inst [$block getInsts] {
    set index [lsearch $sizes [[$inst getMaster] getName]]
    if {$index <= 0 || [fixed_size [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]} continue
    set leaf 1
    set loads 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set load [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$load getMaster] getName]] || [[$load getMaster] getName] eq "sg13g2_slgcp_1"
            || [[$load getMaster] isBlock]} { set leaf 0 }
        if {[pin_slew [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]] > 0.070} { set leaf 0 }
    }
    if {$leaf && $loads} { lappend changes $inst [lindex $sizes $index-1] }
}
foreach {inst master} $changes { $inst swapMaster [[ord::get_db] findMaster $master] }
detailed_placement
estimate_parasitics -placement
puts "leaf clock buffers moved down a size: [expr {[llength $changes] / 2}]"

# Clock arrival at a pin in ns, slow corner, midway between early and late
proc clock_arrival {pin} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_px slow]} { return "" }
    return [expr {1e9 * [dict get $arrivals clk_px slow]}]
}

proc mean_clock_arrival_ns {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { error "no clocked pin among [llength $pins]" }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    }
    return ""
}

# Group latencies
# The band and each channel are brought to one mean arrival at the slow corner, so that short paths
# between them need no hold cells for skew. A group that comes early gets buffers at its root:
# ahead of its mouth for a channel, and ahead of the tree builder's top buffers for the band.
# The delay of one buffer is measured first, then the rest go in at once.
proc group_means {} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match */A_CLK [get_full_name $pin]]} continue
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        dict lappend groups [channel_at $x $y] $arrival
    }
    set means {}
    foreach group [lsort -integer [dict keys $groups]] {
        set arrivals [dict get $groups $group]
        dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}
proc means_text {means} {
    set text {}
    dict for {group mean} $means {
        lappend text [format "%s %.3f" [expr {$group < 0 ? "band" : "channel $group"}] $mean]
    }
    return [join $text ", "]
}

foreach iterm [[[$root_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set root_buffer [$iterm getInst] }
}
set root_net [[$root_buffer findITerm X] getNet]
proc group_root {group} {
    if {$group >= 0} {
        set input [[dict get $::mouths $group] findITerm A]
        return [list [$input getNet] [list $input] [dict get $::mouths $group]]
    }
    set loads {}
    foreach iterm [$::root_net getITerms] {
        if {[$iterm isInputSignal] && ![string match channel_* [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    return [list $::root_net $loads $::root_buffer]
}

# A new buffer on a net, ahead of some of its loads
proc buffer_ahead {net loads master name x y} {
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block "${name}_clk"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $buffer
}

set delay_master [[ord::get_db] findMaster sg13g2_buf_8]
set delay_buffers 0
proc delay_group {group count} {
    for {set index 0} {$index < $count} {incr index} {
        lassign [group_root $group] net loads beside
        lassign [$beside getLocation] x y
        set name [expr {$group < 0 ? "band_delay_$::delay_buffers" : "channel_delay_${group}_$::delay_buffers"}]
        buffer_ahead $net $loads $::delay_master $name $x [expr {$y + 8 * $::dbu}]
        incr ::delay_buffers
    }
}

set means [group_means]
puts "group means before balancing: [means_text $means]"
set target [tcl::mathfunc::max {*}[dict values $means]]
set early {}
dict for {group mean} $means {
    if {$target - $mean > 0.08} {
        dict set early $group $mean
        delay_group $group 1
    }
}
if {[dict size $early]} {
    detailed_placement
    estimate_parasitics -placement
    set measured [group_means]
    dict for {group mean} $early {
        set step [expr {max(0.05, [dict get $measured $group] - $mean)}]
        set count [expr {int(round(($target - [dict get $measured $group]) / $step))}]
        if {$count > 0} { delay_group $group $count }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "group means after $delay_buffers delay buffers: [means_text [group_means]]"

# Ungated registers of the clock control
# The tree builder delays the few registers ahead of the root gate with a chain of buffers, sized
# before the root gate got its own buffer, so the chain now overshoots. Buffers come off its end
# until those registers are back at the mean of the clk_px registers, where the port budgets count.
set gate_feed {}
set net [[$root_gate findITerm CLK] getNet]
while {$net ne [$clock_port getNet]} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lappend gate_feed [$driver getName]
    set net [[$driver findITerm A] getNet]
}
set chain {}
set ungated_pins {}
set queue [list [$clock_port getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_buf_*} $master]} {
            set output [[$inst findITerm X] getNet]
            if {[llength [$output getITerms]] == 2 && [$inst getName] ni $gate_feed} { lappend chain [$inst getName] }
            lappend queue $output
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && $master ne "sg13g2_slgcp_1"} {
            lappend ungated_pins [get_pins "[$inst getName]/CLK"]
        }
    }
}
set register_mean [mean_clock_arrival_ns [sta::all_registers -clock_pins]]
while {[llength $chain]} {
    set ungated_mean [mean_clock_arrival_ns $ungated_pins]
    if {$ungated_mean - $register_mean < 0.05} break
    remove_buffers [list [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
    estimate_parasitics -placement
}
puts [format "clock control registers ahead of the root gate: %.3f ns against a mean of %.3f ns, %d chain buffers left" \
    [mean_clock_arrival_ns $ungated_pins] $register_mean [llength $chain]]

# SRAM clock taps
# The SRAM's inputs need 0.96 ns of hold at the slow corner and 0.38 ns at the fast one, against
# about 0.5 ns and 0.2 ns of data path from the staging registers. With the SRAMs 0.5 ns ahead of
# their channel's mean, those registers came only 0.14 ns after the SRAM clock in route-07, and
# hold repair put 899 delay cells in front of the write data. Each SRAM is therefore clocked early
# enough for its own inputs: its buffer first hangs on the tap nearest 0.5 ns ahead of the
# channel, the hold slack at its inputs is read at both corners, and the buffer moves to the tap
# that gives the missing lead, counted at the fast corner as the fast share of the slow lead.
set tap_nets [list $gated_clock]
set queue [list $gated_clock]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} continue
        lappend tap_nets [$output getNet]
        lappend queue [$output getNet]
    }
}
puts "taps in the register tree: [llength $tap_nets]"

set channel_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[string match */A_CLK [get_full_name $pin]]} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set pair [channel_at $x $y]
    if {$pair >= 0} { dict lappend channel_pins $pair $pin }
}

# Worst hold slack at an SRAM's inputs at one corner, in ns
proc sram_hold_slack {sram corner} {
    set pins [get_pins -quiet "[$sram getName]/A_*" -filter "direction == input"]
    set ends [find_timing_paths -path_delay min -to $pins -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no hold path into [$sram getName] at the $corner corner" }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc sram_setup_slack {sram} {
    set pins [get_pins -quiet "[$sram getName]/A_*" -filter "direction == input"]
    set ends [find_timing_paths -path_delay max -to $pins -corner slow -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no setup path into [$sram getName]" }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Clock arrival at a pin at the fast corner
proc fast_clock_arrival {pin} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_px fast]} { return "" }
    return [expr {1e9 * [dict get $arrivals clk_px fast]}]
}

# Taps ranked by their estimated SRAM clock arrival against a target
# Only taps driven from the SRAM's own channel or its mouth, so the wire stays in the channel,
# and with a load to spare under the fanout limit
proc ranked_taps {pair buffer_x buffer_y target} {
    set ranked {}
    foreach net $::tap_nets {
        if {[llength [$net getITerms]] > 8} continue
        set driver [driver_pin $net]
        if {$driver eq ""} continue
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} { lassign [[$net_iterm getInst] getLocation] driver_x driver_y }
        }
        if {[channel_at $driver_x $driver_y] != $pair} continue
        set arrival [clock_arrival $driver]
        if {$arrival eq ""} continue
        set box [$net getTermBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $buffer_x) + abs(([$box yMin] + [$box yMax]) / 2 - $buffer_y)) / double($::dbu)}]
        set estimate [expr {$arrival + 0.15 + 0.0004 * $distance}]
        lappend ranked [list [expr {abs($estimate - $target)}] $net]
    }
    return [lsort -real -index 0 $ranked]
}

# The candidate tap whose SRAM clock arrival comes closest to the target
proc best_tap {buffer sram_pin candidates target} {
    set best ""
    foreach candidate $candidates {
        set net [lindex $candidate 1]
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [clock_arrival $sram_pin]
        if {$arrival ne "" && ($best eq "" || abs($arrival - $target) < [lindex $best 0])} {
            set best [list [expr {abs($arrival - $target)}] $net $arrival]
        }
        [$buffer findITerm A] disconnect
    }
    return $best
}

set sram_lead 0.5
set sram_hold_target 0.08
foreach iterm $sram_clock_pins {
    set sram [$iterm getInst]
    regexp {g_pair\\?\[(\d+)\\?\]} [$sram getName] -> pair
    set channel_arrival [mean_clock_arrival_ns [dict get $channel_pins $pair]]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set facing [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
    set buffer_x $pin_x
    set buffer_y [expr {$pin_y + $facing * 14 * $dbu}]

    set buffer_name "sram_clock_buffer_${pair}_[expr {$facing > 0 ? "odd" : "even"}]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "${buffer_name}_clk"]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    $iterm connect $sram_net
    set sram_pin [get_pins "[$sram getName]/A_CLK"]

    # First tap: estimated at 0.5 ns ahead of the channel
    set target [expr {$channel_arrival - $sram_lead}]
    set ranked [ranked_taps $pair $buffer_x $buffer_y $target]
    if {![llength $ranked]} { error "no tap reaches [$sram getName]" }
    [$buffer findITerm A] connect [lindex $ranked 0 1]
    estimate_parasitics -placement
    set slow_arrival [clock_arrival $sram_pin]
    set best [list [expr {abs($slow_arrival - $target)}] [lindex $ranked 0 1] $slow_arrival]
    set fast_share [expr {[fast_clock_arrival $sram_pin] / $slow_arrival}]
    set slow_hold [sram_hold_slack $sram slow]
    set fast_hold [sram_hold_slack $sram fast]
    set missing [expr {max(0.0, $sram_hold_target - $slow_hold, ($sram_hold_target - $fast_hold) / $fast_share)}]

    # Second tap: the missing lead taken off
    if {$missing > 0.02} {
        [$buffer findITerm A] disconnect
        set target [expr {$slow_arrival - $missing}]
        set best [best_tap $buffer $sram_pin [lrange [ranked_taps $pair $buffer_x $buffer_y $target] 0 3] $target]
        if {$best eq ""} { error "no tap reaches [$sram getName]" }
        [$buffer findITerm A] connect [lindex $best 1]
        estimate_parasitics -placement
    }
    lassign $best error net arrival
    puts [format "%s: channel %.3f ns, SRAM clock %.3f ns (target %.3f), lead %.3f ns, tap %s; hold before %.3f / %.3f ns, after %.3f / %.3f ns (slow / fast), setup at its inputs %.3f ns" \
        [$sram getName] $channel_arrival $arrival $target [expr {$channel_arrival - $arrival}] [$net getName] \
        $slow_hold $fast_hold [sram_hold_slack $sram slow] [sram_hold_slack $sram fast] [sram_setup_slack $sram]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Branches of the ungated port registers
# Each side's handshake registers hang on a branch of the ungated tree: a strong buffer beside its
# tap, repeaters at most 300 um apart toward the registers and a leaf buffer among them. The branch
# is built first from the earliest net of the ungated tree, the stretch from the clk_px pin to the
# root gate and the clock control's registers, which measures the branch's own delay. It then moves
# to the latest net of that stretch whose arrival plus that delay stays within 50 ps over the mean
# register arrival, leaving out the nets in front of the root gate. What is still missing is made
# up by buffers ahead of the leaf: one is measured first, then the rest go in at once.
estimate_parasitics -placement
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match */A_CLK [get_full_name $pin]]} { lappend register_pins $pin }
}
set ungated_target [mean_clock_arrival_ns $register_pins]
set ungated_nets {}
set queue [list [$clock_port getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        if {[$inst getName] ni $gate_feed} { lappend ungated_nets $output }
        lappend queue $output
    }
}
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}
proc net_arrival {net} {
    set driver [driver_pin $net]
    if {$driver eq ""} { return "" }
    return [clock_arrival $driver]
}
set ungated_taps {}
foreach net $ungated_nets {
    if {[net_loads $net] >= 8} continue
    set arrival [net_arrival $net]
    if {$arrival ne ""} { lappend ungated_taps [list $arrival [$net getName] $net] }
}
set ungated_taps [lsort -real -index 0 [lsort -index 1 $ungated_taps]]
if {![llength $ungated_taps]} { error "no net of the ungated clk_px tree to tap" }
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set ungated_leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set ungated_delay_master [[ord::get_db] findMaster sg13g2_buf_4]

proc new_clock_buffer {master name x y input} {
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block "${name}_clk"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    return $output
}
# A branch from tap to the loads; returns the leaf buffer
proc build_ungated_branch {side tap loads} {
    set dbu $::dbu
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] tap_x tap_y }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set group_x [expr {$sum_x / [llength $loads]}]
    set group_y [expr {$sum_y / [llength $loads]}]
    set net [new_clock_buffer $::tap_master "ungated_${side}_tap" $tap_x [expr {$tap_y + round(3.78 * $dbu)}] $tap]
    set distance [expr {(abs($group_x - $tap_x) + abs($group_y - $tap_y)) / double($dbu)}]
    set repeaters [expr {max(0, int(ceil($distance / 300.0)) - 1)}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set net [new_clock_buffer $::tap_master "ungated_${side}_repeater_$index" \
            [expr {round($tap_x + $fraction * ($group_x - $tap_x))}] [expr {round($tap_y + $fraction * ($group_y - $tap_y))}] $net]
    }
    set leaf_net [new_clock_buffer $::ungated_leaf_master "ungated_${side}_leaf" $group_x $group_y $net]
    foreach iterm $loads { $iterm connect $leaf_net }
    return [$::block findInst "ungated_${side}_leaf"]
}
proc destroy_ungated_branch {side loads} {
    foreach iterm $loads { $iterm disconnect }
    foreach inst [$::block getInsts] {
        if {![string match "ungated_${side}_*" [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }
}
proc ungated_arrival {loads} {
    set arrivals {}
    foreach iterm $loads {
        lappend arrivals [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set ungated_sides {}
foreach name [lsort [dict keys $ungated_port_pins]] {
    set iterm [dict get $ungated_port_pins $name]
    lassign [[$iterm getInst] getLocation] x y
    dict lappend ungated_sides [expr {$x < $core_middle ? "west" : "east"}] $iterm
}
dict for {side loads} $ungated_sides {
    lassign [lindex $ungated_taps 0] first_arrival - first_tap
    build_ungated_branch $side $first_tap $loads
    detailed_placement
    estimate_parasitics -placement
    set branch_delay [expr {[ungated_arrival $loads] - $first_arrival}]
    set chosen [lindex $ungated_taps 0]
    foreach tap $ungated_taps {
        if {[lindex $tap 0] + $branch_delay <= $ungated_target + 0.05} { set chosen $tap }
    }
    lassign $chosen tap_arrival tap_name tap
    if {$tap ne $first_tap} {
        destroy_ungated_branch $side $loads
        build_ungated_branch $side $tap $loads
        detailed_placement
        estimate_parasitics -placement
    }
    set arrival [ungated_arrival $loads]
    set delays 0
    if {$ungated_target - $arrival > 0.08} {
        set leaf [$block findInst "ungated_${side}_leaf"]
        lassign [$leaf getLocation] leaf_x leaf_y
        set leaf_input [$leaf findITerm A]
        buffer_ahead [$leaf_input getNet] [list $leaf_input] $ungated_delay_master "ungated_${side}_delay_$delays" \
            $leaf_x [expr {$leaf_y + round(3.78 * $dbu)}]
        incr delays
        detailed_placement
        estimate_parasitics -placement
        set measured [ungated_arrival $loads]
        set step [expr {max(0.03, $measured - $arrival)}]
        set count [expr {int(round(($ungated_target - $measured) / $step))}]
        for {set index 0} {$index < $count} {incr index} {
            buffer_ahead [$leaf_input getNet] [list $leaf_input] $ungated_delay_master "ungated_${side}_delay_$delays" \
                $leaf_x [expr {$leaf_y + round(3.78 * $dbu) * (1 + $delays % 4)}]
            incr delays
        }
        detailed_placement
        estimate_parasitics -placement
        set arrival [ungated_arrival $loads]
    }
    puts [format "ungated port branch %s: %d registers, tap %s at %.3f ns, branch %.3f ns, %d delay buffers, registers at %.3f ns against a mean of %.3f ns" \
        $side [llength $loads] $tap_name $tap_arrival $branch_delay $delays $arrival $ungated_target]
}
global_connect

# Port register branches
# Port budgets count from the mean register arrival, and the sign-off bar puts every port register
# within 0.5 ns of it. The tree builder balances the south band only coarsely, and registers far
# from the root come out up to 0.45 ns late on placement estimates, which grew by about 0.4 ns to
# the final database in run route-02. Each port register, or the clock gate in front of it, whose
# arrival lies more than 0.15 ns from the mean moves to the nearby tap of the register tree whose
# arrival best fits, counting 0.4 ps a micron of wire, through a buffer of its own where the tap
# lies more than 60 um away. Taps inside the channels and taps already at eight loads are left out.
estimate_parasitics -placement
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {![string match */A_CLK [get_full_name $pin]]} { lappend register_pins $pin }
}
set register_mean [mean_clock_arrival_ns $register_pins]
set port_registers {}
foreach path [find_timing_paths -from [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*] m_axis_tready}] \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -to [get_ports {fetch_req_valid fetch_req_addr[*] fetch_rsp_ready m_axis_*}] \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
}

# The pin that a register's branch hangs from: its own clock pin, or that of its fine gate
# The registers are taken in order of name. Sorted as handles they came in order of memory
# address, which differs between runs, and two tree runs on one placed database differed here.
proc compare_names {a b} { string compare [$a getName] [$b getName] }
set handles {}
foreach inst [lsort -unique -command compare_names $port_registers] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [$inst findITerm CLK] eq "NULL"} continue
    set pin [$inst findITerm CLK]
    set handle $pin
    set net [$pin getNet]
    while {$net ne "NULL" && $net ne $gated_clock} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            if {$driver ne $root_gate} { set handle [$driver findITerm CLK] }
            break
        }
        if {![string match {sg13g2_buf_*} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    # The ungated handshake registers have their own branches above
    if {[dict exists $ungated_port_pins [$inst getName]]} continue
    set register_arrival [clock_arrival [get_pins "[$inst getName]/CLK"]]
    if {$register_arrival eq ""} continue
    dict lappend handles $handle $register_arrival
}

set retapped 0
dict for {handle arrivals} $handles {
    set handle_pin [get_pins "[[$handle getInst] getName]/[[$handle getMTerm] getName]"]
    set handle_arrival [clock_arrival $handle_pin]
    if {$handle_arrival eq ""} continue
    set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$handle_arrival - ($mean_arrival - $register_mean)}]
    if {abs($mean_arrival - $register_mean) <= 0.15} continue
    lassign [$handle getAvgXY] - handle_x handle_y
    set best ""
    foreach net $tap_nets {
        if {[llength [$net getITerms]] > 8} continue
        set driver [driver_pin $net]
        if {$driver eq ""} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] driver_x driver_y }
        }
        if {[channel_at $driver_x $driver_y] >= 0} continue
        set distance [expr {(abs($driver_x - $handle_x) + abs($driver_y - $handle_y)) / double($dbu)}]
        if {$distance > 400} continue
        set arrival [clock_arrival $driver]
        if {$arrival eq ""} continue
        set estimate [expr {$arrival + 0.0004 * $distance + ($distance > 60 ? 0.12 : 0)}]
        if {$best eq "" || abs($estimate - $target) < [lindex $best 0]} {
            set best [list [expr {abs($estimate - $target)}] $net $estimate $distance]
        }
    }
    if {$best eq "" || [lindex $best 0] > abs($handle_arrival - $target) - 0.05} continue
    lassign $best - net estimate distance
    $handle disconnect
    if {$distance > 60} {
        # A far tap feeds a buffer beside the register, so the long wire ends on a buffer input
        set name "port_branch_$retapped"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        $buffer setLocation $handle_x $handle_y
        $buffer setPlacementStatus PLACED
        set branch_net [odb::dbNet_create $block "${name}_clk"]
        $branch_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch_net
        $handle connect $branch_net
    } else {
        $handle connect $net
    }
    incr retapped
    puts [format "port branch %s: registers %.3f ns against a mean of %.3f ns, tap %s, estimate %.3f ns" \
        [[$handle getInst] getName] $mean_arrival $register_mean [$net getName] [expr {$estimate + $mean_arrival - $handle_arrival}]]
}
global_connect
detailed_placement
estimate_parasitics -placement
set port_pins {}
foreach inst [lsort -unique -command compare_names $port_registers] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" && [$inst findITerm CLK] ne "NULL"} { lappend port_pins [get_pins "[$inst getName]/CLK"] }
}
set worst 0
foreach pin $port_pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { set worst [expr {max($worst, abs($arrival - $register_mean))}] }
}
puts [format "port branches moved: %d of %d; port registers at most %.3f ns from the mean" $retapped [dict size $handles] $worst]

# Clock buffers without loads
# A buffer whose loads were all retapped or split off drives nothing, and its net carries no wire
# into the hand-off parasitics.
set idle_buffers 0
foreach inst [$block getInsts] {
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr idle_buffers
}
puts "clock buffers without loads removed: $idle_buffers"

# Clock pin slew
# The sign-off bar on a register's clock pin is 150 ps at the typical corner. A leaf buffer whose
# registers see more than 120 ps at the slow corner on placement estimates moves up a size, since
# routed wires add to it: in a trial of this tree, buf_4 leaves with eight registers over 200 um
# reached 225 ps. Every other pin of the tree has the constraints' clock-path limit of 200 ps,
# and a buffer whose loads see more than 160 ps moves up as well, since routing added up to 60 ps
# to such pins in route-07.
set tree_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_buf_*} $master]} {
        set input [$inst findITerm A]
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set input [$inst findITerm CLK]
    } else {
        continue
    }
    if {[$input getNet] eq "NULL" || [$input getNet] eq $gated_clock} continue
    if {[[$input getNet] getSigType] eq "CLOCK"} { lappend tree_pins [get_pins "[$inst getName]/[[$input getMTerm] getName]"] }
}
proc slow_clock_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[pin_slew $pin] > 0.120} { lappend pins $pin }
    }
    foreach pin $::tree_pins {
        if {[pin_slew $pin] > 0.160} { lappend pins $pin }
    }
    return $pins
}
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set upsized {}
    foreach pin [slow_clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        foreach driver_iterm [[$iterm getNet] getITerms] {
            if {![$driver_iterm isOutputSignal]} continue
            set driver [$driver_iterm getInst]
            set index [lsearch $sizes [[$driver getMaster] getName]]
            if {$index < 0 || $index == [llength $sizes] - 1 || [dict exists $upsized [$driver getName]]} continue
            $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $index+1]]
            dict set upsized [$driver getName] 1
        }
    }
    puts "clock pin slew, pass $pass: [dict size $upsized] buffers upsized"
    if {![dict size $upsized]} break
    detailed_placement
}
estimate_parasitics -placement
set slow_pins [slow_clock_pins]
puts "clock pins over 120 ps (registers) or 160 ps (tree) at the slow corner: [llength $slow_pins]"
foreach pin [lrange $slow_pins 0 9] {
    puts [format "  %s %.3f ns" [get_full_name $pin] [pin_slew $pin]]
}

source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Timing repair at both corners
# Extraction after routing took 0.28 ns from the fetch input paths in run route-03 and moves the
# short paths by a few tens of picoseconds, so setup is repaired to 0.1 ns and hold to 50 ps.
repair_timing -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -verbose
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains] > 0} {
    repair_timing -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -skip_buffering
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Clock fanout
# Every pass above that adds a load to a clock net comes before the fanout pass or checks the
# count itself. A clock driver over the kit's limit of eight stops the stage here.
set clock_nets {}
set queue [list [$clock_port getNet] [[$block findBTerm pclk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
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
        if {$output ne "NULL"} { lappend queue $output }
    }
}
set over {}
set widest 0
foreach net [dict keys $clock_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    set widest [expr {max($widest, $loads)}]
    if {$loads > 8} { lappend over "[$net getName] ($loads)" }
}
puts "clock nets: [dict size $clock_nets], largest fanout $widest"
if {[llength $over]} { error "clock nets over a fanout of 8: [join $over {, }]" }

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db [stage_file 4_cts.odb]
write_sdc [stage_file 4_cts.sdc]
