# kab_tile timing model at one corner, from the routed and extracted tile
#
# Each corner is written in a session of its own: with several corners
# loaded, every model would get the slow corner's clock-to-output, which
# hides hold misses at the top. The clocks are propagated, so every arc
# holds the tile's own clock insertion delay, which the top's tree then
# balances against.

source flow/common/open.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl

# The extraction reaches the timer only through a SPEF. Without the round
# trip the models would be written with no wires.
set reports $::env(FLOW_OUT)
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $reports/kab_tile.spef
read_spef $reports/kab_tile.spef

report_clock_min_period > $reports/clock_min_period.txt
report_worst_slack -max > $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt

# Mean clock arrival at the port registers, those that take the tile's
# inputs or drive its outputs. The top balances a tile against its partners
# with it, since these are the registers that meet the top's.
set edge [lsort -unique [concat [get_fanout -from [get_ports {bc_* ld_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports res_*] -startpoints_only -only_cells]]]
set total 0.0
set count 0
foreach cell $edge {
    if {![string match {*DF[FH]*} [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        with_output_to_variable text { report_arrival $pin }
        if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "timing model: no clock at [get_full_name $pin]" }
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
}
if {$count == 0} { error "timing model: no port registers" }
set handle [open $reports/port_insertion.txt w]
puts $handle [format "port_insertion_ps %.2f registers %d" [expr {$total / $count}] $count]
close $handle

write_timing_model -library_name kab_tile_$::env(FLOW_CORNER) $::env(FLOW_OUT)/kab_tile_$::env(FLOW_CORNER).lib
