# kamsack_abe leakage recovery: the top's own LVT and SLVT cells moved to RVT by slack

foreach lef $::env(FLOW_LEFS) { read_lef $lef }

# All three corners are loaded so that every swap is judged on setup at SS
# and hold at FF together, and leakage can be read at SS and TT. The SRAMs
# have one view, which stands at every corner.
define_corners slow typical fast
foreach lib $::env(FLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_LIBS_TYPICAL) { read_liberty -corner typical $lib }
foreach lib $::env(FLOW_LIBS_FAST) { read_liberty -corner fast $lib }
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set started [clock seconds]

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl

# scan_en is left free while cells are swapped, so that the shift paths are
# timed with the functional ones and the chains' hold counts in every batch.
unset_case_analysis [get_ports scan_en]

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/routed.spef
read_spef $::env(FLOW_OUT)/routed.spef

set block [ord::get_db_block]
set reports $::env(FLOW_OUT)
set target [dict get $settings recover target]
set flavor_pattern "^(.*_ASAP7_75t_)([join [dict get $settings recover from] |])\$"

proc vt_counts {block} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
            continue
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
            dict incr counts $flavor
        }
    }
    return $counts
}

# The tiles and SRAMs count as macros in the power report, so the top's own
# cells are the total less that group.
proc leakage_uw {corner file} {
    report_power -scene $corner -format json -digits 4 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach group {Total Macro} {
        if {![regexp "\"$group\": \\{\[^\\}\]*\"leakage\": (\[-+.0-9e\]+)" $text -> leakage($group)]} {
            error "no $group leakage in $file"
        }
    }
    return [list [expr {$leakage(Total) * 1e6}] [expr {($leakage(Total) - $leakage(Macro)) * 1e6}]]
}

proc setup_ps {} { return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] }
proc hold_ps {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }
proc hold_fast_ps {} { return [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] }
proc tns_ps {} { return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}] }

# Each mode is read with scan_en held at its value there. Shift setup is
# not given, since this session times shift at the functional clocks.
proc figures {block reports stage} {
    set result [dict create counts [vt_counts $block] setup [setup_ps] hold [hold_ps]]
    set_case_analysis 0 [get_ports scan_en]
    dict set result func_setup [setup_ps]
    dict set result func_tns [tns_ps]
    dict set result func_hold [hold_fast_ps]
    set_case_analysis 1 [get_ports scan_en]
    dict set result shift_hold [hold_fast_ps]
    unset_case_analysis [get_ports scan_en]
    lassign [leakage_uw slow $reports/power_ss_$stage.json] total own
    dict set result leakage_ss $total
    dict set result leakage_ss_own $own
    lassign [leakage_uw typical $reports/power_tt_$stage.json] total own
    dict set result leakage_tt $total
    dict set result leakage_tt_own $own
    return $result
}

proc worst_slack_ps {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc cell_slack_ps {name} {
    return [worst_slack_ps [get_pins -of_objects [get_cells $name]]]
}

# A swap also changes the load on the cells that drive the swapped one, so
# their outputs are judged with it.
proc swap_pins {name} {
    set pins [get_pins -of_objects [get_cells $name]]
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net ne ""} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
        }
    }
    return $pins
}

# Start, end and slack of the worst path at one corner, optionally through
# some pins
proc worst_path {delay scene args} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [expr {[$end slack] * 1e12}]]
}

# starting point
set before [figures $block $reports before]

# candidates
# Only the top's own standard cells match the pattern, never the tiles or
# the SRAMs. Cells that drive a clock net stay as they are: the trees were
# balanced with them, and a slower gate on one branch moves hold on every
# flop below it. The dont_touch cells (the core_clk trunk, the tiles' taps
# and pads, and the port buffers) keep their flavor too, since their delays
# were set against the tiles' clock pins and the port budgets.
# Cells on paths from the input ports keep their flavor too. Those paths
# end in the tiles' scan inputs or in the top's own port registers, and flat
# timing read one of them 36 ps worse than the tile views do: the port
# budget's reference arrival moves 19 ps later once the tiles' registers
# count, and the view read that tile's scan input 16 ps early.
# scan_en is left out, or every scan flop would count.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend data_inputs $port
    }
}
set input_cells [dict create]
foreach cell [get_fanout -from $data_inputs -only_cells] {
    dict set input_cells [get_full_name $cell] 1
}

set candidates {}
set clock_cells 0
set held_cells 0
set input_kept 0
set short_cells 0
set setup_margin [dict get $settings recover setup_margin_ps]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $flavor_pattern $master -> stem flavor]} {
        continue
    }
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        continue
    }
    if {[$inst isDoNotTouch]} {
        incr held_cells
        continue
    }
    set on_clock 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {$on_clock} {
        incr clock_cells
        continue
    }
    set name [$inst getName]
    if {[dict exists $input_cells [string map {\\ ""} $name]]} {
        incr input_kept
        continue
    }
    # A cell already below the margin would only be tried and taken back.
    set slack [expr {[cell_slack_ps $name] * 1.0}]
    if {$slack < $setup_margin} {
        incr short_cells
        continue
    }
    lappend candidates [list $name $stem $flavor $slack]
}
set candidates [lsort -real -decreasing -index 3 $candidates]

# Each cell is swapped and kept only while the worst path through it keeps
# the setup margin. A batch whose swaps together break the design's setup
# or hold floor is undone and tried again in quarters, down to single cells.
# Every path that a swap took below the margin at SS is kept for the report.
set setup_floor [expr {min([dict get $before setup], $setup_margin)}]
set hold_floor [expr {min([dict get $before hold], [dict get $settings recover hold_margin_ps])}]
set reopened {}
set taken_back [dict create]

proc try_batch {batch target} {
    global setup_margin setup_floor hold_floor reopened taken_back
    set kept {}
    foreach candidate $batch {
        lassign $candidate name stem flavor
        replace_cell $name $stem$target
        set pins [swap_pins $name]
        if {[worst_slack_ps $pins] < $setup_margin} {
            lappend reopened [list {*}[worst_path max slow -through $pins] "$name kept at $flavor"]
            replace_cell $name $stem$flavor
            dict set taken_back $name $flavor
        } else {
            lappend kept $candidate
        }
    }
    if {[setup_ps] < $setup_floor || [hold_ps] < $hold_floor} {
        puts [format "batch of %d undone at setup %.2f ps, hold %.2f ps" [llength $batch] [setup_ps] [hold_ps]]
        if {[setup_ps] < $setup_floor} {
            lappend reopened [list {*}[worst_path max slow] "batch of [llength $batch] undone"]
        }
        foreach candidate $kept {
            lassign $candidate name stem flavor
            replace_cell $name $stem$flavor
        }
        return -1
    }
    return [llength $kept]
}

set batch_size [dict get $settings recover batch]
set queue {}
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    lappend queue [lrange $candidates $first [expr {$first + $batch_size - 1}]]
}
set swapped 0
set undone 0
set refused {}
while {[llength $queue] > 0} {
    set batch [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set kept [try_batch $batch $target]
    if {$kept >= 0} {
        incr swapped $kept
        continue
    }
    incr undone
    if {[llength $batch] == 1} {
        lappend refused [lindex $batch 0 0]
        continue
    }
    set quarter [expr {([llength $batch] + 3) / 4}]
    set parts {}
    for {set first 0} {$first < [llength $batch]} {incr first $quarter} {
        lappend parts [lrange $batch $first [expr {$first + $quarter - 1}]]
    }
    set queue [concat $parts $queue]
}

write_db $reports/recovered.odb
write_def $reports/recovered.def
write_verilog $reports/recovered.v

# reports
set after [figures $block $reports after]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -scenes slow > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -scenes fast > $reports/hold_paths.txt
unset_case_analysis [get_ports scan_en]

# Reopened paths by endpoint, worst first, each with its worst reading
# while swapped and how it was held
set worst_by_end [dict create]
foreach entry $reopened {
    if {[llength $entry] != 4} continue
    lassign $entry start end slack action
    if {![dict exists $worst_by_end $end] || $slack < [lindex [dict get $worst_by_end $end] 1]} {
        dict set worst_by_end $end [list $start $slack $action]
    }
}
set rows {}
dict for {end entry} $worst_by_end {
    lassign $entry start slack action
    lappend rows [list $end $start $slack $action]
}
set rows [lsort -real -increasing -index 2 $rows]
set channel [open $reports/reopened_paths.txt w]
puts $channel [format "%-9s  %-60s  %-60s  %s" "slack ps" endpoint startpoint "held by"]
foreach row $rows {
    lassign $row end start slack action
    puts $channel [format "%9.2f  %-60s  %-60s  %s" $slack $end $start $action]
}
close $channel

# A cell taken back once may have gone through on a later try.
set still_back 0
foreach name [dict keys $taken_back] {
    if {![string match *_$target [[[$block findInst $name] getMaster] getName]]} {
        incr still_back
    }
}

set summary [open $reports/summary.txt w]
puts $summary "candidates [llength $candidates], clock cells kept $clock_cells, dont_touch cells kept $held_cells,\
    input path cells kept $input_kept, below the setup margin $short_cells"
puts $summary "swapped $swapped, taken back alone $still_back, batches undone $undone,\
    refused alone [llength $refused] ([join $refused {, }])"
puts $summary [format "%-30s %12s %12s" figure before after]
foreach flavor {R L SL} {
    puts $summary [format "%-30s %12d %12d" "cells $flavor" \
        [dict get $before counts $flavor] [dict get $after counts $flavor]]
}
foreach {key label} {func_setup "setup WNS SS func (ps)" func_tns "setup TNS SS func (ps)" \
        func_hold "hold FF func (ps)" shift_hold "hold FF shift (ps)" \
        setup "setup SS, both modes (ps)" hold "hold, every corner (ps)" \
        leakage_ss "leakage SS, with macros (uW)" leakage_ss_own "leakage SS, own cells (uW)" \
        leakage_tt "leakage TT, with macros (uW)" leakage_tt_own "leakage TT, own cells (uW)"} {
    puts $summary [format "%-30s %12.2f %12.2f" $label [dict get $before $key] [dict get $after $key]]
}
set cells [tcl::mathop::+ {*}[dict values [dict get $after counts]]]
puts $summary [format "Vt mix after: R %.1f%%, L %.1f%%, SL %.1f%% of %d cells" \
    [expr {100.0 * [dict get $after counts R] / $cells}] [expr {100.0 * [dict get $after counts L] / $cells}] \
    [expr {100.0 * [dict get $after counts SL] / $cells}] $cells]
puts $summary "paths taken below the setup margin of $setup_margin ps at SS: [llength $rows] endpoints"
foreach row [lrange $rows 0 14] {
    lassign $row end start slack action
    puts $summary [format "  %8.2f  %s -> %s, %s" $slack $start $end $action]
}
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary
