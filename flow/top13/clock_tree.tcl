# kamsack_abe core clock of release 1.3: a chained trunk whose delays sit
# where the groups that trade data share them
#
# core_clk runs from its pin to the hub where the legs meet, then up each
# leg through a node at every tile's clock pin, as in release 1.1. What
# differs is where the balancing delay sits. Each tile and its spine stage
# hang on one branch behind their node's own delay, the corner units, the
# SRAMs and the legs' first stages on one branch behind the hub's delay,
# and any delay that every group needs sits once between the pin and the
# hub. Only a group's last small difference to its branch partners is its
# own. Leaf trees are built as fast as they can be, on RVT cells.

source flow/common/open.tcl
set base_settings $settings
source $::env(FLOW_SETTINGS_13)
set clock_settings [dict get $settings clock]
set settings $base_settings
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer [dict get $clock_settings wire_layer]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_OUT)
set sram_masters [dict get $settings clock sram_masters]

proc setting {name} { return [dict get $::clock_settings $name] }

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

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# SRAM clock pins
# As in release 1.1, the SRAMs' clock pins come off the clock nets before
# the trees are built. The core side's pins form a group of their own, and
# the fabric side's get a buffer on the nearest fabric leaf afterwards.
set fabric_sram_pins {}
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
            lappend fabric_sram_pins $iterm
        }
        $iterm disconnect
    }
}
puts "clock_tree: [llength $core_sram_pins] core and [llength $fabric_sram_pins] fabric SRAM clock pins taken off"

set fabric_registers {}
foreach iterm [[$block findNet fabric_clk] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} { lappend fabric_registers $inst }
}

# core_clk sinks by group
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
if {[llength $core_sram_pins]} { dict set groups sram $core_sram_pins }
puts "clock_tree: [dict size $tiles] tiles, [dict size $groups] register groups"

# Trunk geometry
# The column with the most tiles is the vertical leg, the others form the
# horizontal leg, lower tile first. The hub sits where the vertical leg's
# line meets the horizontal leg's lower pins.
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
set entry_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [$entry_box xCenter]
set entry_y [$entry_box yMax]
puts [format "clock_tree: entry (%.1f, %.1f), hub (%.1f, %.1f), vertical leg tiles %s" \
    [expr {$entry_x / 1000.0}] [expr {$entry_y / 1000.0}] [expr {$hub_x / 1000.0}] [expr {$hub_y / 1000.0}] \
    [join [lmap member $vertical {lindex $member 0}] ,]]

# Trunk
set trunk_master [master_of [setting trunk_buffer]]
set tap_master [master_of [setting tap_buffer]]
set max_hop [expr {round([setting max_hop_um] * 1000)}]
set fixed_cells {}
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

# One hop of the trunk, vertical part first, with a repeater at least every
# max_hop and one at the end
proc trunk_hop {net fx fy x y} {
    set length [expr {abs($y - $fy) + abs($x - $fx)}]
    set steps [expr {max(1, int(ceil(double($length) / $::max_hop)))}]
    set vertical_part [expr {abs($y - $fy)}]
    for {set step 1} {$step <= $steps} {incr step} {
        set walk [expr {double($length) * $step / $steps}]
        if {$walk <= $vertical_part} {
            set px $fx
            set py [expr {$fy + ($y > $fy ? $walk : -$walk)}]
        } else {
            set px [expr {$fx + ($x > $fx ? 1 : -1) * ($walk - $vertical_part)}]
            set py $y
        }
        set inst [new_buffer $::trunk_master "clock_trunk_$::count" $px $py $net]
        lappend ::fixed_cells $inst
        incr ::count
        set net [output_net $inst]
        lappend ::trunk_nets $net
    }
    return $net
}

set root [new_buffer $trunk_master clock_trunk_root $entry_x $entry_y $core_net]
lappend fixed_cells $root
set root_net [output_net $root]
lappend trunk_nets $root_net
set hub_net [trunk_hop $root_net $entry_x $entry_y $hub_x $hub_y]

# Nodes, one at each tile's clock pin. The vertical leg is one chain from
# the hub, and in the horizontal leg each column's lower tile is a step of
# the chain along the lower row, with the upper tile above it.
set node_net {}
set from [list $hub_net $hub_x $hub_y]
foreach member $vertical {
    lassign $member index x y
    set net [trunk_hop {*}$from $x $y]
    dict set node_net $index $net
    set from [list $net $x $y]
}
set lower [list $hub_net $hub_x $hub_y]
foreach column $horizontal {
    lassign [lindex $column 0] index x y
    set net [trunk_hop {*}$lower $x $y]
    dict set node_net $index $net
    set lower [list $net $x $y]
    set from $lower
    foreach member [lrange $column 1 end] {
        lassign $member index x y
        set net [trunk_hop {*}$from $x $y]
        dict set node_net $index $net
        set from [list $net $x $y]
    }
}

# Branches
# A branch is the set of taps behind one shared delay. The hub's branch
# holds the corner, the SRAMs and the first stage of each leg, the stages
# that trade data with the corner. Every other stage joins its own tile's
# branch.
set first_stages [list "stage_[lindex $vertical 0 0]" "stage_[lindex $horizontal 0 0 0]"]
set branch_of {}
set branch_net [dict create hub $hub_net]
dict for {index net} $node_net { dict set branch_net "node_$index" $net }
dict for {name sinks} $groups {
    if {$name in {corner sram} || $name in $first_stages} {
        dict set branch_of $name hub
    } elseif {[regexp {^stage_(\d+)$} $name -> index] && [dict exists $node_net $index]} {
        dict set branch_of $name "node_$index"
    } else {
        error "clock_tree: no branch for $name"
    }
}
# A tile whose stage is on the hub's branch joins it too, so that the two
# share the hub's delay.
dict for {index iterm} $tiles {
    if {[dict get $branch_of "stage_$index"] eq "hub"} {
        dict set branch_of "tile_$index" hub
    } else {
        dict set branch_of "tile_$index" "node_$index"
    }
}
foreach branch [dict keys $branch_net] {
    if {$branch ni [dict values $branch_of]} { set branch_net [dict remove $branch_net $branch] }
}

# Taps
# A tile's tap sits at its clock pin, a group's at the centre of its
# registers (through one level of clock gates). Each starts on its
# branch's node net; the delays go in ahead of them once measured.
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
set taps {}
set group_registers {}
dict for {index iterm} $tiles {
    lassign [pin_location $iterm] x y
    set tap [new_buffer $tap_master "clock_tap_tile_$index" $x $y [dict get $branch_net [dict get $branch_of "tile_$index"]]]
    $iterm disconnect
    $iterm connect [output_net $tap]
    dict set taps "tile_$index" $tap
    dict set group_registers "tile_$index" [list "[[$iterm getInst] getName]/clk"]
}
dict for {name sinks} $groups {
    if {$name eq "sram"} {
        set registers $sinks
    } else {
        set registers {}
        foreach iterm $sinks { lappend registers {*}[gated_registers $iterm] }
    }
    lassign [centre $registers] x y
    set tap [new_buffer $tap_master "clock_tap_$name" $x $y [dict get $branch_net [dict get $branch_of $name]]]
    set leaf [output_net $tap]
    foreach iterm $sinks {
        if {$name ne "sram"} { $iterm disconnect }
        $iterm connect $leaf
    }
    lappend leaf_nets [$leaf getName]
    dict set taps $name $tap

    # A sample of up to 48 registers stands for the group's arrival.
    set step [expr {max(1, [llength $registers] / 48)}]
    set sample {}
    for {set index 0} {$index < [llength $registers]} {incr index $step} {
        set iterm [lindex $registers $index]
        lappend sample "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set group_registers $name $sample
    puts [format "clock_tree: %-8s on %-7s %4d sinks, %5d registers around (%.1f, %.1f)" $name \
        [dict get $branch_of $name] [llength $sinks] [llength $registers] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
lappend fixed_cells {*}[dict values $taps]
puts "clock_tree: $count trunk repeaters, [dict size $taps] taps"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# Leaf trees
# core_clk's gated nets first, then its taps' leaf nets. No tree waits for
# a later one: the balance is made above the leaves, where the groups that
# trade data share it. fabric_clk keeps release 1.1's tree, built as then.
set core_gated_nets [lsort -unique $gated_nets]
set gated_nets {}
foreach iterm [[$block findNet fabric_clk] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![is_register [$iterm getInst]]} { gated_registers $iterm }
}
set fabric_gated_nets [lsort -unique $gated_nets]
puts "clock_tree: [llength $core_gated_nets] core and [llength $fabric_gated_nets] fabric nets behind clock gates"
set tree_options [list -root_buf [setting root_buffer] -buf_list [setting buffers] \
    -sink_clustering_buffer [setting sink_buffer] {*}[setting tree_options]]
clock_tree_synthesis -clk_nets $core_gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets $leaf_nets {*}$tree_options
set fabric_options [list -root_buf [dict get $settings clock root_buffer] -buf_list [dict get $settings clock buffers]]
clock_tree_synthesis -clk_nets $fabric_gated_nets {*}$fabric_options
clock_tree_synthesis -clk_nets fabric_clk {*}$fabric_options

# Each fabric SRAM clock pin gets a buffer of its own on the nearest fabric
# leaf, as in release 1.1.
set sram_buffer [master_of [dict get $settings clock sram_buffer]]
set index 0
foreach iterm $fabric_sram_pins {
    lassign [pin_location $iterm] x y
    set best ""
    foreach inst $fabric_registers {
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set buffer [new_buffer $sram_buffer "sram_clkbuf_$index" $x $y [[$best findITerm CLK] getNet]]
    $iterm connect [output_net $buffer]
    incr index
}

# Clock cell flavor
# The tree builder drives its sink clusters with the fastest cells of every
# library it has, which in release 1.2 left 891 SLVT buffers on core_clk
# leaking about 440 uW at SS. Every buffer and clock gate of core_clk's
# leaf trees is set to the leaf flavor, within its footprint, before the
# balance is measured. The trunk, delays, pads and taps keep the flavor
# that they were placed with.
proc clock_network {block ports} {
    set cells {}
    set seen {}
    set nets [lmap port $ports {[$block findBTerm $port] getNet}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    return [lsort -unique $cells]
}

set flavor [setting leaf_flavor]
set swapped 0
foreach inst [clock_network $block core_clk] {
    if {[regexp {^clock_(trunk|tap|pad|delay)_} [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem own]} { error "clock_tree: clock cell $name" }
    if {$own eq $flavor} continue
    $inst swapMaster [master_of "$stem$flavor"]
    incr swapped
}
puts "clock_tree: $swapped clock cells set to flavor $flavor"
global_connect
detailed_placement

# Propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

source flow/top/clock_balance.tcl
set insertion(slow) [balance_view_insertion SS]
set insertion(fast) [balance_view_insertion FF]

proc clock_mid {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    error "clock_tree: no clock arrival at [get_full_name $pin]"
}

set group_pins {}
dict for {name names} $group_registers {
    set pins [lmap pin_name $names {get_pins $pin_name}]
    if {[llength $pins] == 0} { error "clock_tree: no registers in $name" }
    dict set group_pins $name $pins
}

proc group_arrival {name {scene slow}} {
    set total 0.0
    set pins [dict get $::group_pins $name]
    foreach pin $pins { set total [expr {$total + [clock_mid $pin $scene]}] }
    set arrival [expr {$total / [llength $pins]}]
    if {[string match tile_* $name]} { set arrival [expr {$arrival + $::insertion($scene)}] }
    return $arrival
}

proc branch_groups {branch} {
    return [lsort [dict keys [dict filter $::branch_of value $branch]]]
}

proc branch_arrival {branch {scene slow}} {
    return [tcl::mathfunc::max {*}[lmap name [branch_groups $branch] {group_arrival $name $scene}]]
}

# A chain of pads on the net that feeds the given input pins. The loads
# move to the chain's end, and the chain sits beside the first load.
proc insert_pads {prefix loads count master {place ""}} {
    set feed [[lindex $loads 0] getNet]
    if {$place eq ""} { set place [[lindex $loads 0] getInst] }
    set box [$place getBBox]
    set suffix 0
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        while {[$::block findInst "${prefix}_$suffix"] ne "NULL"} { incr suffix }
        set pad [odb::dbInst_create $::block $master "${prefix}_$suffix"]
        set net [odb::dbNet_create $::block "${prefix}_${suffix}_out"]
        $net setSigType CLOCK
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $net
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        lappend chain $pad
        set feed $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    return $chain
}

proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [output_net $pad]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

# Pads ahead of the given loads until the measured arrival reaches the
# target at SS. A first pad measures the step; the rest go in together,
# then one at a time, and one that overshoots by more than it closes is
# taken back.
set pad_master [master_of [setting pad_buffer]]
proc pad_to {prefix loads target measure {place ""}} {
    set arrival [{*}$measure]
    set chain {}
    set step [setting pad_step_ps]
    while {[llength $chain] < [setting pads_max]} {
        set gap [expr {$target - $arrival}]
        if {$gap < $step / 2} break
        set batch [expr {[llength $chain] == 0 ? 1 : max(1, int(floor($gap / $step)) - 1)}]
        set added [insert_pads $prefix $loads $batch $::pad_master $place]
        estimate_parasitics -placement
        set next [{*}$measure]
        if {$batch == 1 && abs($target - $next) >= abs($gap)} {
            remove_pad [lindex $added 0]
            estimate_parasitics -placement
            break
        }
        set step [expr {max(1.0, ($next - $arrival) / $batch)}]
        set chain [concat $added $chain]
        set arrival $next
    }
    return $chain
}

# The last pads of a chain are sized for the smallest error at the worse
# corner, against a target at each.
proc size_pads {chain target_slow target_fast measure sizes} {
    set chain [lrange $chain 0 1]
    if {[llength $chain] == 0} return
    set best [list inf [lmap pad $chain {$pad getMaster}]]
    foreach first $sizes {
        foreach second [expr {[llength $chain] > 1 ? $sizes : {none}}] {
            [lindex $chain 0] swapMaster [master_of $first]
            if {$second ne "none"} { [lindex $chain 1] swapMaster [master_of $second] }
            estimate_parasitics -placement
            set cost [expr {max(abs([{*}$measure slow] - $target_slow), abs([{*}$measure fast] - $target_fast))}]
            if {$cost < [lindex $best 0]} { set best [list $cost [lmap pad $chain {$pad getMaster}]] }
        }
    }
    foreach pad $chain master [lindex $best 1] { $pad swapMaster $master }
    estimate_parasitics -placement
}

set report [open $reports/balance.txt w]
proc note {text} {
    puts "clock_tree: $text"
    puts $::report $text
}

note "arrivals before balance, SS and FF (ps)"
foreach name [lsort [dict keys $taps]] {
    note [format "  %-8s %-7s %6.1f %6.1f" $name [dict get $branch_of $name] [group_arrival $name slow] [group_arrival $name fast]]
}

# 1. Within a branch, a group that comes early gets pads of its own, up to
# the branch's latest group.
set pads {}
foreach branch [lsort -unique [dict values $branch_of]] {
    set late [branch_arrival $branch]
    foreach name [branch_groups $branch] {
        set tap [dict get $taps $name]
        set chain [pad_to "clock_pad_$name" [list [$tap findITerm A]] $late [list group_arrival $name]]
        lappend pads {*}$chain
        if {[llength $chain]} { note [format "own pads %-8s %d to %.1f" $name [llength $chain] [group_arrival $name]] }
    }
}

# 2. Each branch is delayed to the latest branch, ahead of all its taps.
# The delay sits at the branch's node, and a driver of the trunk's size
# after it drives the wires to the branch's taps.
set latest [tcl::mathfunc::max {*}[lmap branch [dict keys $branch_net] {branch_arrival $branch}]]
set latest_fast [tcl::mathfunc::max {*}[lmap branch [dict keys $branch_net] {branch_arrival $branch fast}]]
set delays {}
set driver_master [master_of [setting branch_driver]]
dict for {branch net} $branch_net {
    if {$latest - [branch_arrival $branch] < [setting pad_step_ps] / 2} {
        note [format "branch delay %-7s none, %.1f (latest %.1f)" $branch [branch_arrival $branch] $latest]
        continue
    }
    # The chain goes ahead of every tap, or of the first of its own pads.
    set loads {}
    foreach name [branch_groups $branch] {
        set first [dict get $taps $name]
        while 1 {
            set driver [[[$first findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} break
            set first [$driver getInst]
        }
        if {[[$first findITerm A] getNet] ne $net} { error "clock_tree: $name is not on the $branch branch" }
        lappend loads [$first findITerm A]
    }
    set node [[$net getFirstOutput] getInst]
    set drive [insert_pads "clock_delay_${branch}_drive" $loads 1 $driver_master $node]
    estimate_parasitics -placement
    set chain [pad_to "clock_delay_$branch" [list [[lindex $drive 0] findITerm A]] $latest \
        [list branch_arrival $branch] $node]
    size_pads $chain $latest $latest_fast [list branch_arrival $branch] [setting root_pad_sizes]
    dict set delays $branch $chain
    note [format "branch delay %-7s %d pads to %.1f SS %.1f FF (latest %.1f, %.1f)" $branch [llength $chain] \
        [branch_arrival $branch] [branch_arrival $branch fast] $latest $latest_fast]
}

# 3. Delay shared by every group, between the pin and the hub, so that the
# corner stays where the ports' budgets count from (release 1.2's mean
# port register arrival at each corner).
set target_slow [setting corner_target_ss_ps]
set target_fast [setting corner_target_ff_ps]
set hub_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { lappend hub_loads $iterm }
}
set root_chain [pad_to clock_delay_root $hub_loads $target_slow [list group_arrival corner]]
# Its last two pads may also be LVT, whose delay falls less from SS to
# FF, so that the corner can meet both targets.
# A gap under one pad's step gets one pad of the size that comes nearest,
# if that is nearer than none.
if {[llength $root_chain] == 0} {
    set cost [expr {max(abs([group_arrival corner slow] - $target_slow), abs([group_arrival corner fast] - $target_fast))}]
    set root_chain [insert_pads clock_delay_root $hub_loads 1 $pad_master]
    size_pads $root_chain $target_slow $target_fast group_arrival\ corner [setting root_pad_sizes]
    if {max(abs([group_arrival corner slow] - $target_slow), abs([group_arrival corner fast] - $target_fast)) >= $cost} {
        remove_pad [lindex $root_chain 0]
        set root_chain {}
        estimate_parasitics -placement
    }
} else {
    size_pads $root_chain $target_slow $target_fast group_arrival\ corner [setting root_pad_sizes]
}
note [format "root delay %d pads, corner %.1f SS %.1f FF (targets %.1f, %.1f)" [llength $root_chain] \
    [group_arrival corner slow] [group_arrival corner fast] $target_slow $target_fast]

# 4. Each tile is then set against the registers that trade data with it,
# at both corners, by its tap and its own pads (release 1.1's balance).
set balance_sizes [setting pad_sizes]
set balance_tap_sizes [setting tap_sizes]
set balance_hold 0
set balance_pad_master $pad_master
set balance_estimate {-placement}
# A tile may take several rounds, each adding or removing one pad, while its
# error at the worse corner keeps falling.
set tile_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kab_tile"} { lappend tile_insts $inst }
}
foreach inst $tile_insts {
    set cost [balance_cost [balance_tile $inst 1]]
    for {set round 1} {$round < [setting balance_rounds]} {incr round} {
        set next [balance_cost [balance_tile $inst 1]]
        if {$next >= $cost - 0.5} break
        set cost $next
    }
}

global_connect
detailed_placement

note "arrivals after balance, SS and FF (ps)"
foreach name [lsort [dict keys $taps]] {
    note [format "  %-8s %-7s %6.1f %6.1f" $name [dict get $branch_of $name] [group_arrival $name slow] [group_arrival $name fast]]
}

# The trunk, delays, pads and taps are held through the repairs below.
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|tap|pad|delay)_} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[output_net $inst] getName]]
    }
}
set_dont_touch [get_nets [$root_net getName]]

# Scan chains in leaf order, on the finished tree and ahead of the repairs
source flow/common/scan_stitch.tcl
source flow/top/scan_stitch.tcl
top_scan_stitch $block $settings
foreach inst [$block getInsts] {
    if {[string match {input_scan_in*} [$inst getName]] || [string match {output_scan_out*} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# A net from an input pin to its port buffer alone is held too. In a first
# run hold repair put a delay cell on s_axis_tdata[221]'s pin net, against
# the notch, where the router then left a short to a VDD strap on every
# attempt. A pin net with other loads (scan_en's) stays free for design
# repair, since holding it left 11 scan-enable pins over the slew limit.
foreach port [all_inputs -no_clocks] {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {[llength $loads] == 1 && [string match input* [lindex $loads 0]]} { set_dont_touch [get_nets -of_objects $port] }
}

# Repair
estimate_parasitics -placement
repair_design -slew_margin [dict get $settings place slew_margin_percent] \
    -cap_margin [dict get $settings place cap_margin_percent]
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin [dict get $settings clock hold_margin_ps]
detailed_placement

# The repairs moved every group's arrival by the same amount (17 ps at SS,
# 7 ps at FF in the trials), so the root delay is set once more.
estimate_parasitics -placement
note [format "corner after repair %.1f SS %.1f FF" [group_arrival corner slow] [group_arrival corner fast]]
set cost [expr {max(abs([group_arrival corner slow] - $target_slow), abs([group_arrival corner fast] - $target_fast))}]
proc hold_root {held} {
    set cells [concat $::root_chain [lmap iterm $::hub_loads {$iterm getInst}]]
    set nets [lsort -unique [concat [lmap inst $cells {[output_net $inst] getName}] \
        [lmap iterm $::hub_loads {[$iterm getNet] getName}] [$::root_net getName]]]
    foreach inst $cells {
        if {$held} { set_dont_touch [get_cells [$inst getName]] } else { unset_dont_touch [get_cells [$inst getName]] }
    }
    foreach net $nets {
        if {$held} { set_dont_touch [get_nets $net] } else { unset_dont_touch [get_nets $net] }
    }
}
hold_root 0
if {[llength $root_chain] > 0} {
    set last [lindex $root_chain 0]
    set last_master [$last getMaster]
    remove_pad $last
    estimate_parasitics -placement
    set trial [expr {max(abs([group_arrival corner slow] - $target_slow), abs([group_arrival corner fast] - $target_fast))}]
    if {$trial < $cost} {
        set root_chain [lrange $root_chain 1 end]
        set cost $trial
        note "root delay: one pad taken out after the repairs"
    } else {
        set root_chain [lreplace $root_chain 0 0 [lindex [insert_pads clock_delay_root $hub_loads 1 $last_master] 0]]
        estimate_parasitics -placement
    }
}
size_pads $root_chain $target_slow $target_fast group_arrival\ corner [setting root_pad_sizes]
hold_root 1
detailed_placement
check_placement
estimate_parasitics -placement
note [format "root delay %d pads, corner %.1f SS %.1f FF after the repairs" [llength $root_chain] \
    [group_arrival corner slow] [group_arrival corner fast]]

write_db $reports/clock_tree.odb
write_def $reports/clock_tree.def

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold_paths.txt
report_tns > $reports/summary.txt
report_wns >> $reports/summary.txt
report_worst_slack -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt

note "arrivals after repair, SS and FF (ps)"
foreach name [lsort [dict keys $taps]] {
    note [format "  %-8s %-7s %6.1f %6.1f" $name [dict get $branch_of $name] [group_arrival $name slow] [group_arrival $name fast]]
}
set cells [clock_network $block {core_clk fabric_clk}]
set gates [llength [lsearch -all -inline -regexp [lmap inst $cells {[$inst getMaster] getName}] {^ICG}]]
note "clock cells [expr {[llength $cells] - $gates}] and clock gates $gates"
close $report
