# Hand-off views read back beside the kit, as the chip team reads them

set views $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc view_file {name} {
    set path [file join $::views $name]
    if {![file exists $path]} {
        fail "missing view $name"
        exit 1
    }
    return $path
}

proc microns {dbu} {
    format %.2f [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Kit and macro abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# Abstract and timing models (READBACK_PART=abstract)
if {$::env(READBACK_PART) eq "abstract"} {
    file mkdir [file join $views readback]
    read_lef [view_file jember_warp.lef]
    set master [[ord::get_db] findMaster jember_warp]
    if {$master eq "NULL"} {
        fail "the LEF holds no macro jember_warp"
        exit 1
    }
    set width [$master getWidth]
    set height [$master getHeight]
    puts "macro jember_warp: class [$master getType], [microns $width] x [microns $height] um"
    if {[$master getType] ne "BLOCK"} {
        fail "class [$master getType], not BLOCK"
    }

    # Pins by edge
    # Every signal pin must touch the edge that the floorplan gives its interface, on the
    # layer of that edge.
    set pins {}
    set supplies {}
    set counts {west 0 east 0 south 0}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        set layers {}
        set box [$mterm getBBox]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]

        if {$type in {POWER GROUND}} {
            set expected [dict get {POWER VDD GROUND VSS} $type]
            set stripes [llength [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
            puts "supply $name: $type on $layers, $stripes shapes, y [microns [$box yMin]] to [microns [$box yMax]] um"
            if {$name ne $expected || $layers ne "TopMetal1"} {
                fail "supply pin $name is $type on $layers"
            }
            lappend supplies $name
            continue
        }

        if {[$box xMin] == 0} {
            set side west
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$box xMax] == $width} {
            set side east
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$box yMin] == 0} {
            set side south
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set side inside
            set position 0
        }
        switch -glob -- $name {
            fetch_* { set wanted west }
            m_axis_* { set wanted east }
            default { set wanted south }
        }
        set wanted_layer [dict get {west Metal3 east Metal3 south Metal2} $wanted]
        if {$side ne $wanted || $layers ne $wanted_layer} {
            fail "pin $name on the $side edge on $layers, not $wanted on $wanted_layer"
        }
        if {[dict exists $counts $side]} {
            dict incr counts $side
        }
        lappend pins [list $name [string tolower [$mterm getIoType]] $side $layers $position]
    }
    puts "signal pins: west [dict get $counts west], east [dict get $counts east], south [dict get $counts south]"
    if {$counts ne {west 100 east 20 south 109}} {
        fail "pin counts $counts, against 100 west, 20 east and 109 south"
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        fail "supply pins {$supplies}, not VDD and VSS"
    }

    # Obstructions
    set obstructed {}
    foreach shape [$master getObstructions] {
        set layer [[$shape getTechLayer] getName]
        dict lappend obstructed $layer [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
    }
    dict for {layer boxes} $obstructed {
        puts "obstruction $layer: [join $boxes {, }]"
    }
    set obstructed [lsort [dict keys $obstructed]]
    if {$obstructed ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} {
        fail "obstructions on $obstructed, not Metal1 to Metal5 and TopMetal1"
    }

    # Pin table for the integration notes
    # Pins of one bus are listed as one row with the span of their centers along the edge.
    set groups {}
    foreach pin [lsort -index 4 -integer $pins] {
        lassign $pin name direction side layer position
        set base [regsub {\[\d+\]$} $name {}]
        dict lappend groups [list $side $base $direction $layer] [list $name $position]
    }
    set rows [list {Port Direction Edge Layer Pins {Position (um)}}]
    foreach side {west south east} {
        dict for {key members} $groups {
            lassign $key group_side base direction layer
            if {$group_side ne $side} continue
            set indices [lmap member $members { regsub {^.*\[(\d+)\]$} [lindex $member 0] {\1} }]
            set label $base
            if {[lindex $members 0 0] ne $base} {
                set label "$base\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
            }
            set positions [lmap member $members { lindex $member 1 }]
            set low [microns [tcl::mathfunc::min {*}$positions]]
            set high [microns [tcl::mathfunc::max {*}$positions]]
            set span $low
            if {$high ne $low} {
                set span "$low to $high"
            }
            lappend rows [list "``$label``" $direction $side $layer [llength $members] $span]
        }
    }
    set widths {}
    foreach column {0 1 2 3 4 5} {
        lappend widths [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row $column] }]]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [lmap row $rows { string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "] }]
    set table [open [file join $views readback pins.rst] w]
    puts $table [join [list $rule [lindex $lines 0] $rule {*}[lrange $lines 1 end] $rule] \n]
    close $table

    # Timing models
    # A wrapper of one macro instance links the LEF and the three models. The clock to output
    # must fall from slow through typical to fast, since a model written with the wrong corner
    # loaded repeats the slow figure.
    set wrapper [file join $views readback wrapper.v]
    set buses {}
    foreach pin $pins {
        lassign $pin name direction
        set base [regsub {\[\d+\]$} $name {}]
        set index [expr {$base eq $name ? -1 : [regsub {^.*\[(\d+)\]$} $name {\1}]}]
        if {![dict exists $buses $base] || $index > [lindex [dict get $buses $base] 1]} {
            dict set buses $base [list $direction $index]
        }
    }
    set file [open $wrapper w]
    puts $file "module wrapper ([join [dict keys $buses] {, }]);"
    dict for {base info} $buses {
        lassign $info direction index
        puts $file "  $direction [expr {$index < 0 ? {} : "\[$index:0\] "}]$base;"
    }
    puts $file "  jember_warp u_warp ([join [lmap base [dict keys $buses] { string cat . $base ( $base ) }] {, }]);"
    puts $file "endmodule"
    close $file

    define_corners slow typ fast
    foreach corner {slow typ fast} {
        read_liberty -corner $corner [view_file jember_warp_$corner.lib]
    }
    read_verilog $wrapper
    link_design wrapper
    foreach corner {slow typ fast} {
        set cell [get_lib_cells -quiet jember_warp_$corner/jember_warp]
        if {$cell eq ""} {
            fail "jember_warp_$corner.lib holds no cell jember_warp"
        }
    }
    create_clock -name clk_px -period 7.52 [get_ports clk_px]
    create_clock -name pclk -period 20.0 [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_output_delay 0 -clock clk_px [get_ports m_axis_tvalid]
    set previous ""
    foreach corner {slow typ fast} {
        set path [find_timing_paths -to [get_ports m_axis_tvalid] -scenes $corner -path_delay max]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts [format "clock to m_axis_tvalid, %s model: %.3f ns" $corner $arrival]
        if {$previous ne "" && $arrival >= $previous} {
            fail "the $corner model's clock to output ($arrival ns) is not below the slower corner's ($previous ns)"
        }
        set previous $arrival
    }
}

# Netlist, constraints and parasitics of one mode and corner (READBACK_PART=timing)
# The analysis switches are those of sign-off, so that a difference comes from the views alone.
# A wrong or stale SPEF moves the slack by tens of ps. Sign-off's own figures are printed to
# 1 fs and its parasitics differ from these only in rounding, so 5 ps is a safe bound that
# still catches a file of the wrong corner.
if {$::env(READBACK_PART) eq "timing"} {
    set mode $::env(READBACK_MODE)
    set corner $::env(READBACK_CORNER)
    set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set tolerance 0.005

    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_verilog [view_file jember_warp.v]
    link_design jember_warp
    read_sdc [view_file jember_warp_${mode}_$corner.sdc]
    read_spef [view_file jember_warp_$corner.spef]
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    report_parasitic_annotation

    # Drivers without parasitics, by kind
    # The tree builder's dummy loads (clkload*) have no net on their outputs, and an input port
    # without a load has no wire, so neither carries parasitics. Any other driver is listed.
    with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
    set kinds [dict create "dummy load outputs" 0 "input ports without loads" 0 other 0]
    foreach line [split $unannotated "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match {Found *} $name]} continue
        if {[string match {clkload*} $name]} {
            dict incr kinds "dummy load outputs"
        } elseif {[get_ports -quiet $name] ne ""} {
            dict incr kinds "input ports without loads"
        } else {
            dict incr kinds other
            puts "unannotated driver: $name"
        }
    }
    puts "drivers without parasitics: [join [lmap {kind count} $kinds { string cat $count " " $kind }] {, }]"

    # Sign-off figures
    set signoff_dir $::env(SIGNOFF_DIR)
    set report [file join $signoff_dir report.json]
    if {![file exists $report]} {
        fail "no sign-off report $report"
        exit 1
    }
    set file [open $report]
    set json [read $file]
    close $file
    foreach {check side} {setup max hold min} {
        set figure ${check}_slack_${mode}_${corner_name}_ns
        if {![regexp "\"$figure\": (-?\[0-9.eE+-\]+)" $json -> signoff]} {
            fail "report.json has no $figure"
            continue
        }

        # The command's path report must give the same worst slack as its figure.
        set path_report [file join $signoff_dir timing $mode $corner_name $check.rpt]
        if {![file exists $path_report]} {
            fail "no sign-off path report $path_report"
            continue
        }
        set file [open $path_report]
        set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $file]]
        close $file
        if {![llength $slacks]} {
            fail "no slack in $path_report"
            continue
        }
        set worst_path [tcl::mathfunc::min {*}[lmap {line value} $slacks { set value }]]
        if {abs($worst_path - $signoff) > 0.0005} {
            fail "$path_report gives $worst_path ns against report.json's $signoff ns"
        }

        set readback [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set difference [expr {$readback - $signoff}]
        set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        puts [format "%s %s %s: read back %.6f ns, sign-off %.6f ns, difference %+.2f ps, %s" \
            $mode $corner $check $readback $signoff [expr {1000 * $difference}] $verdict]
        if {$verdict eq "FAIL"} {
            incr failures
        }
    }
}

if {$failures} {
    puts "views readback: $failures failures"
    exit 1
}
puts "views readback: $::env(READBACK_PART) passed"
