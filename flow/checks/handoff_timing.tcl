# A hand-off netlist, or a wrapper around a level's timing model, timed at
# one corner in one mode. The results go to CHECK_OUT/summary.txt, and each
# port's worst slack to ports.txt when CHECK_PORTS is 1.

set out $::env(CHECK_OUT)
set tag "$::env(CHECK_LEVEL) $::env(CHECK_MODE) $::env(CHECK_CORNER)"
file mkdir $out

if {[catch {
    if {[info commands set_thread_count] ne ""} { set_thread_count $::env(CHECK_THREADS) }
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
    if {$::env(CHECK_SPEF) ne ""} { read_spef $::env(CHECK_SPEF) }

    # The hand-off constraints must stand alone, so nothing may be sourced
    # from them, the sign-off's helper least of all.
    rename source handoff_source
    proc source {args} { error "the constraints source [lindex $args end], which the hand-off cannot carry" }
    read_sdc $::env(CHECK_SDC)
    rename source ""
    rename handoff_source source
    set_propagated_clock [all_clocks]

    with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock}
    set handle [open $out/check_setup.txt w]
    puts -nonewline $handle $gaps
    close $handle
    set gaps [llength [regexp -all -inline -line {^Warning.*$} $gaps]]

    report_checks -path_delay max -group_path_count 5 -digits 2 > $out/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 2 > $out/hold_paths.txt
    foreach {name command} {
        setup {report_worst_slack -max -digits 2}
        hold {report_worst_slack -min -digits 2}
    } {
        with_output_to_variable text $command
        if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { error "cannot read '$text' of $command" }
        set $name $value
    }

    # Drivers without parasitics, as in the flat timing check: unused
    # outputs and tie cells are left out.
    set unannotated 0
    if {$::env(CHECK_SPEF) ne ""} {
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "cannot read '$annotation'" }
        foreach line [split $annotation "\n"] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set pattern [string map {\[ \\[ \] \\]} [string map {\\[ \[ \\] \]} $name]]
            set pin [get_pins -quiet $pattern]
            if {$pin eq ""} { set pin [get_ports -quiet $pattern] }
            if {$pin eq ""} { error "cannot find the unannotated driver $name" }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} continue
            set loads [llength [get_pins -quiet -of_objects $net]]
            incr loads [llength [get_ports -quiet -of_objects $net]]
            if {$loads > 1} { incr unannotated }
        }
    }

    # Worst slack through each port, for the comparison with the model
    if {$::env(CHECK_PORTS) eq "1"} {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
        }
        set handle [open $out/ports.txt w]
        foreach port [get_ports *] {
            if {[get_full_name $port] in $clock_ports} continue
            set setup_slack [get_property $port slack_max]
            set hold_slack [get_property $port slack_min]
            puts $handle "[get_full_name $port] $setup_slack $hold_slack"
        }
        close $handle
    }
} message]} {
    puts "FAIL  handoff timing $tag: $message"
    exit 2
}

set result "setup_ps $setup hold_ps $hold unannotated $unannotated constraint_gaps $gaps"
set handle [open $out/summary.txt w]
puts $handle $result
close $handle
puts "read  handoff timing $tag: $result"
