# Standard-cell power of the sustained workload by class of cell, at the typical corner (openroad)
# Usage: STAGE_ODB=final database, STAGE_PARASITICS=typical SPEF, POWER_ACTIVITY=per-pin activity,
# SIGNOFF_REPORT=report.json of the same sign-off run, CORNERS=typ, SDC_FILE=functional constraints

foreach name {STAGE_ODB STAGE_PARASITICS POWER_ACTIVITY SIGNOFF_REPORT} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "power_split: no readable $name"
        exit 1
    }
}
if {$::env(CORNERS) ne "typ"} {
    puts "power_split: the split is made at the typical corner alone, not at $::env(CORNERS)"
    exit 1
}

# Liberty
# OpenSTA carries no activity across the SRAM's A_CLK to A_DOUT arc, which is clocked but belongs to
# no register function, so the read data and all that it feeds would lose their measured activity.
# We read the SRAM with that arc made combinational, as the sign-off power check does. No timing is
# reported from this session.
foreach lib $::env(TYP_LIB_FILES) {
    if {[string match RM_IHPSG13_* [file tail $lib]]} {
        set file [open $lib]
        set text [read $file]
        close $file
        if {[regsub -all {(timing_type\s*:\s*)rising_edge\y} $text {\1combinational} text] != 1} {
            puts "power_split: expected one rising_edge arc, the read, in $lib"
            exit 1
        }
        file mkdir $::env(OBJECTS_DIR)
        set lib [file join $::env(OBJECTS_DIR) "power_[file tail $lib]"]
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
    }
    read_liberty $lib
}

read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_PARASITICS)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics
# Outputs that drive nothing have no wire and so no parasitics. Any other driver left out means
# that the SPEF is not this layout's.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "power_split: no parasitic annotation summary in\n$annotation"
    exit 1
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend missing $name
        continue
    }
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend missing $name
    }
}
puts "parasitics: $unannotated drivers without parasitics, [llength $missing] of them with a load"
if {[llength $missing]} {
    puts "power_split: the SPEF misses loaded drivers, such as [lrange $missing 0 4]"
    exit 1
}

# Workload activity
# The sign-off run measures toggles and time high at every pin of the final netlist over the
# sustained window and keeps them as one set line per pin, named with dots. We read those lines
# and set them with set_power_activity, whose density is per unit of command time.
set activity {}
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $file
if {![dict size $activity]} {
    puts "power_split: no pin activity in $::env(POWER_ACTIVITY)"
    exit 1
}
set per_time_unit [sta::time_ui_sta 1.0]
set found 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $activity $name]} continue
    incr found
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * $per_time_unit}] -duty $duty
}

# Input ports
# The clock ports keep their clock's activity, since OpenSTA does not let us replace it.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {![dict exists $activity $name]} continue
    incr found
    if {$name in $clock_ports || [get_property $port direction] ne "input"} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_time_unit}] -duty $duty
}

# Activity as OpenSTA will use it
# The ungated stretch of each clock tree takes its clock's rate. Any other output that is not at
# its measured activity was estimated or left out.
set origins {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    dict incr origins [lindex [get_property $pin activity] 2]
}
puts "activity: $found of [dict size $activity] named pins found; cell outputs by origin: $origins"
set estimated [dict keys [dict remove $origins user clock constant]]
if {$found != [dict size $activity] || [llength $estimated]} {
    puts "power_split: the activity does not cover this netlist, some outputs have [join $estimated { or }] activity"
    exit 1
}

# Classes
set class {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict set class [$inst getName] sram
    } elseif {[regexp {^sg13g2_(fill|decap)|tap} $master]} {
        dict set class [$inst getName] fill
    } elseif {[regexp {^sg13g2_(tie|antenna)} $master]} {
        dict set class [$inst getName] tie
    } elseif {[string match sg13g2_dlygate* $master] || [string match hold* [$inst getName]]} {
        dict set class [$inst getName] hold
    } else {
        dict set class [$inst getName] logic
    }
}

foreach cell [sta::all_registers -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict get $class $name] eq "logic"} { dict set class $name register }
}

# Clock trees
# Walked from each clock port through buffers, inverters and the clock gates' CLK to GCLK. The walk
# stops at every other load, which should be a register or SRAM clock pin alone.
set ends {}
set tree {}
foreach clock {clk_px pclk} {
    set queue [list [[$block findBTerm $clock] getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_buf_\d+$} $master]} {
                set output [$inst findITerm X]
            } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
                set output [$inst findITerm Y]
            } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                dict incr ends "$master/$pin"
                continue
            }
            dict set class [$inst getName] clock
            dict incr tree [regsub {_\d+$} $master ""]
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
puts "clock trees: [join [lmap {kind count} $tree {format "%d %s" $count $kind}] {, }]"
puts "clock tree ends: [join [lmap {end count} $ends {format "%d %s" $count $end}] {, }]"

# Power by instance
foreach name {clock register hold logic tie fill sram} {
    foreach field {cells area internal switching leakage total} { set sum($name,$field) 0.0 }
}
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [dict get $class [$db_inst getName]]
    set master [$db_inst getMaster]
    set sum($name,cells) [expr {$sum($name,cells) + 1}]
    set sum($name,area) [expr {$sum($name,area) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach field {internal switching leakage total} value [sta::instance_power $inst $scene] {
        set sum($name,$field) [expr {$sum($name,$field) + $value}]
    }
}
foreach name {clock register hold logic} {
    if {$sum($name,cells) == 0} {
        puts "power_split: no cell in class $name"
        exit 1
    }
}

# Table
# Fillers draw no power and are left out of the standard-cell area, as in the sign-off's cell area.
foreach field {cells area internal switching leakage total} {
    set sum(cells,$field) 0.0
    foreach name {clock register hold logic tie} { set sum(cells,$field) [expr {$sum(cells,$field) + $sum($name,$field)}] }
    set sum(design,$field) [expr {$sum(cells,$field) + $sum(sram,$field)}]
}
set cell_power $sum(cells,total)
set labels {clock "clock tree" register registers hold "hold cells" logic "other logic" \
    tie "tie and antenna" cells "standard cells" sram "SRAM macros" design design}
puts [format "%-16s %7s %12s %10s %10s %10s %10s %7s" class cells "area um2" "internal" "switching" \
    "leakage" "total mW" "share %"]
foreach name {clock register hold logic tie cells sram design} {
    set share [expr {$name in {sram design} ? "" : [format %.1f [expr {100 * $sum($name,total) / $cell_power}]]}]
    puts [format "%-16s %7d %12.1f %10.3f %10.3f %10.4f %10.3f %7s" [dict get $labels $name] \
        [expr {int($sum($name,cells))}] $sum($name,area) [expr {1e3 * $sum($name,internal)}] \
        [expr {1e3 * $sum($name,switching)}] [expr {1e3 * $sum($name,leakage)}] \
        [expr {1e3 * $sum($name,total)}] $share]
}
puts [format "fillers: %d cells, %.1f um2" [expr {int($sum(fill,cells))}] $sum(fill,area)]

# Against the sign-off figure
set file [open $::env(SIGNOFF_REPORT)]
set report [read $file]
close $file
if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $report -> signoff_total]
    || ![regexp {"macro_power_mw":\s*([-0-9.eE+]+)} $report -> signoff_sram]} {
    puts "power_split: no power figures in $::env(SIGNOFF_REPORT)"
    exit 1
}
set signoff_cells [expr {$signoff_total - $signoff_sram}]
set difference [expr {100 * (1e3 * $cell_power - $signoff_cells) / $signoff_cells}]
puts [format "standard cells %.3f mW here and %.3f mW in the sign-off run (%+.2f%%), design %.3f mW and %.3f mW" \
    [expr {1e3 * $cell_power}] $signoff_cells $difference [expr {1e3 * $sum(design,total)}] $signoff_total]
if {abs($difference) > 1.0} {
    puts "power_split: the standard-cell total is more than 1% off the sign-off figure"
    exit 1
}
