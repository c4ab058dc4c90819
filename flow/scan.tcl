# Scan flop replacement, ahead of the floorplan so that the outline is sized with scan flops

source [file join [file dirname [info script]] load.tcl]
load_stage [stage_file 1_synth.odb]

# OpenROAD crashes in scan_replace once the power grid exists, so this runs first.
scan_replace

set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr flops }
}
puts "scan flops: $flops"

write_db [stage_file 2_1_scan.odb]
