# kamsack_abe release 1.3: slew and load repair on the routed top, on the
# extracted wires
#
# The route stage repairs on global-route estimates. A few nets came out of
# detailed routing far longer than their estimate (a 131 um net with 12 kOhm
# of detours in the trunk channel), and some buffers that hold repair had
# made delay cells drive long nets, so the sign-off found slew over the
# limit. Only the cells that repair adds or resizes change, every other cell
# is locked, and only their nets are routed again.

source flow/common/open.tcl
set base_settings $settings
source $::env(FLOW_SETTINGS_13)
set repair_settings [dict get $settings repair]
set settings $base_settings
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_PLATFORM)/setRC.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_OUT)
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $reports/start.spef
read_spef $reports/start.spef

proc slew_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    return [llength [regexp -all -inline {\(VIOLATED\)} $text]]
}
# A register's core_clk arrival at a corner, midway between early and late
proc core_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}
proc open_nets {changed} {
    sta::redirect_string_begin
    check_wiring -verbose
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(Open|DeadEnd)\s+(\S+)\s} $line -> kind name] && [dict exists $changed $name]} { dict set found $name 1 }
    }
    return [dict keys $found]
}

set before [slew_misses]
puts "repair: $before slew and load misses on the routed wires"
report_check_types -max_slew -max_capacitance -violators > $reports/misses_before.txt
remove_fillers
set_routing_layers \
    -signal [dict get $settings route signal_layers] \
    -clock [dict get $settings route clock_layers]
set bottom [lindex [split [dict get $settings route signal_layers] -] 0]
set all_changed 0
set all_nets [dict create]

# One ECO round on the routed wires: the given repair runs with every
# other cell and net held, the added and resized cells are legalised with
# the rest locked, their nets lose their wires and are routed again, and
# the new wires are extracted. It gives the number of cells changed.
proc eco_round {tag free_cells free_nets repair} {
    global block reports bottom settings all_nets
    global_route -start_incremental
    set held_nets {}
    set held_cells {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} continue
        if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $free_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set start_cells [dict create]
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        if {[$inst isDoNotTouch] || [dict exists $free_cells [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
    uplevel #0 $repair
    foreach net $held_nets { $net setDoNotTouch 0 }
    foreach inst $held_cells { $inst setDoNotTouch 0 }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # The nets of every added or resized cell lose their wires.
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            dict set nets [$net getName] 1
            dict set all_nets [$net getName] 1
        }
    }
    foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "repair: $tag, [llength $changed] cells added or resized, [dict size $nets] nets to route again"
    detailed_route -bottom_routing_layer $bottom -top_routing_layer [dict get $settings route top_layer] \
        -output_drc $reports/drc.rpt

    # A net that the router left open is routed again, up to three times.
    for {set again 1} {$again <= 3} {incr again} {
        set open [open_nets $nets]
        if {![llength $open]} break
        puts "repair: [llength $open] nets left open, routed again"
        global_route -start_incremental
        foreach name $open {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom -top_routing_layer [dict get $settings route top_layer] \
            -output_drc $reports/drc.rpt
    }
    set open [open_nets $nets]
    if {[llength $open]} { error "repair: [llength $open] nets still open: [join [lrange $open 0 9] {, }]" }

    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
    write_spef $reports/round.spef
    read_spef $reports/round.spef
    return [llength $changed]
}

# A round repairs the misses on the extracted wires and routes the changed
# nets again. The new wires can put a neighbour over the limit, so up to
# three rounds run. Repair reaches only the nets with a miss and their
# drivers. The clock network and the held cells stay as they are.
for {set round 1} {$round <= 3} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $reports/misses_round_$round.txt
    set handle [open $reports/misses_round_$round.txt]
    set report_text [read $handle]
    close $handle
    set free_nets [dict create]
    foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report_text] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne ""} { dict set free_nets [get_full_name $net] 1 }
    }
    if {[dict size $free_nets] == 0} break
    puts "repair: round $round, [dict size $free_nets] nets with a miss"
    set free_cells [dict create]
    foreach name [dict keys $free_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "repair: no net $name" }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { dict set free_cells [[$driver getInst] getName] 1 }
    }
    incr all_changed [eco_round "round $round" $free_cells $free_nets repair_design]
}

set changed_count $all_changed
set nets $all_nets

# Port register trim. The sign-off holds every register on a core_clk port
# path within 5% of the period of the mean arrival of all core_clk
# registers, at every corner. The corner's leaf trees are balanced on a
# sample of its registers, so the collector's port registers can sit on
# short leaves about 45 ps before the mean at SS. A leaf driver of a port
# register that stands more than 35 ps before the mean is set from LVT to
# RVT, and one more than 35 ps after it from LVT to SLVT: the footprint
# and pins stay, so no wire changes. The registers are found by their
# paths to and from the ports in functional mode (scan_en held low, as the
# sign-off's functional constraints hold it), the drivers by the
# registers' clock nets.
proc flavor_twin {master suffix} {
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return "" }
    set twin ${base}_ASAP7_75t_$suffix
    if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
    return $twin
}
proc port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }
    set inputs {}
    foreach port [all_inputs] { if {[get_full_name $port] ni $clock_ports} { lappend inputs $port } }
    set found [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        set ref [get_property $cell ref_name]
        if {![string match {*DF[FH]*} $ref]} continue
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {$pin eq "" || [core_arrival $pin slow] eq ""} continue
        dict set found [get_full_name $cell] $pin
    }
    return $found
}
proc port_skew_report {registers tag} {
    set lines {}
    foreach corner {slow fast} {
        set mean [mean_clock_arrival core_clk $corner]
        set worst 0.0
        set worst_name ""
        dict for {name pin} $registers {
            set gap [expr {[core_arrival $pin $corner] - $mean}]
            if {abs($gap) > abs($worst)} { set worst $gap; set worst_name $name }
        }
        lappend lines [format "port registers %s %s: %d, mean core_clk arrival %.2f ps, worst %+.2f ps at %s" \
            $tag $corner [dict size $registers] $mean $worst $worst_name]
    }
    return $lines
}
set_case_analysis 0 [get_ports scan_en]
set trim_limit [expr {0.05 * [get_property [get_clocks core_clk] period] - [dict get $repair_settings trim_inside_limit_ps]}]
set registers [port_registers]
if {[dict size $registers] == 0} { error "repair: no core_clk port registers found" }
set trim_lines [port_skew_report $registers before]
set mean [mean_clock_arrival core_clk slow]
set trimmed [dict create]
dict for {name pin} $registers {
    set gap [expr {[core_arrival $pin slow] - $mean}]
    if {abs($gap) <= $trim_limit} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set twin [flavor_twin $master [expr {$gap < 0 ? "R" : "SL"}]]
    if {$twin eq ""} {
        puts "repair: port register $name [format %+.1f $gap] ps off the mean, its driver [get_full_name $cell] ($master) has no twin"
        continue
    }
    dict set trimmed [get_full_name $cell] [list $master $twin $name [format %+.1f $gap]]
}
dict for {name entry} $trimmed {
    lassign $entry master twin register gap
    replace_cell [get_cells $name] $twin
    lappend trim_lines "port register trim: $name $master -> $twin (for $register, $gap ps at slow)"
}
lappend trim_lines {*}[port_skew_report $registers after]
foreach line $trim_lines { puts "repair: $line" }
unset_case_analysis [get_ports scan_en]

filler_placement [dict get $settings route fillers]
global_connect
check_placement

write_db $reports/routed.odb
write_def $reports/routed.def
write_verilog $reports/routed.v

# The same checks on the new wires
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $reports/routed.spef
read_spef $reports/routed.spef
set after [slew_misses]
report_check_types -max_slew -max_capacitance -violators > $reports/misses_after.txt
set summary [open $reports/summary.txt w]
puts $summary "slew and load misses $before before, $after after; $changed_count cells added or resized, [dict size $nets] nets routed again"
foreach line $trim_lines { puts $summary $line }
set_case_analysis 0 [get_ports scan_en]
foreach line [port_skew_report $registers final] { puts $summary $line }
unset_case_analysis [get_ports scan_en]
close $summary
report_tns >> $reports/summary.txt
report_wns >> $reports/summary.txt
report_worst_slack -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
# Port budgets against registers on other branches
# The port budgets count from the core_clk register that a timer's helper
# finds nearest the mean arrival, and which register that is depends on the
# parasitics and the corners loaded: the route stage and the recovery picked
# corner registers, the sign-off one on the hub's branch, the route gate a
# corner register again. The router's timer takes the reference's early
# arrival and removes the clock path that it shares with the port's own
# registers. So a recovery against one pick can set to RVT the cells of a
# port path that another pick reads short: against a corner register the
# collector's out_data (-12.7 ps at SS in flat timing of the first 1.3
# layout), against a node 5 register the paths from tile 5 to scan_out[41]
# to scan_out[47] (-25.7 ps in the route gate of c085bf8's layout). The
# stage therefore gives each core_clk port its own reference, the register
# nearest the mean whose clock path shares no more with the port's
# registers than every core_clk register does, and writes the mode
# constraints with those budgets for the recovery after this stage.
proc clock_drivers {pin} {
    set names {}
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        lappend names [get_full_name $cell]
        set pin ""
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $input lib_pin_name] in {A CLK}} { set pin $input }
        }
        if {$pin eq ""} break
    }
    return $names
}
set chains [dict create]
proc clock_chain {pin} {
    global chains
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $chains $net]} { dict set chains $net [clock_drivers $pin] }
    return [dict get $chains $net]
}

# The clock drivers that every core_clk register shares
set clock_pins [all_registers -rise_clock core_clk -clock_pins]
set shared ""
foreach pin $clock_pins {
    set drivers [clock_chain $pin]
    if {$shared eq ""} { set shared $drivers; continue }
    set shared [lmap name $shared { if {$name ni $drivers} continue; set name }]
}
if {[llength $shared] == 0} { error "repair: the core_clk registers share no clock driver" }
proc own_branch {pin} {
    return [lmap name [clock_chain $pin] { if {$name in $::shared} continue; set name }]
}

# Candidates, nearest the mean at SS first
set mean [mean_clock_arrival core_clk slow]
set ranked {}
foreach pin $clock_pins {
    set cell [get_cells -of_objects $pin]
    if {![string match {*DF[FH]*} [get_property $cell ref_name]]} continue
    set at [core_arrival $pin slow]
    if {$at eq ""} continue
    lappend ranked [list [expr {abs($at - $mean)}] [get_full_name $pin] $at]
}
set ranked [lsort -real -index 0 $ranked]

# The port delays as the timer holds them, one line a port and bound
write_sdc -no_timestamp $reports/mode_written.sdc
set handle [open $reports/mode_written.sdc]
set port_lines {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{core_clk\}\].*-reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{([^\}]+)\}\]$} \
            $line -> kind port]} {
        lappend port_lines [list $kind $port $line]
    }
}
close $handle
if {[llength $port_lines] == 0} { error "repair: no core_clk port delay with a reference pin in the written constraints" }

# A port's registers are its startpoints (outputs) or endpoints (inputs),
# a tile counting by its clock pin.
set picks [dict create]
set budget_lines {}
foreach entry $port_lines {
    lassign $entry kind port line
    if {![dict exists $picks $port]} {
        if {$kind eq "output"} {
            set cells [get_fanin -to [get_ports $port] -startpoints_only -only_cells]
        } else {
            set cells [get_fanout -from [get_ports $port] -endpoints_only -only_cells]
        }
        set branches [dict create]
        foreach cell $cells {
            foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
                foreach name [own_branch $pin] { dict set branches $name 1 }
            }
        }
        set found ""
        foreach candidate $ranked {
            lassign $candidate gap name at
            set clash 0
            foreach driver [own_branch [get_pins $name]] {
                if {[dict exists $branches $driver]} { set clash 1; break }
            }
            if {!$clash} { set found [list $name $at]; break }
        }
        if {$found eq ""} { error "repair: no core_clk register off the clock branches of $port" }
        dict set picks $port $found
    }
    set reference [lindex [dict get $picks $port] 0]
    regsub { -add_delay} $line {} line
    regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $line "-reference_pin \[get_pins {$reference}\]" line
    lappend budget_lines $line
}
set references [dict create]
dict for {port pick} $picks { dict lappend references [lindex $pick 0] $port }

# The mode constraints with the helper's core_clk pick replaced by the
# reference of most ports, then each port's own budgets
set common_reference ""
dict for {name ports} $references {
    if {$common_reference eq "" || [llength $ports] > [llength [dict get $references $common_reference]]} { set common_reference $name }
}
set handle [open $::env(FLOW_SDC)]
set text [read $handle]
close $handle
set pick {\[at_mean_arrival\s+core_clk\s*\]}
if {[regexp -all $pick $text] != 1} { error "repair: $::env(FLOW_SDC) does not call at_mean_arrival core_clk once" }
regsub -all $pick $text [string map {\\ \\\\ & \\&} "\[list -clock core_clk -reference_pin \[get_pins {$common_reference}\]\]"] text
set handle [open $reports/port_budget.sdc w]
puts $handle "# generated from $::env(FLOW_SDC) by flow/top13/repair.tcl: each core_clk port budget counts"
puts $handle "# from the register nearest the mean arrival off the clock branches of the port's registers"
puts -nonewline $handle $text
puts $handle "\n# core_clk port budgets, each against its own reference"
puts $handle [join $budget_lines "\n"]
close $handle
read_sdc $reports/port_budget.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
proc port_slack {ports} {
    set worst ""
    foreach port $ports {
        set slack [get_property [get_ports $port] slack_max]
        if {$slack eq "INF"} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $port] }
    }
    return $worst
}
set budget_summary {}
dict for {name ports} $references {
    set at [lindex [dict get $picks [lindex $ports 0]] 1]
    lappend budget_summary [format "port budgets against %s (%.2f ps at SS, mean %.2f): %d ports, worst setup %+.2f ps at %s" \
        $name $at $mean [llength $ports] {*}[port_slack $ports]]
}
foreach line $budget_summary { puts "repair: $line" }
set summary [open $reports/summary.txt a]
foreach line $budget_summary { puts $summary $line }
close $summary

if {$after > 0} { error "repair: $after slew and load misses left, see $reports/misses_after.txt" }
