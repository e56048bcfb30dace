# Functional ECO on a recovered, routed level: the patch's cones into the
# database, placed, stitched, repaired and routed with every other cell held

source flow/common/open.tcl
set base_settings $settings
source $::env(FLOW_ECO_SETTINGS)
set eco_settings $settings
set settings $base_settings
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)
set prefix [dict get $eco_settings eco prefix]
set ::prefix $prefix

# The sign-off's own parasitics of the start layout, so that repair sees
# the slack that sign-off saw
read_spef -corner slow $::env(FLOW_SPEF_SLOW)
read_spef -corner fast $::env(FLOW_SPEF_FAST)
report_worst_slack -max > $reports/start_timing.txt
report_worst_slack -min >> $reports/start_timing.txt

# The global router follows every edit from here, so that only the nets
# that change get new guides.
remove_fillers
set_routing_layers \
    -signal [dict get $settings route signal_layers] \
    -clock [dict get $settings route clock_layers]
global_route -start_incremental

source $::env(FLOW_EDITS)

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
    return $inst
}

# A port's net, after its buffer where the flow gave it one
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "eco: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} { error "eco: port $name has no net" }
    set loads [$net getITerms]
    if {[$port getIoType] eq "INPUT" && [llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# A cell on a path to a scan output keeps its load. The top times those
# paths against its own port budget, which the level does not see, and a
# new load on the last flop of a tile's chain slowed its scan_out arc by
# 15 ps. The patch's gates then read such a net through a buffer of its own.
set ::scan_out_cells [dict create]
foreach cell [get_fanin -to [get_ports scan_out*] -only_cells] {
    dict set ::scan_out_cells [get_full_name $cell] 1
}
set ::isolated [dict create]
set ::isolation_buffer [[ord::get_db] findMaster [dict get $settings scan port_buffer]]

proc isolated_net {block inst net} {
    set key [$net getName]
    if {[dict exists $::isolated $key]} { return [dict get $::isolated $key] }
    set count [dict size $::isolated]
    set buffer [odb::dbInst_create $block $::isolation_buffer "$::prefix[format isolate_%d $count]"]
    set output [odb::dbNet_create $block "$::prefix[format isolate_%d_net $count]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [location $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    dict set ::rewired [$net getName] 1
    dict set ::isolated $key $output
    return $output
}

proc edit_net {block spec} {
    if {[dict exists $spec new]} {
        set name [dict get $spec new]
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        return $net
    }
    if {[dict exists $spec port]} {
        return [port_net $block [dict get $spec port]]
    }
    set inst [find_inst $block [dict get $spec instance]]
    set iterm [$inst findITerm [dict get $spec pin]]
    if {$iterm eq "NULL"} { error "eco: no pin [dict get $spec pin] on [dict get $spec instance]" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: [dict get $spec instance]/[dict get $spec pin] drives no net" }
    if {[dict exists $::scan_out_cells [string map {\\ ""} [$inst getName]]]} {
        return [isolated_net $block $inst $net]
    }
    return $net
}

# Nets whose pins change are routed again at the end.
set ::rewired [dict create]

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on [$inst getName]" }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::rewired [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::rewired [$net getName] 1
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# flops below a clock gate, through the tree's buffers
proc gate_flops {block gate_name} {
    set gate [find_inst $block $gate_name]
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
                lappend flops $inst
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $flops
}

# The scan successor of a flop: the SI pin that its QN feeds, or the
# scan-link buffer in front of one
proc scan_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    if {[llength [$net getBTerms]]} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        set inst [$iterm getInst]
        if {[string match HB* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            set sinks [$out getITerms]
            if {[llength [$out getBTerms]] == 0 && [llength $sinks] == 2} {
                foreach sink $sinks {
                    if {[[$sink getMTerm] getName] eq "SI"} { return $iterm }
                }
            }
        }
    }
    return {}
}

# cells and registers of the patch
set ::new_cells {}
set touched_nets [dict create]
foreach gate [dict get $edits gates] {
    set master [$db findMaster [dict get $gate master]]
    if {$master eq "NULL"} { error "eco: no master [dict get $gate master]" }
    set inst [odb::dbInst_create $block $master [dict get $gate name]]
    dict for {pin spec} [dict get $gate pins] {
        set net [edit_net $block $spec]
        connect_pin $inst $pin $net
        dict set touched_nets [$net getName] 1
    }
    lappend new_cells $inst
}

set flop_pattern [dict get $settings scan flop_pattern]
set twin_name [dict get $settings scan twin]
set new_flops {}
set new_flop_names {}
set links {}
foreach register [dict get $edits new_registers] {
    set name [dict get $register name]
    set master_name [regsub $flop_pattern [dict get $register master] $twin_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no scan twin $master_name for $name" }
    # The database keeps the brackets of register names escaped, as the
    # netlist reader left them, and the sign-off's parasitics go by that form.
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    dict for {pin spec} [dict get $register pins] {
        set net [edit_net $block $spec]
        connect_pin $inst $pin $net
        dict set touched_nets [$net getName] 1
    }
    lappend new_cells $inst
    lappend new_flops [list $inst [dict get $register clock_gate]]
    lappend new_flop_names [$inst getName]
}

foreach register [dict get $edits changed_registers] {
    set inst [find_inst $block [dict get $register name]]
    dict for {pin spec} [dict get $register pins] {
        set old [[$inst findITerm $pin] getNet]
        if {$old ne "NULL"} { dict set touched_nets [$old getName] 1 }
        set net [edit_net $block $spec]
        connect_pin $inst $pin $net
        dict set touched_nets [$net getName] 1
    }
}

# Dead gates of the old cones go, and the nets that only they drove. Flops,
# clock gates, taps and fill stay.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

proc is_dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {$other ne $iterm && ![$other isOutputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set work {}
foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne ""} { lappend work $driver }
}
while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[catch {$inst getName} name]} continue
    if {![dict exists $start_cells $name]} continue
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $master_name]} continue
    if {![is_dead $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set touched_nets [$net getName] 1
        dict set ::rewired [$net getName] 1
        if {![$iterm isOutputSignal]} { lappend inputs $net }
    }
    lappend removed [list $name $master_name]
    dict unset start_cells $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne ""} { lappend work $driver }
    }
}
foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $net_name
        odb::dbNet_destroy $net
    } elseif {[driver_of $net] ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        # output of a kept cell that now drives nothing
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        dict unset touched_nets $net_name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"

# New flops join their own clock gate's tree, spread over its leaves in
# proportion to the flops that each leaf drives, so that no leaf's delay
# moves much. Each goes beside the flop of its leaf nearest to its cone and
# follows that flop on its scan chain, so the chains keep their leaf order
# and stay within one clock.
set leaf_sinks [dict create]
set leaf_added [dict create]
foreach entry $new_flops {
    lassign $entry inst gate_name
    if {[dict exists $leaf_sinks $gate_name]} continue
    set leaves [dict create]
    foreach flop [gate_flops $block $gate_name] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    if {[dict size $leaves] == 0} { error "eco: no placed flop below $gate_name" }
    dict set leaf_sinks $gate_name $leaves
}

foreach entry $new_flops {
    lassign $entry inst gate_name
    set anchors {}
    set front [list $inst]
    set seen [dict create [$inst getName] 1]
    for {set depth 0} {$depth < 4 && [llength $anchors] == 0} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {[dict exists $seen [$other_inst getName]]} continue
                    dict set seen [$other_inst getName] 1
                    if {[$other_inst isPlaced]} {
                        lappend anchors [location $other_inst]
                    } else {
                        lappend next $other_inst
                    }
                }
            }
        }
        set front $next
    }
    set leaves [dict get $leaf_sinks $gate_name]
    if {[llength $anchors] == 0} {
        dict for {leaf flops} $leaves {
            foreach flop $flops { lappend anchors [location $flop] }
        }
    }
    set x 0
    set y 0
    foreach point $anchors {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $anchors]}]
    set y [expr {$y / [llength $anchors]}]

    # the least loaded leaf, then its nearest flop with a scan successor
    set neighbour {}
    set best_share 1e30
    set best_distance 1e30
    dict for {leaf flops} $leaves {
        set added [expr {[dict exists $leaf_added $leaf] ? [dict get $leaf_added $leaf] : 0}]
        set share [expr {double($added + 1) / [llength $flops]}]
        if {$share > $best_share + 1e-9} continue
        foreach flop $flops {
            if {[scan_successor $flop] eq ""} continue
            lassign [location $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$share < $best_share - 1e-9 || $distance < $best_distance} {
                set best_share $share
                set best_distance $distance
                set neighbour $flop
            }
        }
    }
    if {$neighbour eq ""} { error "eco: no flop below $gate_name to stitch [$inst getName] beside" }
    set leaf [[[$neighbour findITerm CLK] getNet] getName]
    dict incr leaf_added $leaf

    lassign [location $neighbour] nx ny
    $inst setLocation [expr {$nx - [[$inst getMaster] getWidth] / 2}] [expr {$ny - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    connect_pin $inst CLK [[$neighbour findITerm CLK] getNet]
    connect_pin $inst SE [[$neighbour findITerm SE] getNet]

    set successor [scan_successor $neighbour]
    set link [[$neighbour findITerm QN] getNet]
    connect_pin $inst SI $link
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    dict set ::rewired [[[$inst findITerm QN] getNet] getName] 1
    dict set touched_nets [$link getName] 1
    dict set touched_nets [[[$inst findITerm QN] getNet] getName] 1
    lappend links [list [$inst getName] [$neighbour getName] $gate_name $leaf]
}

# A leaf with new flops reaches its old flops a little later, so their
# data and scan inputs and their outputs are open to repair too.
foreach leaf [dict keys $leaf_added] {
    foreach iterm [[$block findNet $leaf] getITerms] {
        set inst [$iterm getInst]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        foreach pin {D SI QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
        }
    }
}

# Gates go to the middle of what they connect to, taken in passes so that a
# gate between new gates follows them.
set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        if {[$inst isPlaced]} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst isPlaced]} { lappend points [location $other_inst] }
            }
            foreach port [$net getBTerms] {
                set box [[lindex [$port getBPins] 0] getBBox]
                lappend points [list [$box xCenter] [$box yCenter]]
            }
        }
        if {[llength $points] == 0 || ($pass < 10 && [llength $points] < 2)} {
            lappend waiting $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells found no place" }

global_connect

# Only the new cells move: every other cell stays locked through
# legalization and repair, whose own legalizer would otherwise shift
# neighbours of the cells it inserts, and is released at the end.
proc hold_others {block new_names status} {
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} { $inst setPlacementStatus $status }
    }
}
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
hold_others $block $new_names LOCKED
detailed_placement

# Repair reaches only the touched nets and the new cells.
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![dict exists $touched_nets [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} { $inst setDoNotTouch 1 }
}
repair_design
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin [dict get $eco_settings eco hold_margin_ps]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { dict set new_names [$inst getName] 1 }
}
hold_others $block $new_names LOCKED
detailed_placement
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Repair's own cells take the patch's prefix before their own names, so
# that every added cell can be told by its name and its cause.
set repair_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [string match "${prefix}*" $name]} continue
    if {[lsearch -exact $new_flop_names $name] >= 0} continue
    dict unset new_names $name
    set new_name "${prefix}$name"
    $inst rename $new_name
    dict set new_names $new_name 1
    incr repair_cells
}

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set changed [dict exists $::rewired $name]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $new_names [[$iterm getInst] getName]]} { set changed 1 }
        }
    }
    if {$changed} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
}
global_route -end_incremental
puts "eco: $rerouted nets to route again"

# The router can leave a rewired net open where it took up a part of the
# old wire (seen on three high-fanout feeder nets at the top). Such nets
# lose their wires and are routed again, up to three times.
proc open_nets {block changed} {
    sta::redirect_string_begin
    check_wiring -verbose
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(Open|DeadEnd)\s+(\S+)\s} $line -> kind name] && [dict exists $changed $name]} {
            dict set nets $name 1
        }
    }
    return [dict keys $nets]
}

proc route_changed {block reports bottom top changed} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc.rpt
    for {set round 1} {$round <= 3} {incr round} {
        set nets [open_nets $block $changed]
        if {![llength $nets]} { return }
        puts "eco: [llength $nets] nets left open, routed again ([join [lrange $nets 0 4] {, }])"
        global_route -start_incremental
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/drc.rpt
    }
    set nets [open_nets $block $changed]
    if {[llength $nets]} { error "eco: [llength $nets] nets still open: [join [lrange $nets 0 9] {, }]" }
}

set changed_nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $::rewired $name]} { dict set changed_nets $name 1; continue }
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} { dict set changed_nets $name 1; break }
    }
}
set bottom [lindex [split [dict get $settings route signal_layers] -] 0]
route_changed $block $reports $bottom [dict get $settings route top_layer] $changed_nets
write_db $reports/routed.odb

# A second round on the routed wires: the first saw no wire on the new
# nets. What it changes is placed and routed again the same way.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![dict exists $touched_nets [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} { $inst setDoNotTouch 1 }
}
set before_round [dict create]
foreach inst [$block getInsts] { dict set before_round [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_timing -setup -setup_margin [dict get $eco_settings eco setup_margin_ps] {*}$setup_repair_options
repair_timing -hold -hold_margin [dict get $eco_settings eco hold_margin_ps]
set round_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_round $name] || [dict get $before_round $name] ne [[$inst getMaster] getName]} {
        lappend round_changed $inst
        dict set new_names $name 1
    }
}
hold_others $block $new_names LOCKED
detailed_placement
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set second_round 0
foreach inst $round_changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set touched_nets [$net getName] 1
        incr second_round
    }
}
global_route -end_incremental
puts "eco: second round changed [llength $round_changed] cells, $second_round pins to route again"
# The incremental global route can take parts of wires up even where the
# round changed nothing, so the router always runs after it.
foreach inst $round_changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set changed_nets [$net getName] 1 }
    }
}
route_changed $block $reports $bottom [dict get $settings route top_layer] $changed_nets

# Repair's own cells of this round take the prefix as well.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [string match "${prefix}*" $name]} continue
    if {[lsearch -exact $new_flop_names $name] >= 0} continue
    dict unset new_names $name
    set new_name "${prefix}$name"
    $inst rename $new_name
    dict set new_names $new_name 1
    incr repair_cells
}

# The new cells take the slowest flavor that their slack allows, as the
# recovery stage gives the rest. Flavors share a footprint, so the wiring
# stands.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
set target [dict get $settings recover target]
set flavor_pattern "^(.*_ASAP7_75t_)([join [dict get $settings recover from] |])\$"
set setup_floor [expr {min([dict get $eco_settings eco setup_margin_ps], [sta::worst_slack_cmd max] * 1e12)}]
set hold_floor [expr {min([dict get $eco_settings eco hold_margin_ps], [sta::worst_slack_cmd min] * 1e12)}]

proc pin_slack_ps {name kind} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin $kind]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return [expr {$worst == 1e30 ? 1e30 : $worst * 1e12}]
}

set swapped 0
set kept 0
foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp $flavor_pattern $master -> stem flavor]} continue
    set slower [$db findMaster "$stem$target"]
    if {$slower eq "NULL"} continue
    set faster [$inst getMaster]
    set sta_name [string map {\\ ""} $name]
    $inst swapMaster $slower
    if {[pin_slack_ps $sta_name slack_max] < $setup_floor || [pin_slack_ps $sta_name slack_min] < $hold_floor} {
        $inst swapMaster $faster
        incr kept
    } else {
        incr swapped
    }
}
puts "eco: $swapped new cells moved to $target, $kept kept at their flavor"

hold_others $block $new_names PLACED
filler_placement [dict get $settings route fillers]
global_connect
check_placement

write_db $reports/eco.odb
write_def $reports/eco.def
write_verilog $reports/eco.v

# record of the edit
set channel [open $reports/links.txt w]
foreach link $links { puts $channel [join $link "\t"] }
close $channel
set channel [open $reports/removed.txt w]
foreach cell $removed { puts $channel [join $cell "\t"] }
close $channel

# timing of the finished layout, with the router's own extraction
report_checks -path_delay max -group_path_count 10 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 > $reports/hold_paths.txt
set channel [open $reports/summary.txt w]
puts $channel "cells added [llength $new_cells] (patch), $repair_cells (repair)"
puts $channel "cells removed [llength $removed]"
puts $channel "new flops [llength $new_flops]"
puts $channel "nets routed again $rerouted"
puts $channel "new cells to $target $swapped, kept $kept"
puts $channel [format "setup worst %.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $channel [format "hold worst %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $channel
