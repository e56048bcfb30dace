# Scan stitching on the built clock tree, in the order of its leaves

proc scan_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc scan_port_location {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan_stitch: no port $name" }
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# A port buffer at the port, from net input to a new net
proc scan_port_buffer {block master name input} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "scan_stitch: no buffer $master" }
    set output [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc scan_place_at_port {inst block port_name} {
    lassign [scan_port_location $block $port_name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The net a chain starts from, the output of the scan_in port's buffer.
# Global placement buffers only ports with loads, and scan_in has none
# until now, so the buffer is mostly added here.
proc scan_in_net {block name buffer} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} { error "scan_stitch: port buffer [$inst getName] of $name drives nothing" }
            return $output
        }
    }
    if {[llength $loads]} { error "scan_stitch: $name already has [llength $loads] loads" }
    set inst [scan_port_buffer $block $buffer "input_[string map {[ _ ] {}} $name]" $net]
    scan_place_at_port $inst $block $name
    return [[$inst findITerm Y] getNet]
}

# The RTL ties scan_out low, straight or through the port's buffer. The
# chain's last QN takes the tie's place, through a new port buffer where
# there was none, and the tie goes once it drives nothing else.
proc scan_out_connect {block name net buffer} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan_stitch: no port $name" }
    set port_net [$port getNet]
    set tied "NULL"
    set sink $port
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                set sink [[$iterm getInst] findITerm A]
                set tied [$sink getNet]
            } elseif {[string match TIE* $master]} {
                set tied $port_net
            } else {
                error "scan_stitch: $name driven by [[$iterm getInst] getName], not by a tie"
            }
        }
    }
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                error "scan_stitch: $name tied through [[$iterm getInst] getName], not a tie"
            }
        }
    }
    $sink disconnect
    if {$sink eq $port} {
        set inst [scan_port_buffer $block $buffer "output_[string map {[ _ ] {}} $name]" $net]
        scan_place_at_port $inst $block $name
        $port connect [[$inst findITerm Y] getNet]
    } else {
        $sink connect $net
    }
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
}

# Items {x y payload} in nearest-neighbour order from the point x y
proc scan_short_path {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] x y payload
        lappend order $payload
        set items [lreplace $items $best $best]
    }
    return $order
}

# Flops in leaf order: grouped by the clock net on their CLK pin, the groups
# on a short path over their centres from the point x y, and each group's
# flops on a short path from where the last group ended
proc scan_leaf_order {flops x y} {
    set groups {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
        dict lappend groups [$net getName] $inst
    }
    set centres {}
    dict for {net members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [scan_location $inst] fx fy
            incr sum_x $fx
            incr sum_y $fy
        }
        lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $net]
    }
    set order {}
    foreach net [scan_short_path $centres $x $y] {
        set items {}
        foreach inst [dict get $groups $net] { lappend items [list {*}[scan_location $inst] $inst] }
        set members [scan_short_path $items $x $y]
        lassign [scan_location [lindex $members end]] x y
        lappend order {*}$members
    }
    puts "scan_stitch: [llength $flops] flops on [dict size $groups] clock leaves"
    return $order
}

# Chains that run out from their scan_in port through one half of their
# share of the leaves and back to their scan_out port through the other. A
# chain's last flop drives its scan_out port in functional mode as well, so
# both ends must stay beside the ports. The leaves are shared out in the
# order of key, which is x for ports in a row along the bottom edge, or the
# angle around the first scan_in port for ports that lie together, and a
# leaf is split between two chains at most.
proc scan_folded_chains {block flops chains key} {
    lassign [scan_port_location $block "scan_in\[[lindex $chains 0]\]"] x y
    set groups {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
        dict lappend groups [$net getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [scan_location $inst] fx fy
            incr sum_x $fx
            incr sum_y $fy
        }
        set cx [expr {double($sum_x) / [llength $members]}]
        set cy [expr {double($sum_y) / [llength $members]}]
        lappend keyed [list [expr {$key eq "x" ? $cx : atan2($cy - $y, $cx - $x)}] $net]
    }
    set sequence {}
    foreach item [lsort -real -index 0 $keyed] { lappend sequence {*}[dict get $groups [lindex $item 1]] }

    if {$key eq "x"} {
        set chains [lmap item [lsort -real -index 0 [lmap chain $chains {
            list [lindex [scan_port_location $block "scan_in\[$chain\]"] 0] $chain
        }]] { lindex $item 1 }]
    }
    set count [llength $sequence]
    set runs {}
    set index 0
    foreach chain $chains {
        set run [lrange $sequence [expr {$index * $count / [llength $chains]}] \
            [expr {($index + 1) * $count / [llength $chains] - 1}]]
        set middle [expr {[llength $run] / 2}]
        set out [scan_leaf_order [lrange $run 0 [expr {$middle - 1}]] {*}[scan_port_location $block "scan_in\[$chain\]"]]
        set back [scan_leaf_order [lrange $run $middle end] {*}[scan_port_location $block "scan_out\[$chain\]"]]
        dict set runs $chain [concat $out [lreverse $back]]
        incr index
    }
    return $runs
}

# One chain from its scan_in port through the flops to its scan_out port
proc scan_stitch_chain {block chain flops buffer} {
    set previous [scan_in_net $block "scan_in\[$chain\]" $buffer]
    foreach inst $flops {
        scan_connect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }
    scan_out_connect $block "scan_out\[$chain\]" $previous $buffer
    puts "scan_stitch: chain $chain holds [llength $flops] flops"
}

# Hold on the scan links
# Each link below the hold margin gets one delay cell ahead of its SI pin,
# the smallest that meets the margin, so that the general hold repair later
# finds it closed. Each pass upsizes the cells whose link still misses, and
# a link that the largest cell cannot close is left to the general repair.
proc scan_hold_cells {flops cells margin} {
    estimate_parasitics -placement
    set added {}
    foreach inst $flops {
        set pin [get_pins "[$inst getName]/SI"]
        if {[get_property $pin slack_min] >= $margin} continue
        insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name hold_scan -net_name hold_scan_net
        foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend added [list $inst [[$iterm getInst] getName]] }
        }
    }
    puts "scan_stitch: [llength $added] scan links below the hold margin of $margin ps"
    set block [ord::get_db_block]
    foreach cell [lrange $cells 1 end] {
        estimate_parasitics -placement
        set upsized 0
        foreach entry $added {
            lassign $entry inst name
            if {[get_property [get_pins "[$inst getName]/SI"] slack_min] >= $margin} continue
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
            incr upsized
        }
        puts "scan_stitch: $upsized delay cells up to $cell"
    }
    estimate_parasitics -placement
    set sizes {}
    set open 0
    foreach entry $added {
        lassign $entry inst name
        dict incr sizes [[[$block findInst $name] getMaster] getName]
        if {[get_property [get_pins "[$inst getName]/SI"] slack_min] < $margin} { incr open }
    }
    puts "scan_stitch: [llength $added] delay cells on scan links ($sizes), $open links still below the margin"
}
