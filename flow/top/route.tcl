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
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $reports/antenna_global.rpt

# detailed route
# The router takes the notch for wide metal of another net, flush with the
# die's edge, and marks an end-of-line spacing and a short at every pin
# that ends there, although the notch holds no metal. While it routes, the
# die is its bounding box and the notch an obstruction on every routing
# layer, with a window in front of each pin's end that is as deep and as
# wide on each side as the spacing that the router block must keep from
# the pin. Only the pin's own net can use the window. The L is restored
# before anything is written.
set bottom [lindex [split [dict get $settings route signal_layers] -] 0]

# Stretches of low to high that no window covers
proc uncovered {low high windows} {
    set stretches {}
    foreach window [lsort -integer -index 0 $windows] {
        lassign $window from to
        if {$from > $low && $low < $high} { lappend stretches [list $low [expr {min($from, $high)}]] }
        set low [expr {max($low, $to)}]
    }
    if {$high > $low} { lappend stretches [list $low $high] }
    return $stretches
}

proc route_in_detail {} {
    global settings outline bottom reports
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set die [$block getDieAreaPolygon]
    set box [$block getDieArea]
    set die_x1 [$box xMax]
    set die_y1 [$box yMax]
    lassign [dict get $outline notch] notch_x notch_y
    set notch_x [expr {round($notch_x * $dbu)}]
    set notch_y [expr {round($notch_y * $dbu)}]
    set setback [expr {round([dict get $settings route notch_setback_um] * $dbu)}]

    # windows in front of the pins, by layer and edge
    set windows [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {[$shape yMax] == $notch_y && [$shape xMin] >= $notch_x} {
                    dict lappend windows $layer,row [list [expr {[$shape xMin] - $setback}] [expr {[$shape xMax] + $setback}]]
                }
                if {[$shape xMax] == $notch_x && [$shape yMin] >= $notch_y} {
                    dict lappend windows $layer,column [list [expr {[$shape yMin] - $setback}] [expr {[$shape yMax] + $setback}]]
                }
            }
        }
    }
    if {[dict size $windows] == 0} {
        error "route: no pins on the notch's inner edges"
    }

    # notch as an obstruction
    $block setDieArea [odb::new_Rect [$box xMin] [$box yMin] $die_x1 $die_y1]
    set obstructions {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        set row_windows [expr {[dict exists $windows $name,row] ? [dict get $windows $name,row] : {}}]
        set column_windows [expr {[dict exists $windows $name,column] ? [dict get $windows $name,column] : {}}]
        set pieces [list [list [expr {$notch_x + $setback}] [expr {$notch_y + $setback}] $die_x1 $die_y1]]
        foreach stretch [uncovered $notch_x $die_x1 $row_windows] {
            lassign $stretch low high
            lappend pieces [list $low $notch_y $high [expr {$notch_y + $setback}]]
        }
        foreach stretch [uncovered [expr {$notch_y + $setback}] $die_y1 $column_windows] {
            lassign $stretch low high
            lappend pieces [list $notch_x $low [expr {$notch_x + $setback}] $high]
        }
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
    }

    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer [dict get $settings route top_layer] \
        -output_drc $reports/drc.rpt

    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    $block setDieArea $die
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
