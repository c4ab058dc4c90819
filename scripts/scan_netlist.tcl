# Verilog netlist of a placed or routed database for the scan shift simulation

read_db $::env(SCAN_ODB)

# Fill, decap and tap cells have no function and are left out.
set physical {}
foreach master [[ord::get_db_block] getInsts] {
    set name [[$master getMaster] getName]
    if {[regexp {fill|decap|tap} $name] && $name ni $physical} {
        lappend physical $name
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
