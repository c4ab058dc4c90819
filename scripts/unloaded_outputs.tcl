# Cell outputs that drive no load, by master and by hierarchy (openroad)
# Usage: STAGE_ODB=database

if {![info exists ::env(STAGE_ODB)] || ![file readable $::env(STAGE_ODB)]} {
    puts "unloaded_outputs: no readable STAGE_ODB"
    exit 1
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    puts "unloaded_outputs: $::env(STAGE_ODB) holds no placed design"
    exit 1
}

# Hierarchy of a cell
# Synthesis keeps the hierarchy in register names and in the nets that the RTL kept, not in the
# names of other cells. Such a cell is placed by the net that it drives, and a cell whose net has
# no hierarchical name either is counted as unnamed.
proc prefix {inst net} {
    set names [list [$inst getName]]
    if {$net ne "NULL"} { lappend names [$net getName] }
    foreach name $names {
        set levels [split [string map {\\ {}} $name] .]
        if {[llength $levels] > 2} { return [join [lrange $levels 0 1] .] }
        if {[llength $levels] == 2} { return [lindex $levels 0] }
    }
    return "(unnamed)"
}

# Outputs without a load
# A net counts as loaded when another pin on it is an input or when it reaches a port.
set unloaded {}
set sram_unloaded {}
set outputs 0
set sram_outputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(tie|antennanp|fill|decap)|tap} [$master getName]]} continue
    set sram [$master isBlock]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {$sram} { incr sram_outputs } else { incr outputs }
        set net [$iterm getNet]
        set loaded 0
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} { set loaded 1 }
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal]} { set loaded 1 }
            }
        }
        if {$loaded} continue
        set row [list $inst $iterm $net]
        if {$sram} { lappend sram_unloaded $row } else { lappend unloaded $row }
    }
}

# Report
proc tally {rows key} {
    set counts {}
    foreach row $rows {
        lassign $row inst iterm net
        switch $key {
            master { dict incr counts [[$inst getMaster] getName] }
            prefix { dict incr counts [prefix $inst $net] }
            pin { dict incr counts [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {[*]}] }
        }
    }
    return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

set no_net 0
foreach row $unloaded {
    if {[lindex $row 2] eq "NULL"} { incr no_net }
}
puts "unloaded outputs: [llength $unloaded] of $outputs standard-cell outputs ($no_net without a net), leaving out tie, antenna, filler and tap cells"
puts "by master:"
foreach {name count} [tally $unloaded master] { puts [format "  %-40s %6d" $name $count] }
puts "by hierarchy:"
foreach {name count} [tally $unloaded prefix] { puts [format "  %-40s %6d" $name $count] }
puts "first 20:"
foreach row [lrange $unloaded 0 19] {
    lassign $row inst iterm net
    puts [format "  %-48s %-22s %s" "[$inst getName]/[[$iterm getMTerm] getName]" \
        [[$inst getMaster] getName] [expr {$net eq "NULL" ? "(no net)" : [$net getName]}]]
}

puts "SRAM outputs without a load: [llength $sram_unloaded] of $sram_outputs"
foreach {name count} [tally $sram_unloaded pin] { puts [format "  %-40s %6d" $name $count] }

if {[llength $unloaded]} {
    puts "unloaded_outputs: [llength $unloaded] standard-cell outputs drive no load"
    exit 1
}
puts "unloaded_outputs: every standard-cell output has a load"
