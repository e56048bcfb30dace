# The timing path through each hold buffer of a routed top, functional mode
# at every corner, for the count of hold buffers by kind of path

source flow/common/open.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl

# The extraction reaches the timer only through a SPEF.
set reports $::env(FLOW_OUT)
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $reports/hold_paths.spef
read_spef $reports/hold_paths.spef
file delete $reports/hold_paths.spef
set_case_analysis 0 [get_ports scan_en]

# One line a buffer: its name, the shortest path's start and end, slack
set cells [get_cells hold*]
if {[llength $cells] == 0} { error "hold_paths: no hold buffers in $::env(FLOW_IN)" }
set handle [open $reports/hold_paths.txt w]
foreach cell $cells {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set paths [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $handle "[get_full_name $cell] - - -"
        continue
    }
    set path [lindex $paths 0]
    puts $handle [format "%s %s %s %.2f" [get_full_name $cell] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [expr {[get_property $path slack] * 1.0}]]
}
close $handle
