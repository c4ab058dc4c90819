# Cells by unit for the area table (yosys -c, run in the output folder)

yosys -import

set root [file normalize [file join [file dirname [info script]] ..]]
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Units of the area table and their instances in jember_warp
set units {
    "APB register block"       {u_apb_regs}
    "Configuration crossing"   {u_config_cdc}
    "Weights"                  {u_weights}
    "Stepper and predictor"    {u_stepper u_predictor}
    "Tag array"                {u_tag_array}
    "Fill engine"              {u_fill_engine}
    "Bank pairs (4)"           {g_pair[0].u_bank_pair g_pair[1].u_bank_pair
                                g_pair[2].u_bank_pair g_pair[3].u_bank_pair}
    "Filter"                   {u_filter}
    "Output and clock control" {u_output u_clock_ctrl}
}

# Sources
read_liberty -overwrite -setattr liberty_cell -lib $liberty $sram_liberty
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top jember_warp \
    --blackboxed-module $sram {*}[lsort [glob $root/rtl/*.sv]]
setattr -unset init
hierarchy -check -top jember_warp
opt_clean -purge
design -save elaborated

# Synthesis with the options of the flow's synthesis script
# The gates' test enables stay open, because the flow connects them to scan_en and not to a tie.
# Every constant pin gets a tie cell of its own here, so that the tie cells count the loads.
proc synthesize {} {
    set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
    set dont_use {}
    foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
        lappend dont_use -dont_use $cell
    }

    synth -top jember_warp -flatten -run :fine {*}$extra_map
    synth -top jember_warp -run fine: {*}$extra_map
    chformal -remove
    delete t:\$print
    opt -purge
    techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v

    dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01
    clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4

    dfflibmap -liberty $::liberty {*}$dont_use
    opt
    setundef -zero
    set constraints [open abc.constr w]
    puts $constraints "set_driving_cell sg13g2_buf_4"
    puts $constraints "set_load 6.0"
    close $constraints
    abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $::liberty -liberty $::sram_liberty \
        {*}$dont_use -constr abc.constr -D 7520
    splitnets
    opt_clean -purge

    hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
    check -assert -mapped
}

# Cells of one module by the rows of the area table
# Buffers and delay cells are left out as in the cell budget check, and clock gates count as logic.
set fields {flops logic buffers tie_high tie_low}
proc count_cells {module} {
    set count {}
    foreach {field pattern} {
        flops    {t:sg13g2_*df*}
        logic    {t:sg13g2_* t:sg13g2_*df* %d t:sg13g2_tie* %d t:sg13g2_buf_* %d t:sg13g2_dlygate* %d}
        buffers  {t:sg13g2_buf_* t:sg13g2_dlygate* %u}
        tie_high {t:sg13g2_tiehi}
        tie_low  {t:sg13g2_tielo}
    } {
        set cells [string trim [tee -q -s result.string select -list =$module/c:* {*}$pattern %i]]
        dict set count $field [expr {$cells eq "" ? 0 : [llength [split $cells \n]]}]
    }
    return $count
}

# Hierarchical synthesis
# Every instance in jember_warp stays a module of its own, with its children flattened into it.
setattr -mod -set keep_hierarchy 1 jember_warp/c:* %M
set instances [tee -q -s result.string select -list jember_warp/c:* jember_warp/t:\$* %d]
set module_of {}
foreach cell [split [string trim $instances] \n] {
    set module [string trim [tee -q -s result.string select -list-mod =$cell %M]]
    dict set module_of [string range $cell [string length jember_warp/] end] $module
}

# Instances against the units
set planned {}
foreach {unit instances} $units {
    foreach instance $instances {
        if {![dict exists $module_of $instance]} {
            error "unit $unit: no instance $instance in jember_warp"
        }
        lappend planned $instance
    }
}
foreach instance [dict keys $module_of] {
    if {$instance ni $planned} { error "instance $instance is in no unit" }
}

synthesize
tee -q -o cell_plan_units_stat.txt stat -liberty $liberty -liberty $sram_liberty

# Units
set report [open cell_plan.txt w]
proc line {label instance count} {
    set text [format "%-26s %-22s %7d %7d %8d %9d %8d" $label $instance {*}[dict values $count]]
    puts $text
    puts $::report $text
}
set text [format "%-26s %-22s %7s %7s %8s %9s %8s" unit instance flops logic buffers "tie high" "tie low"]
puts $text
puts $report $text
set summed [dict create flops 0 logic 0 buffers 0 tie_high 0 tie_low 0]
foreach {unit instances} $units {
    set sum [dict create flops 0 logic 0 buffers 0 tie_high 0 tie_low 0]
    foreach instance $instances {
        set count [count_cells [dict get $module_of $instance]]
        if {[dict get $count flops] + [dict get $count logic] == 0} {
            error "unit $unit: $instance has no cells"
        }
        foreach field $fields { dict incr sum $field [dict get $count $field] }
        line "" $instance $count
    }
    foreach field $fields { dict incr summed $field [dict get $sum $field] }
    line $unit "" $sum
}
set count [count_cells jember_warp]
foreach field $fields { dict incr summed $field [dict get $count $field] }
line "Top level" "" $count
line "Units summed" "" $summed

# Flat synthesis, as the flow builds the netlist
design -load elaborated
synthesize
tee -q -o cell_plan_flat_stat.txt stat -liberty $liberty -liberty $sram_liberty
set flat [count_cells jember_warp]
set across {}
foreach field $fields {
    dict set across $field [expr {[dict get $flat $field] - [dict get $summed $field]}]
}
line "Across units" "" $across
line "Flat synthesis" "" $flat

# Placement shares every tie cell up to a fanout of 8.
set ties [expr {int(ceil([dict get $flat tie_high] / 8.0) + ceil([dict get $flat tie_low] / 8.0))}]
set text [format "flat synthesis: %d flops, %d other logic cells, %d tie cells at a fanout of 8" \
    [dict get $flat flops] [dict get $flat logic] $ties]
puts $text
puts $report $text
close $report
