# Scan stitching of the top's own flops on the built clock tree, one clock
# domain a chain group

# Flops reached from a clock port, through clock gates, buffers and inverters
proc clock_domain_flops {block port} {
    set flops {}
    set seen {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm SI] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
                continue
            }
            if {[regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $flops
}

# One chain from its scan_in port through the flops to its scan_out port
proc stitch_chain {block chain flops settings} {
    # A chain that ended on a synchronizer's first stage would give that
    # stage a second load, so such a flop moves one place up the chain.
    if {[llength $flops] > 1 && [string match [dict get $settings scan first_stage] [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }
    if {[llength $flops] > [dict get $settings scan max_length]} {
        error "scan_stitch: chain $chain holds [llength $flops] flops"
    }
    scan_stitch_chain $block $chain $flops [dict get $settings scan port_buffer]

    # New port buffers go beside the chain's ends rather than among the
    # stream's pins at the notch, where they cost the router its access.
    foreach name [list "input_scan_in_$chain" "output_scan_out_$chain"] inst [list [lindex $flops 0] [lindex $flops end]] {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} continue
        $buffer setLocation {*}[$inst getLocation]
    }
}

# The fabric flops take one chain and the core flops the core chains, each
# clock on its own, so that no chain mixes clocks.
proc top_scan_stitch {block settings} {
    set fabric [clock_domain_flops $block fabric_clk]
    set core [clock_domain_flops $block core_clk]
    set all 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr all }
    }
    if {[llength $fabric] + [llength $core] != $all} {
        error "scan_stitch: [expr {$all - [llength $fabric] - [llength $core]}] scan flops on neither clock"
    }

    set chain [dict get $settings scan fabric_chain]
    dict for {chain run} [scan_folded_chains $block $fabric [list $chain] angle] {
        stitch_chain $block $chain $run $settings
    }

    # The core chains' ports lie together on the bottom edge, so the chains
    # fan out from them.
    set first_chain [dict get $settings scan first_core_chain]
    set chains {}
    for {set index 0} {$index < [dict get $settings scan core_chains]} {incr index} {
        lappend chains [expr {$first_chain + $index}]
    }
    dict for {chain run} [scan_folded_chains $block $core $chains angle] {
        stitch_chain $block $chain $run $settings
    }

    scan_hold_cells [concat $fabric $core] [dict get $settings scan hold_cells] [dict get $settings clock hold_margin_ps]
}
