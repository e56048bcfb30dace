# kamsack_abe core clock trunk, leaf trees, SRAM clocks and timing repair
#
# core_clk enters on the bottom edge and runs as a buffered trunk up the
# vertical leg and along the horizontal leg. Every tile's clock pin and
# every spine stage hangs on the trunk node beside it, and the corner units
# on the node where the legs meet. Each tap is padded so that its registers
# (a tile's at its insertion to its port registers) are clocked together,
# which balances a tile against the spine stage that it exchanges data with
# by construction. The tree builder only makes the leaf trees below the taps.

source flow/common/open.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer [dict get $settings clock wire_layer]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_OUT)
set sram_masters [dict get $settings clock sram_masters]

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "clock_tree: no cell $name" }
    return $master
}

proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}

proc is_register {inst} { return [string match {*DF[FH]*} [[$inst getMaster] getName]] }

# SRAM clock pins
# The tree builder treats the SRAMs as macros and clocks them well before
# the registers that feed and read them, so their clock pins come off the
# clock nets first. The core side's pins become a group of their own below,
# padded like the others. The fabric side's go onto a leaf of the fabric
# tree next to them afterwards.
set sram_pins {}
set core_sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        if {[$net getName] ni {core_clk fabric_clk}} { error "clock_tree: [$inst getName] clocked by [$net getName]" }
        if {[$net getName] eq "core_clk"} {
            lappend core_sram_pins $iterm
        } else {
            lappend sram_pins [list $iterm [$net getName]]
        }
        $iterm disconnect
    }
}
puts "clock_tree: [llength $core_sram_pins] core and [llength $sram_pins] fabric SRAM clock pins taken off the tree"

# Registers on each ungated clock net, whose leaves the SRAMs join later
set ungated {}
foreach clock_net {core_clk fabric_clk} {
    foreach iterm [[$block findNet $clock_net] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
            dict lappend ungated $clock_net $inst
        }
    }
    puts "clock_tree: [llength [dict get $ungated $clock_net]] ungated registers on $clock_net"
}

# core_clk sinks by group
# A spine stage's registers and clock gates form one group, the tiles'
# clock pins one each, and everything else on core_clk (the corner units
# and the reset pipeline) the corner group.
set core_net [$block findNet core_clk]
set tiles {}
set groups {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "kab_tile"} {
        if {![regexp {g_tile\[(\d+)\]} [plain_name $inst] -> index]} { error "clock_tree: tile [$inst getName]" }
        dict set tiles $index $iterm
    } elseif {[regexp {^g_spine\[(\d+)\]} [plain_name $inst] -> index]} {
        dict lappend groups "stage_$index" $iterm
    } else {
        dict lappend groups corner $iterm
    }
}
puts "clock_tree: [dict size $tiles] tiles, [dict size $groups] sink groups"

# Trunk geometry
# The tiles' clock pins decide the trunk. The column with the most tiles is
# the vertical leg, the rest stand in the horizontal leg, lower tile first.
# The hub sits where the vertical leg's line meets the horizontal leg's
# lower pins, and every node is a tile's clock pin position.
set columns {}
dict for {index iterm} $tiles {
    lassign [pin_location $iterm] x y
    dict lappend columns [expr {round([[[$iterm getInst] getBBox] xMin] / 1000.0)}] [list $index $x $y]
}
set vertical {}
set horizontal {}
dict for {key members} $columns {
    set members [lsort -real -index 2 $members]
    if {[llength $members] > [llength $vertical]} {
        if {[llength $vertical]} { lappend horizontal $vertical }
        set vertical $members
    } else {
        lappend horizontal $members
    }
}
set horizontal [lsort -real -index {0 1} $horizontal]
set hub_x [lindex $vertical 0 1]
set hub_y [lindex $horizontal 0 0 2]
lassign [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] entry_box
set entry_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [$entry_box xCenter]
set entry_y [$entry_box yMax]
puts [format "clock_tree: entry (%.1f, %.1f), hub (%.1f, %.1f), vertical leg tiles %s" \
    [expr {$entry_x / 1000.0}] [expr {$entry_y / 1000.0}] [expr {$hub_x / 1000.0}] [expr {$hub_y / 1000.0}] \
    [join [lmap member $vertical {lindex $member 0}] ,]]

# Trunk buffers
# A node drives the next node and its taps. A long hop gets repeaters every
# max_hop along its Manhattan path, vertical part first.
set trunk_master [master_of [dict get $settings clock trunk_buffer]]
set tap_master [master_of [dict get $settings clock tap_buffer]]
set max_hop [expr {round([dict get $settings clock max_hop_um] * 1000)}]
set trunk_cells {}
set trunk_nets {}
set count 0

proc new_buffer {master name x y input} {
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst} { return [[$inst findITerm Y] getNet] }

proc trunk_hop {from x y} {
    lassign $from net fx fy
    set points {}
    set length [expr {abs($y - $fy) + abs($x - $fx)}]
    set steps [expr {int(ceil(double($length) / $::max_hop))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set walk [expr {double($length) * $step / $steps}]
        set vertical_part [expr {abs($y - $fy)}]
        if {$walk <= $vertical_part} {
            set px $fx
            set py [expr {$fy + ($y > $fy ? $walk : -$walk)}]
        } else {
            set px [expr {$fx + ($x > $fx ? 1 : -1) * ($walk - $vertical_part)}]
            set py $y
        }
        set inst [new_buffer $::trunk_master "clock_trunk_$::count" $px $py $net]
        lappend ::trunk_cells $inst
        incr ::count
        set net [output_net $inst]
        lappend ::trunk_nets $net
    }
    return [list $net $x $y]
}

# The root buffer takes the port's net, and the port's net then drives the
# root alone.
set root [new_buffer $trunk_master clock_trunk_root $entry_x $entry_y $core_net]
lappend trunk_cells $root
set root_net [output_net $root]
lappend trunk_nets $root_net
set hub [trunk_hop [list $root_net $entry_x $entry_y] $hub_x $hub_y]

# Tile nodes, with the tile's pin on the node's output
set node_of_tile {}
set node $hub
foreach member $vertical {
    lassign $member index x y
    set node [trunk_hop $node $x $y]
    dict set node_of_tile $index $node
}
set lower $hub
foreach column $horizontal {
    lassign [lindex $column 0] index x y
    set lower [trunk_hop $lower $x $y]
    dict set node_of_tile $index $lower
    set node $lower
    foreach member [lrange $column 1 end] {
        lassign $member index x y
        set node [trunk_hop $node $x $y]
        dict set node_of_tile $index $node
    }
}

# Taps
# A tile's tap buffer sits at its clock pin. A group's tap buffer sits at
# the centre of its sinks, fed from the node of its own tile (a spine stage)
# or from the hub (the corner), and drives the leaf net that the tree
# builder takes. Sinks move onto the leaf net.
set taps {}
dict for {index iterm} $tiles {
    lassign [pin_location $iterm] x y
    set feed [lindex [dict get $node_of_tile $index] 0]
    set tap [new_buffer $tap_master "clock_tap_tile_$index" $x $y $feed]
    $iterm disconnect
    $iterm connect [output_net $tap]
    dict set taps "tile_$index" [list $tap [list $iterm]]
}
# Register clock pins of each group, through one level of clock gates,
# and the nets behind the gates, which need trees of their own
proc gated_registers {iterm} {
    set inst [$iterm getInst]
    if {[is_register $inst]} { return [list $iterm] }
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend ::gated_nets [[$output getNet] getName]
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [is_register [$load getInst]]} { lappend found $load }
        }
    }
    return $found
}

set gated_nets {}
set leaf_nets {}
set group_registers {}
dict for {index iterm} $tiles {
    dict set group_registers "tile_$index" [list "[[$iterm getInst] getName]/clk"]
}
dict for {name sinks} $groups {
    set registers {}
    foreach iterm $sinks { lappend registers {*}[gated_registers $iterm] }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $registers {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    # The nearest node feeds the group. A stage often stands in the channel
    # below the one of its own tile.
    set feed ""
    foreach node [concat [list $hub] [dict values $node_of_tile]] {
        lassign $node net node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$feed eq "" || $distance < $best_distance} {
            set feed $net
            set best_distance $distance
        }
    }
    set tap [new_buffer $tap_master "clock_tap_$name" $x $y $feed]
    set leaf [output_net $tap]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    lappend leaf_nets [$leaf getName]
    dict set taps $name [list $tap $sinks]

    # A sample of up to 48 registers stands for the group's arrival.
    set step [expr {max(1, [llength $registers] / 48)}]
    set sample {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
        set iterm [lindex $registers $index]
        lappend sample "[[$iterm getInst] getName]/CLK"
    }
    dict set group_registers $name $sample
    puts [format "clock_tree: %s, %d sinks, %d registers around (%.1f, %.1f)" $name [llength $sinks] \
        [llength $registers] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "clock_tree: [llength $trunk_cells] trunk buffers, [dict size $taps] taps"


add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# The SRAMs' core clock pins are a group whose own pins stand for it.
if {[llength $core_sram_pins]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $core_sram_pins {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $core_sram_pins]}]
    set y [expr {$sum_y / [llength $core_sram_pins]}]
    set feed ""
    foreach node [concat [list $hub] [dict values $node_of_tile]] {
        lassign $node net node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$feed eq "" || $distance < $best_distance} {
            set feed $net
            set best_distance $distance
        }
    }
    set tap [new_buffer $tap_master clock_tap_sram $x $y $feed]
    foreach iterm $core_sram_pins { $iterm connect [output_net $tap] }
    lappend leaf_nets [[output_net $tap] getName]
    dict set taps sram [list $tap $core_sram_pins]
    dict set group_registers sram [lmap iterm $core_sram_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    puts [format "clock_tree: sram, %d clock pins around (%.1f, %.1f)" [llength $core_sram_pins] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Leaf trees
# Only the leaf nets, the nets behind their clock gates and fabric_clk get
# trees. The trunk and the taps stay as placed.
# The nets behind the clock gates get their trees first. The second call
# keeps them and balances each tap's tree against the delay behind its
# gates, which one call over all the nets does not.
foreach iterm [[$block findNet fabric_clk] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![is_register [$iterm getInst]]} { gated_registers $iterm }
}
set gated_nets [lsort -unique $gated_nets]
puts "clock_tree: [llength $gated_nets] nets behind clock gates"
clock_tree_synthesis \
    -clk_nets $gated_nets \
    -root_buf [dict get $settings clock root_buffer] \
    -buf_list [dict get $settings clock buffers]
clock_tree_synthesis \
    -clk_nets [concat $leaf_nets fabric_clk] \
    -root_buf [dict get $settings clock root_buffer] \
    -buf_list [dict get $settings clock buffers]

# Each fabric SRAM clock pin gets a buffer of its own beside it, fed from
# the nearest leaf, since the pin's load on a long leaf wire alone cost
# about 170 ps at the slow corner.
set sram_buffer [master_of [dict get $settings clock sram_buffer]]
set index 0
foreach entry $sram_pins {
    lassign $entry iterm clock_net
    lassign [pin_location $iterm] x y
    set best ""
    set best_distance 0
    foreach inst [dict get $ungated $clock_net] {
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    set buffer [new_buffer $sram_buffer "sram_clkbuf_$index" $x $y $leaf]
    $iterm connect [output_net $buffer]
    puts [format "clock_tree: %s/%s behind %s on %s, %.1f um from %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$buffer getName] [$leaf getName] [expr {$best_distance / 1000.0}] [$best getName]]
    incr index
}
global_connect
detailed_placement

# Propagated clocks
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Tap padding
# Every group's registers should see the clock at the same time as the
# latest group's. Pad buffers go in ahead of a tap until its registers' mean
# arrival reaches that target, and one that overshoots by more than it
# closes is taken back. A tile counts at its clock pin plus the mean clock
# insertion to its port registers, which the tile's views stage writes.
proc clock_mid {pin {scene slow}} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    error "clock_tree: no clock arrival at [get_full_name $pin]"
}

source flow/top/clock_balance.tcl
set insertion(slow) [balance_view_insertion SS]
set insertion(fast) [balance_view_insertion FF]

# The registers that stand for a group are those on its sinks and behind
# its clock gates, up to a sample of 48, named before the trees were built.
proc group_pins {name} {
    set pins {}
    foreach pin_name [dict get $::group_registers $name] { lappend pins [get_pins $pin_name] }
    return $pins
}

proc group_arrival {name {scene slow}} {
    set total 0.0
    set pins [dict get $::group_pins $name]
    foreach pin $pins { set total [expr {$total + [clock_mid $pin $scene]}] }
    set arrival [expr {$total / [llength $pins]}]
    if {[string match tile_* $name]} { set arrival [expr {$arrival + $::insertion($scene)}] }
    return $arrival
}

set group_pins {}
foreach name [dict keys $taps] {
    set pins [group_pins $name]
    if {[llength $pins] == 0} { error "clock_tree: no registers in $name" }
    dict set group_pins $name $pins
}

set arrivals {}
foreach name [dict keys $taps] { dict set arrivals $name [group_arrival $name] }
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach {name arrival} $arrivals { if {$arrival == $target} { set target_fast [group_arrival $name fast] } }
set pad_master [master_of [dict get $settings clock pad_buffer]]
set pad_limit [dict get $settings clock pad_buffers_max]
set pad_count 0
set pads {}
foreach name [dict keys $taps] {
    set tap [lindex [dict get $taps $name] 0]
    set arrival [dict get $arrivals $name]
    set before $arrival
    set added 0
    set box [$tap getBBox]
    set step [dict get $settings clock pad_step_ps]
    while {$added < $pad_limit} {
        set gap [expr {$target - $arrival}]
        if {$gap < $step / 2} break
        # The first pad measures the step. Then several go in at once, one fewer
        # than the gap seems to need.
        set batch [expr {$added == 0 ? 1 : max(1, min($pad_limit - $added, int(floor($gap / $step)) - 1))}]
        set chain {}
        set feed [[$tap findITerm A] getNet]
        for {set pad_index 0} {$pad_index < $batch} {incr pad_index} {
            set pad [odb::dbInst_create $block $pad_master "clock_pad_${name}_[expr {$added + $pad_index}]"]
            set net [odb::dbNet_create $block "[$pad getName]_out"]
            $net setSigType CLOCK
            [$pad findITerm A] connect $feed
            [$pad findITerm Y] connect $net
            $pad setLocation [$box xMin] [$box yMin]
            $pad setPlacementStatus PLACED
            lappend chain $pad
            set feed $net
        }
        set first_feed [[[lindex $chain 0] findITerm A] getNet]
        [$tap findITerm A] connect $feed
        estimate_parasitics -placement
        set next [group_arrival $name]
        # A single pad that overshoots by more than it closes is taken back.
        if {$batch == 1 && abs($target - $next) >= abs($gap)} {
            [$tap findITerm A] connect $first_feed
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            break
        }
        lappend pads {*}$chain
        set step [expr {max(1.0, ($next - $arrival) / $batch)}]
        set arrival $next
        incr added $batch
    }
    # The last two pads are sized for the smaller error at the worse of the
    # two corners, against the latest group's arrival at each.
    if {$added > 0} {
        set chain [lrange [lsearch -all -inline -glob [lmap pad $pads {$pad getName}] "clock_pad_${name}_*"] end-1 end]
        set chain [lmap pad_name $chain {$block findInst $pad_name}]
        set best [list inf [lmap pad $chain {$pad getMaster}]]
        set sizes [dict get $settings clock pad_sizes]
        foreach first $sizes {
            foreach second [expr {[llength $chain] > 1 ? $sizes : {none}}] {
                [lindex $chain 0] swapMaster [master_of $first]
                if {$second ne "none"} { [lindex $chain 1] swapMaster [master_of $second] }
                estimate_parasitics -placement
                set cost [expr {max(abs([group_arrival $name slow] - $target), abs([group_arrival $name fast] - $target_fast))}]
                if {$cost < [lindex $best 0]} { set best [list $cost [lmap pad $chain {$pad getMaster}]] }
            }
        }
        foreach pad $chain master [lindex $best 1] { $pad swapMaster $master }
        estimate_parasitics -placement
        set arrival [group_arrival $name slow]
    }
    incr pad_count $added
    dict set arrivals $name $arrival
    puts [format "clock_tree: %-10s %.1f ps, padded to %.1f by %d buffers (target %.1f)" $name $before $arrival $added $target]
}
puts "clock_tree: $pad_count pad buffers, target $target ps at SS, tile insertion $insertion(slow) ps"

# Tile balance
# The global target leaves each tile within half a pad of its stage at SS.
# Each tile's tap and pads are then set against the very registers that
# trade data with it, at both corners, since the tile's own tree and the
# top's buffers do not scale alike from SS to FF.
set balance_sizes [dict get $settings clock pad_sizes]
set balance_tap_sizes [dict get $settings clock tap_sizes]
set balance_hold 0
set balance_pad_master $pad_master
set balance_estimate {-placement}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kab_tile"} { lappend tiles $inst }
}
foreach inst $tiles { balance_tile $inst 1 }

global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} { lappend pads $inst }
}
set pads [lsort -unique $pads]
# The trunk, taps and pads are held through the repairs below.
foreach inst [concat $trunk_cells $pads [dict values [dict map {name tap} $taps {lindex $tap 0}]]] {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets { set_dont_touch [get_nets [$net getName]] }

# Scan chains in leaf order, on the finished tree and ahead of the repairs
source flow/common/scan_stitch.tcl
source flow/top/scan_stitch.tcl
top_scan_stitch $block $settings

# The scan ports' new buffers are held like the other port buffers, or hold
# repair turns them into delay cells and the port's load and delay move.
foreach inst [$block getInsts] {
    if {[string match {input_scan_in*} [$inst getName]] || [string match {output_scan_out*} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Repair
# The tree builder moves clock gates next to their registers, which can
# leave a gate's enable on a long wire from a weak driver, so the design
# is repaired again before timing.
estimate_parasitics -placement
repair_design -slew_margin [dict get $settings place slew_margin_percent] \
    -cap_margin [dict get $settings place cap_margin_percent]
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin [dict get $settings clock hold_margin_ps]
detailed_placement
check_placement

write_db $reports/clock_tree.odb
write_def $reports/clock_tree.def

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold_paths.txt
report_clock_skew > $reports/skew.txt
report_tns > $reports/summary.txt
report_wns >> $reports/summary.txt
report_worst_slack -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt

# Arrival of each group at both corners
set handle [open $reports/groups.txt w]
foreach scene [sta::scenes] {
    foreach name [dict keys $taps] {
        set total 0.0
        set pins [dict get $group_pins $name]
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene [$scene name] $pin }
            regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
            set total [expr {$total + ($early + $late) / 2}]
        }
        puts $handle [format "%s %s %.1f" [$scene name] $name [expr {$total / [llength $pins]}]]
    }
}
close $handle

# Clock arrival at the tiles' and SRAMs' clock pins
set arrivals_file $reports/arrivals.txt
file delete -force $arrivals_file
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "kab_tile" && $master ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        foreach scene [sta::scenes] {
            report_arrival -scene [$scene name] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] >> $arrivals_file
        }
    }
}
