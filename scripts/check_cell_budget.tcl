# Placed standard cells against the cell plan (openroad)
# Plan and margins: Jember-WARP specification, Area and outline
# Usage: STAGE_ODB=placed database

if {![info exists ::env(STAGE_ODB)] || ![file readable $::env(STAGE_ODB)]} {
    puts "MISS database: no readable STAGE_ODB"
    puts "check_cell_budget: cannot run"
    exit 1
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

set misses 0

proc verdict {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "MISS $item: $text"
        incr ::misses
    }
}

# Cells by row of the area table
# Buffers are left out as in the unit budget, and filler, decap and antenna cells have no
# function. Clock gates and inverters count as logic.
set count [dict create flops 0 logic 0 ties 0 hold 0 buffers 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    set name [$master getName]
    if {[string match {sg13g2_fill*} $name] || [string match {sg13g2_decap*} $name]
        || [string match {sg13g2_antenna*} $name]} continue
    if {[string match {sg13g2_*df*} $name]} {
        dict incr count flops
    } elseif {[string match {sg13g2_tie*} $name]} {
        dict incr count ties
    } elseif {[string match {sg13g2_dlygate*} $name] || [string match {hold*} [$inst getName]]} {
        dict incr count hold
    } elseif {[string match {sg13g2_buf_*} $name]} {
        dict incr count buffers
    } else {
        dict incr count logic
    }
}

# Budget
# Each planned row gets 2% for the spread of synthesis and for the cells that placement repair
# adds. The hold cells are planned from the clock plan.
set plan [dict create flops 8667 logic 46175 ties 1294 hold 956]
set budget [dict create]
foreach row {flops logic ties hold} {
    dict set budget $row [expr {int([dict get $plan $row] * 1.02)}]
}
set label [dict create flops "scan flops" logic "other logic cells" ties "tie cells" hold "hold cells"]
set total 0
set total_budget 0
foreach row {flops logic ties hold} {
    set cells [dict get $count $row]
    set limit [dict get $budget $row]
    incr total $cells
    incr total_budget $limit
    set ratio [expr {double($cells) / [dict get $plan $row]}]
    verdict [expr {$cells <= $limit}] cells [format "%s %d (plan %d, budget %d, %.2f times the plan)" \
        [dict get $label $row] $cells [dict get $plan $row] $limit $ratio]
}
verdict [expr {$total > 0 && $total <= $total_budget}] cells [format "standard cells without buffers %d (budget %d, %.2f times)" \
    $total $total_budget [expr {double($total) / $total_budget}]]
puts "buffers [dict get $count buffers] (not in the unit budget)"

if {$misses} {
    puts "check_cell_budget: $misses misses"
    exit 1
}
puts "check_cell_budget: all targets met"
