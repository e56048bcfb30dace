# Scan stitching by location, after a first global placement

proc scan_connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc scan_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc scan_stitch {block chains band} {
    set dbu [[$block getTech] getDbUnitsPerMicron]

    # flops by x
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]

    # Each chain takes an equal share of the flops from its strip. It runs
    # up the left half and down the right, in serpentine bands, so that both
    # ends lie at the bottom edge beside their pins.
    set band_dbu [expr {int($band * $dbu)}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set order {}
        foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] direction {up down} {
            set keyed {}
            foreach flop $half {
                lassign $flop x y inst
                set row [expr {$y / $band_dbu}]
                set along [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $row $along $inst]
            }
            set keyed [lsort -integer -index 1 $keyed]
            if {$direction eq "up"} {
                set keyed [lsort -integer -index 0 $keyed]
            } else {
                set keyed [lsort -integer -decreasing -index 0 $keyed]
            }
            foreach item $keyed { lappend order [lindex $item 2] }
        }

        set previous [scan_port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            scan_connect [$inst findITerm SI] $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The RTL ties scan_out low. Its tie cell goes, and the port takes
        # the last flop's QN.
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
        puts "scan_stitch: chain $chain holds [llength $order] flops"
    }
}
