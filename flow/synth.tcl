# Yosys synthesis: the stock ORFS script with clock gating added

yosys -import

# The stock script has no hook between flop inference and flop mapping, so the clock gates are
# inserted by a wrapper around dfflibmap. The kit marks sg13g2_slgcp_1 dont_use, which keeps ABC
# and the resizer from choosing it by themselves; here we name it on purpose and tie its test
# enable to scan_en. Synchronous resets are folded into the data first, so that a register's gate
# also opens while its reset is asserted.
rename dfflibmap map_flops

proc dfflibmap {args} {
    dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01
    clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
    set gates [llength [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]]
    puts "clock gates: $gates"
    # Given a selection, clockgate converted nothing in a trial, so the count is checked.
    if {$gates < 100} { error "clock gating left only $gates gates" }
    yosys cd $::env(DESIGN_NAME)
    foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)] {
        connect -port [lindex [split $gate /] end] SCE scan_en
    }
    yosys cd
    map_flops {*}$args
}

# The walkers' prefix adders keep each level's carries as nets, so that ABC maps the levels one at
# a time. ABC then drives every kept net, read or not, and route-07 carried 366 cells whose outputs
# had no load. The stock script splits nets right after ABC, so the attribute is dropped there and
# the cleanup that follows removes those cells.
rename splitnets split_nets

proc splitnets {args} {
    set kept [llength [tee -q -s result.string select -list w:*carry_generate* w:*carry_propagate*]]
    if {!$kept} { error "no prefix adder nets found after ABC" }
    setattr -unset keep w:*carry_generate* w:*carry_propagate*
    puts "prefix adder nets released after ABC: $kept"
    split_nets {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
