# kamsack_abe release 1.3 timing model at one corner, with the arcs that
# the model writer leaves out

source flow/top/timing_model.tcl

# The model writer takes no timing arc that starts at an output pin, such
# as a full adder's carry output into its own sum output (FAx1 CON to SN).
# On the 1.3 top the worst path from s_axis_tvalid runs through one, and
# the SS model gave it 14.5 ps more setup slack than the netlist. So every
# port is timed with and without those arcs, and where an input loses slack
# to them, the loss is added to that input's setup or hold constraints in
# the model. An output that loses slack stops the stage, because its one
# delay table serves the early and the late timing alike.
proc port_slacks {} {
    set slacks [dict create]
    set clock_ports {}
    foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend values [get_property $port $property]
        }
        dict set slacks $name $values
    }
    return $slacks
}

# Arcs between two outputs of one cell, found on one instance of each
# master with more than one output
set output_arcs {}
set seen [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[dict exists $seen $master]} continue
    dict set seen $master 1
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] < 2} continue
    foreach from $outputs {
        foreach to $outputs {
            if {$from eq $to} continue
            if {[llength [get_timing_edges -from $from -to $to]]} {
                lappend output_arcs [list $master [get_property $from lib_pin_name] [get_property $to lib_pin_name]]
            }
        }
    }
}
puts "timing model: arcs from an output pin: [join [lmap arc $output_arcs { format {%s %s->%s} {*}$arc }] {, }]"

set with_arcs [port_slacks]
foreach arc $output_arcs {
    lassign $arc master from to
    set_disable_timing -from $from -to $to [get_lib_cells */$master]
}
set without_arcs [port_slacks]

# Loss in ps per input: setup rise and fall, hold rise and fall
set losses [dict create]
set report {}
dict for {port slacks} $with_arcs {
    set loss {}
    foreach ours $slacks theirs [dict get $without_arcs $port] {
        if {$ours eq "INF" || $theirs eq "INF" || $ours eq "" || $theirs eq ""} {
            lappend loss 0.0
        } else {
            lappend loss [expr {max(0.0, ($theirs - $ours))}]
        }
    }
    if {[tcl::mathfunc::max {*}$loss] <= 0.1} continue
    if {[get_property [get_ports $port] direction] ne "input"} {
        error "timing model: output $port loses [join $loss /] ps to arcs from output pins"
    }
    dict set losses $port $loss
    lappend report [format "%s loses setup %.2f/%.2f and hold %.2f/%.2f ps (rise/fall)" $port {*}$loss]
}
set handle [open $reports/summary.txt a]
puts $handle "arcs from an output pin: [llength $output_arcs]"
foreach line $report { puts $handle "model constraint raised: $line" }
close $handle
foreach line $report { puts "timing model: $line" }

# The losses into the written model
set path $reports/kamsack_abe_$::env(FLOW_CORNER).lib
set handle [open $path]
set lines [split [read $handle] "\n"]
close $handle
set port ""
set kind ""
set table ""
set raised 0
set out {}
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
        set port $name
        set kind ""
        set table ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        set kind $type
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        set table $edge
    } elseif {[regexp {^\s*\}} $line]} {
        set table ""
    }
    if {$table ne "" && [dict exists $losses $port] && $kind in {setup_rising hold_rising}
            && [regexp {^(\s*(?:values\()?")([-0-9.,e]+)(".*)$} $line -> head numbers tail]} {
        set index [expr {($kind eq "setup_rising" ? 0 : 2) + ($table eq "rise" ? 0 : 1)}]
        set add [lindex [dict get $losses $port] $index]
        if {$add > 0.0} {
            set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $add}] }] ,]
            set line "$head$numbers$tail"
            incr raised
        }
    }
    lappend out $line
}
if {[dict size $losses] && $raised == 0} { error "timing model: no constraint table of [dict keys $losses] found in $path" }
set handle [open $path w]
puts -nonewline $handle [join $out "\n"]
close $handle
