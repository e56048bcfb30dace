# kab_tile leakage recovery: routed LVT and SLVT cells moved to RVT by slack

foreach lef $::env(FLOW_LEFS) { read_lef $lef }

# All three corners are loaded so that every swap is judged on setup at SS
# and hold at FF together, and leakage can be read at SS and TT.
define_corners slow typical fast
foreach lib $::env(FLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_LIBS_TYPICAL) { read_liberty -corner typical $lib }
foreach lib $::env(FLOW_LIBS_FAST) { read_liberty -corner fast $lib }
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl

# scan_en is left free, so that the shift paths are timed with the
# functional ones and the chains' hold counts in every batch.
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
        regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor
        dict incr counts $flavor
    }
    return $counts
}

proc leakage_uw {corner file} {
    report_power -scene $corner -format json -digits 4 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {"Total": \{[^\}]*"leakage": ([-+.0-9e]+)} $text -> leakage]} {
        error "no total leakage in $file"
    }
    return [expr {$leakage * 1e6}]
}

proc setup_ps {} { return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] }
proc hold_ps {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }

proc figures {block reports stage} {
    return [dict create counts [vt_counts $block] setup [setup_ps] \
        tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}] \
        hold [hold_ps] hold_fast [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
        leakage_ss [leakage_uw slow $reports/power_ss_$stage.json] \
        leakage_tt [leakage_uw typical $reports/power_tt_$stage.json]]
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
# Cells that drive a clock net stay as they are: the tree was balanced with
# them, and a slower gate on one branch moves hold on every flop below it.
# Cells on the paths to the scan outputs keep their flavor too. At the top
# such a path runs on through repair and port buffers to the top's own
# scan_out port, and with them moved to RVT it missed setup there by 12 ps,
# which the tile's own output budget does not show.
set output_cells [dict create]
foreach cell [get_fanin -to [get_ports scan_out*] -only_cells] {
    dict set output_cells [get_full_name $cell] 1
}

set candidates {}
set clock_cells 0
set output_kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $flavor_pattern $master -> stem flavor]} {
        continue
    }
    if {[dict exists $output_cells [string map {\\ ""} [$inst getName]]]} {
        incr output_kept
        continue
    }
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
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
    lappend candidates [list $name $stem $flavor [cell_slack_ps $name]]
}
set candidates [lsort -real -decreasing -index 3 $candidates]

# Each cell is swapped and kept only while the worst path through it keeps
# the setup margin. A batch whose swaps together break the design's setup
# or hold floor is undone and tried again in quarters, down to single cells.
set setup_margin [dict get $settings recover setup_margin_ps]
set setup_floor [expr {min([dict get $before setup], $setup_margin)}]
set hold_floor [expr {min([dict get $before hold], [dict get $settings recover hold_margin_ps])}]

# Every path that a swap took below the margin at SS is kept for the report.
set reopened {}
set taken_back [dict create]

proc try_batch {batch target setup_margin setup_floor hold_floor} {
    global reopened taken_back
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
    set kept [try_batch $batch $target $setup_margin $setup_floor $hold_floor]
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
report_checks -path_delay max -group_path_count 20 -scenes slow > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -scenes fast > $reports/hold_paths.txt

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
puts $summary "candidates [llength $candidates], clock cells kept $clock_cells, scan output path cells kept $output_kept"
puts $summary "swapped $swapped, taken back alone $still_back, batches undone $undone, refused alone [llength $refused]"
puts $summary [format "%-22s %12s %12s" figure before after]
foreach flavor {R L SL} {
    puts $summary [format "%-22s %12d %12d" "cells $flavor" \
        [dict get $before counts $flavor] [dict get $after counts $flavor]]
}
foreach {key label} {setup "setup WNS SS (ps)" tns "setup TNS SS (ps)" hold_fast "hold FF (ps)" \
        hold "hold, every corner (ps)" \
        leakage_ss "leakage SS (uW)" leakage_tt "leakage TT (uW)"} {
    puts $summary [format "%-22s %12.2f %12.2f" $label [dict get $before $key] [dict get $after $key]]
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
close $summary
