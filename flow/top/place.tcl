# kamsack_abe timing-driven placement and repair at the slow corner

source flow/common/open.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

# The chains are timed here at the functional period, so that the shift
# paths between neighbouring flops get their hold repair.
unset_case_analysis [get_ports scan_en]

# The placer's own buffering is left out. It kept about 19,700 buffers on
# the first top, 40% of its cells, where the design repair below needs
# about 10,200 for slew, load and long wires.
global_placement -timing_driven -skip_initial_place -keep_resize_below_overflow 0 \
    -density [dict get $settings place density]

# The spine regions act as fences, which would keep repair buffers and
# legalised cells out of the channels, so they go once the stages stand there.
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

# Every switching port gets a buffer of its own, held through the later
# repairs, so the port's load stays what the integration notes give.
buffer_ports -inputs -outputs
set port_buffers {}
foreach port [get_ports *] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        set inst [get_cells -of_objects $pin]
        if {[string match *BUF* [get_property [get_lib_cells -of_objects $inst] name]]} { lappend port_buffers $inst }
    }
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers held"

# electrical repair
estimate_parasitics -placement
repair_design -slew_margin [dict get $settings place slew_margin_percent] \
    -cap_margin [dict get $settings place cap_margin_percent]
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin [dict get $settings place hold_margin_ps]
detailed_placement
check_placement

# reports
set reports $::env(FLOW_OUT)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold_paths.txt
report_tns > $reports/summary.txt
report_wns >> $reports/summary.txt
report_worst_slack -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt

write_db $::env(FLOW_OUT)/placed.odb
write_def $::env(FLOW_OUT)/placed.def
write_verilog $::env(FLOW_OUT)/placed.v
