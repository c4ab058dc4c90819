# Fetch and stream outputs on the final database: the register that drives each, the cells between
# it and the pin, and the distance from its output to the pin (openroad)
# Usage: STAGE_ODB=final database
#
# Fails where fetch_req_valid, fetch_rsp_ready or m_axis_tvalid is driven through anything but one
# buffer (the port buffer) from a register, or where an output of the two ports can't be traced to a
# register through buffers. The other outputs are printed for comparison.

source [file join [file dirname [info script]] .. flow load.tcl]

proc cannot_run {reason} {
    puts "MISS port outputs: $reason"
    puts "port_outputs: cannot run"
    exit 1
}
set odb [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : ""}]
if {![file readable $odb]} { cannot_run "no readable database '$odb'" }
read_db $odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set handshake {fetch_req_valid fetch_rsp_ready m_axis_tvalid}
set misses 0
set traced 0

set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    if {![string match fetch_* $name] && ![string match m_axis_* $name]} continue
    lappend ports $bterm
}
set ports [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports]
if {[llength $ports] != 53} { cannot_run "expected 53 fetch and stream outputs, found [llength $ports]" }

foreach bterm $ports {
    set name [$bterm getName]
    lassign [$bterm getFirstPinLocation] - pin_x pin_y
    set net [$bterm getNet]
    set chain {}
    set masters {}
    set register ""
    set constant ""
    for {set step 0} {$step < 20} {incr step} {
        if {$net eq "NULL"} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL"} {
            set register $driver
            break
        }
        if {[string match sg13g2_tie* $master]} {
            set constant $master
            break
        }
        lappend chain "[$inst getName] ($master)"
        lappend masters $master
        if {![string match sg13g2_buf_* $master]} break
        set net [[$inst findITerm A] getNet]
    }
    if {$constant ne ""} {
        puts "$name: constant from $constant through [llength $chain] cells"
        continue
    }
    if {$register eq ""} {
        puts "MISS $name: no register found behind [join $chain {, }]"
        incr misses
        continue
    }
    incr traced
    lassign [$register getAvgXY] found x y
    if {!$found} { lassign [[$register getInst] getLocation] x y }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set text [format "%s: %s, %.0f um from the pin, through %s" $name [[$register getInst] getName] $distance \
        [expr {[llength $chain] ? [join $chain {, }] : "no cell"}]]
    if {$name in $handshake} {
        set ok [expr {[llength $chain] == 1 && [llength $masters] == 1 && [string match sg13g2_buf_* [lindex $masters 0]]}]
        if {$ok} {
            puts "PASS $text"
        } else {
            puts "MISS $text (expected the register and the port buffer alone)"
            incr misses
        }
    } else {
        puts $text
    }
}
puts "$traced outputs traced to their registers"
if {$misses} {
    puts "port_outputs: $misses missed"
    exit 1
}
puts "port_outputs: passed"
