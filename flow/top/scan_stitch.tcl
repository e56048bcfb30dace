# Scan stitching of the top's own flops, one clock domain a chain group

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

# Flops in serpentine order: bands of rows bottom up, each band walked
# left to right and the next right to left
proc serpentine {flops band_dbu} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_dbu}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $item 2] }
    return $order
}

# One chain from its scan_in port through the flops to its scan_out port
proc stitch_chain {block chain flops first_stage} {
    # A chain that ended on a synchronizer's first stage would give that
    # stage a second load, so such a flop moves one place up the chain.
    if {[llength $flops] > 1 && [string match $first_stage [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        scan_connect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low. The tie cell goes, and the port takes the
    # last flop's QN.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        set pins [$tied getITerms]
        if {[llength $pins] == 1 && [string match TIE* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $pins 0] getInst]
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous
    puts "scan_stitch: chain $chain holds [llength $flops] flops"
}

proc top_scan_stitch {block settings} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set band_dbu [expr {int([dict get $settings scan band_um] * $dbu)}]
    set first_stage [dict get $settings scan first_stage]

    set fabric [clock_domain_flops $block fabric_clk]
    set core [clock_domain_flops $block core_clk]
    set all 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr all }
    }
    if {[llength $fabric] + [llength $core] != $all} {
        error "scan_stitch: [expr {$all - [llength $fabric] - [llength $core]}] scan flops on neither clock"
    }

    stitch_chain $block [dict get $settings scan fabric_chain] [serpentine $fabric $band_dbu] $first_stage

    # The core flops are split into equal runs of one serpentine over the
    # whole top, so each chain covers a band of the L.
    set order [serpentine $core $band_dbu]
    set chains [dict get $settings scan core_chains]
    set first_chain [dict get $settings scan first_core_chain]
    set count [llength $order]
    for {set index 0} {$index < $chains} {incr index} {
        set first [expr {$index * $count / $chains}]
        set last [expr {($index + 1) * $count / $chains - 1}]
        stitch_chain $block [expr {$first_chain + $index}] [lrange $order $first $last] $first_stage
    }
}
