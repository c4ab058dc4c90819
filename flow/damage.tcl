# A damaged copy of a placed database and of the flow constraints, for checks that must fail: one
# SRAM turned the wrong way, another moved off its place and cut from VDD, one fetch pin moved to
# the north edge, a constraint that names no port and a stream output without its delay

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

set turned [lindex $srams 1]
$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MX" : "R0"}]
$turned setPlacementStatus LOCKED

set moved [lindex $srams 2]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 3}] [expr {$y - 50 * $dbu}]
$moved setPlacementStatus LOCKED
[$moved findITerm VDD!] disconnect

set die [$block getDieArea]
place_pin -pin_name fetch_req_valid -layer Metal2 -pin_size {0.2 0.6} \
    -location [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yMax] / double($dbu) - 0.3}]] -force_to_die_boundary

write_db [file join [file dirname $::env(STAGE_ODB)] damaged.odb]

# The constraints are copied with the stream's output delays left out.
set sdc [open [file join [file dirname $::env(STAGE_ODB)] damaged.sdc] w]
foreach file {constraints/flow.sdc constraints/jember_warp.sdc} {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[string match "source constraints/*" $line] || [string match "set_output_delay*stream_outputs" $line]} continue
        puts $sdc $line
    }
    close $stream
}
puts $sdc "set_load 0.010 \[get_ports no_such_port\]"
close $sdc
