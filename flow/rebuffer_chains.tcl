# Chains of rebuffer cells left by repair_timing
#
# repair_timing isolates side loads of a critical net with rebuffer cells, and on some paths
# it strings them into chains of single-fanout buffers that it then cannot repair. In trial
# t11 a predictor queue path after the tree ran through 17 of them in a row (1.8 ns), with
# 68 of the block's 123 rebuffers driving nothing but another rebuffer. Every rebuffer that
# drives exactly one other rebuffer, or is driven by one and drives a single load, is
# removed here, so no rebuffer-to-rebuffer link is left.

proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chain {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set drives_rebuffer [expr {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]}]
        set driven_by_rebuffer [expr {$driver ne "" && [string match rebuffer* [$driver getName]]}]
        if {$drives_rebuffer || ($driven_by_rebuffer && [llength $loads] == 1)} {
            lappend chain [$inst getName]
        }
    }
    puts "rebuffer chains: [llength $chain] cells removed"
    # remove_buffers with no names strips every buffer, the clock tree too.
    if {[llength $chain] > 0} {
        remove_buffers {*}$chain
    }
    return [llength $chain]
}
