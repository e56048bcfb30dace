# kab_tile clock tree and timing repair with propagated clocks

source flow/common/open.tcl
source flow/common/scan_stitch.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer [dict get $settings clock wire_layer]
unset_case_analysis [get_ports scan_en]

clock_tree_synthesis \
    -root_buf [dict get $settings clock root_buffer] \
    -buf_list [dict get $settings clock buffers] \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Scan chains in leaf order
# Flops on one leaf share their clock edge, so a link between them holds
# without a buffer. The chains are stitched only now, so that hold repair
# sees the final links.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flops $inst }
}
set chains {}
for {set chain 0} {$chain < [dict get $settings scan chains]} {incr chain} { lappend chains $chain }
dict for {chain run} [scan_folded_chains $block $flops $chains x] {
    if {[llength $run] > [dict get $settings scan max_length]} { error "clock_tree: chain $chain holds [llength $run] flops" }
    scan_stitch_chain $block $chain $run [dict get $settings scan port_buffer]
}
scan_hold_cells $flops [dict get $settings scan hold_cells] [dict get $settings clock hold_margin_ps]

# The port buffers and delay cells of the chains come in after the power
# grid, so their supply pins are joined here.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin [expr {[dict get $settings clock hold_margin_ps]}]
detailed_placement
check_placement

# reports
set reports $::env(FLOW_OUT)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold_paths.txt
report_clock_skew > $reports/skew.txt
report_tns > $reports/summary.txt
report_wns >> $reports/summary.txt
report_worst_slack -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt

write_db $::env(FLOW_OUT)/clock_tree.odb
write_def $::env(FLOW_OUT)/clock_tree.def
