# kamsack_abe global and detailed routing, M2 to M7, with repair between

source flow/common/open.tcl
source $::env(FLOW_OUTLINE)
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_PLATFORM)/setRC.tcl

set_routing_layers \
    -signal [dict get $settings route signal_layers] \
    -clock [dict get $settings route clock_layers]

# global route and repair
set reports $::env(FLOW_OUT)
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin [dict get $settings route hold_margin_ps]

# Hold cells on long wires
# Hold repair can leave a small delay cell driving a long wire, which
# broke the slew limit at SS by up to 106 ps in sign-off (an HB1xp67 driving
# 80 um). A hold cell whose net spans more than wire_um becomes a buffer that
# drives it, and hold is repaired again.
proc net_span_um {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0 }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
set hold_driver [[ord::get_db] findMaster [dict get $settings route hold_wire_driver]]
for {set round 1} {$round <= 3} {incr round} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [net_span_um $net] <= [dict get $settings route hold_wire_um]} continue
        $inst swapMaster $hold_driver
        incr swapped
    }
    puts "route: round $round, $swapped hold cells on long wires made buffers"
    if {$swapped == 0} break
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin [dict get $settings route hold_margin_ps]
}
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $reports/antenna_global.rpt

# detailed route
# The router takes the notch for wide metal of another net, flush with the
# die's edge, and marks an end-of-line spacing and a short at every stream
# pin that ends there (DRT-9950), although the notch holds no metal. The
# sign-off's DRC and routing checks pass those pins. A run that routed with
# the notch as an obstruction and a window at each pin left no marker, but
# the router then drew two M5 wires in the windows, which the sign-off's
# routing check failed, so the router's markers at the notch are left.
set bottom [lindex [split [dict get $settings route signal_layers] -] 0]

proc route_in_detail {} {
    global settings bottom reports
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer [dict get $settings route top_layer] \
        -output_drc $reports/drc.rpt
}
route_in_detail

# Router ECO
# A net that the router left touching another net or a strap has its wires
# taken out and routed again, up to three rounds. Markers against an
# obstruction are left, since they name no second net.
proc nets_in_markers {report} {
    set names {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        if {[string match *obstruction* $sources]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name ni {VDD VSS}} { lappend names $name }
        }
    }
    close $handle
    return [lsort -unique $names]
}

for {set round 1} {$round <= 3} {incr round} {
    set names [nets_in_markers $reports/drc.rpt]
    if {[llength $names] == 0} break
    puts "route: ECO round $round on [llength $names] nets: [join $names { }]"
    global_route -start_incremental
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "route: no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    route_in_detail
}

# Tile clock balance on the routed wires
# The clock stage balances each tile against its partners on estimated
# wires, and the routed leaf trees came out up to 30 ps faster than that at
# SS. Each tile's tap and pads are set again on the extracted wires, and
# the clock cells of a tile whose tap changed are placed and their nets
# routed again, the other cells held where they stand.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $reports/balance.spef
read_spef $reports/balance.spef
source flow/top/clock_balance.tcl
set balance_sizes [dict get $settings clock pad_sizes]
set balance_tap_sizes [dict get $settings clock tap_sizes]
set balance_hold 1
set balance_pad_master [[ord::get_db] findMaster [dict get $settings clock pad_buffer]]
set balance_estimate routed
set block [ord::get_db_block]

# A tile's clock cells: its tap and the pads ahead of it, with their sizes
proc tile_clock_cells {block tap} {
    set cells [list [list [$tap getName] [[$tap getMaster] getName]]]
    foreach pad [balance_pads $tap] { lappend cells [list [$pad getName] [[$pad getMaster] getName]] }
    return $cells
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kab_tile"} { lappend tiles $inst }
}
set changed {}
foreach inst $tiles {
    regexp {g_tile\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index
    set tap [$block findInst "clock_tap_tile_$index"]
    set before [tile_clock_cells $block $tap]
    balance_tile $inst 1
    if {[tile_clock_cells $block $tap] ne $before} {
        lappend changed $tap {*}[balance_pads $tap]
    }
}
puts "route: [llength $changed] clock cells of tiles whose taps changed on the routed wires"
if {[llength $changed]} {
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_route -start_incremental
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    route_in_detail
}
check_antennas -report_file $reports/antenna.rpt

filler_placement [dict get $settings route fillers]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(FLOW_OUT)/routed.odb
write_def $::env(FLOW_OUT)/routed.def

# The GDS and the sign-off take the outline from this DEF.
set def_file [open $::env(FLOW_OUT)/routed.def]
set corners 0
while {[gets $def_file line] >= 0} {
    if {[string match "DIEAREA *" $line]} {
        set corners [regexp -all {\(} $line]
        break
    }
}
close $def_file
if {$corners != [llength [dict get $outline die]] / 2} {
    error "route: routed.def has a die of $corners corners, not the L"
}
write_verilog $::env(FLOW_OUT)/routed.v

# reports
# Extraction refuses a layout with shorts. The reports then fall back to
# the global route's estimate and say so in their first line, so that the
# database still reaches the GDS and the sign-off run.
set_case_analysis 0 [get_ports scan_en]
# The extraction reaches the timer only through a SPEF.
if {[catch {extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules} fault]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate, since extraction failed: $fault"
} else {
    write_spef $reports/routed.spef
    read_spef $reports/routed.spef
    set parasitics "extracted"
}
set summary [open $reports/summary.txt w]
puts $summary "parasitics $parasitics"
close $summary
report_checks -path_delay max -group_path_count 20 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 > $reports/hold_paths.txt
report_tns >> $reports/summary.txt
report_wns >> $reports/summary.txt
report_worst_slack -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt
