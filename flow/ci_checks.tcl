# CI checks on the globally placed database: unmatched constraints, unconstrained endpoints,
# illegal macros and unconnected supplies

source [file join [file dirname [info script]] load.tcl]

# A get_* query in the SDC that finds nothing is recorded while the SDC is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sdc_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
load_stage $::env(STAGE_ODB)

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

foreach query $unmatched {
    fail "constraint matches nothing: $query"
}

# Unconstrained endpoints
set report [file join $::env(REPORTS_DIR) ci_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set setup_text [string trim [read $stream]]
close $stream
if {$setup_text ne ""} {
    fail "check_setup reports problems (see $report):\n[join [lrange [split $setup_text \n] 0 20] \n]"
}

# Macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_pins
            if {$open_pins <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
        }
    }
}
if {$open_pins > 10} { fail "[expr {$open_pins - 10}] more supply pins are not on a supply net" }
# The cells are not legal yet, so the grid is checked with its SRAMs and without the cells' pins.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

if {$failures} {
    puts "ci_checks: $failures failures"
    exit 1
}
puts "ci_checks: constraints, endpoints, macros and supplies are clean"
