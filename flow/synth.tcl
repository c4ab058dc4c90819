# Yosys synthesis: the stock ORFS script with clock gating added

yosys -import

# The stock script has no hook between flop inference and flop mapping, so the clock gates are
# inserted by a wrapper around dfflibmap. The kit marks sg13g2_slgcp_1 dont_use, which keeps ABC
# and the resizer from choosing it by themselves; here we name it on purpose and tie its test
# enable to scan_en. Synchronous resets are folded into the data first, so that a register's gate
# also opens while its reset is asserted.
rename dfflibmap map_flops

# Two enables are left ungated: the take of the stepper's head and of the predictor's head. Each
# is decided in the cycle from a tag-array read and a compare, and a gate's clock pin is served a
# subtree's latency ahead of its registers, so in run route-03 their gates missed setup at the
# slow corner by up to 0.146 ns even after cloning. Their flops get the enable back as a
# multiplexer at D before the gates are inserted. The pass stops if either enable is not found.
# (clockgate itself takes no selection: given one, it converted nothing in a trial.)
set ::ungated_enables {u_stepper.take u_predictor.take}

proc dfflibmap {args} {
    dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01
    foreach enable $::ungated_enables {
        set flops [llength [tee -q -s result.string select -list w:$enable %co1:+\$_DFFE_PP_\[E\] t:\$_DFFE_PP_ %i]]
        if {$flops == 0} { error "ungated enable $enable drives no enabled flop" }
        puts "ungated enable $enable: $flops flops"
        dffunmap -ce-only w:$enable %co1:+\$_DFFE_PP_\[E\] t:\$_DFFE_PP_ %i
    }
    clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
    set gates [llength [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]]
    puts "clock gates: $gates"
    if {$gates < 100} { error "clock gating left only $gates gates" }
    yosys cd $::env(DESIGN_NAME)
    foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)] {
        connect -port [lindex [split $gate /] end] SCE scan_en
    }
    yosys cd
    map_flops {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
