# Stand-alone hand-off constraints of one level, mode and corner
#
# The mode constraints take their port budgets from the sign-off's helper
# (at_mean_arrival), which an integrator's timer does not have. Here the
# helper picks each clock's reference register on the extracted layout at
# one corner, and the copy written to SDC_OUT names that register's clock
# pin in a plain -reference_pin form instead.

set source_sdc $::env(SDC_IN)
set helper /opt/signoff/sdc.tcl

foreach lib $::env(SDC_LIBS) { read_liberty $lib }
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
read_spef $::env(SDC_SPEF)

# helper, with each pick kept
source $helper
rename at_mean_arrival helper_at_mean_arrival
set references {}
proc at_mean_arrival {clock} {
    set words [helper_at_mean_arrival $clock]
    set pin ""
    if {[llength $words] == 4} { set pin [get_full_name [lindex $words 3]] }
    dict set ::references [lindex $words 1] $pin
    return $words
}

# constraints without their own source line
set handle [open $source_sdc]
set text [read $handle]
close $handle
set sourced [regexp -all -line "^\\s*source\\s+$helper\\s*$" $text]
if {$sourced != 1} { error "$source_sdc sources $helper $sourced times, not once" }
regsub -all -line "^\\s*source\\s+$helper\\s*$" $text "" text
set stripped [file rootname $::env(SDC_OUT)].read.sdc
set handle [open $stripped w]
puts -nonewline $handle $text
close $handle

# Port budgets follow the built tree, as in the sign-off.
set ::clock_tree_built 1
read_sdc $stripped
set_propagated_clock [all_clocks]

set calls [regexp -all {\[at_mean_arrival\s+[^\]]+\]} $text]
if {$calls != [dict size $references]} { error "$calls calls of at_mean_arrival, [dict size $references] clocks picked" }

# stand-alone copy
set level [file rootname [file tail $source_sdc]]
set lines [list "# $level constraints at $::env(SDC_CORNER), generated from $source_sdc by flow/common/handoff_sdc.tcl" \
    "# on the extracted layout. The port budgets count from the clock pin of the register that the" \
    "# sign-off's at_mean_arrival picks at this corner, nearest the mean clock arrival:"]
dict for {clock pin} $references {
    if {$pin eq ""} { error "at_mean_arrival gave $clock no reference pin" }
    set mean [format %.2f [mean_clock_arrival $clock]]
    lappend lines "#   $clock $pin (mean register clock arrival $mean ps)"
    set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    set text [regsub -all "\\\[at_mean_arrival\\s+$clock\\s*\\\]" $text [string map {\\ \\\\ & \\&} $words]]
}
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $text]} { error "the helper is still named in the copy" }
set handle [open $::env(SDC_OUT) w]
puts $handle [join $lines "\n"]
puts -nonewline $handle $text
close $handle
file delete $stripped
puts "handoff_sdc: wrote $::env(SDC_OUT), [join [dict keys $references] {, }]"
