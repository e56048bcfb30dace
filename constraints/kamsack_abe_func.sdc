# kamsack_abe, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Synthesis keeps the units as levels joined by a slash, while the layout's
# netlist is flat with the levels joined by dots, so a register's source
# path is looked up both ways.
proc source_cells {paths} {
    set flat {}
    foreach path $paths { lappend flat [string map {/ .} $path] }
    set cells [get_cells -quiet $flat]
    if {[llength $cells] == 0} { set cells [get_cells -quiet $paths] }
    return $cells
}

# core_clk
create_clock -name core_clk -period 900.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Shift is timed in its own mode, so the scan muxes and the clock gates'
# test enables are held off here.
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Input stream from the router across the notch, 45% of the fabric period
set fabric [at_mean_arrival fabric_clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fabric -max 560 $stream_inputs
set_input_delay {*}$fabric -min 0 $stream_inputs
set_output_delay {*}$fabric -max 560 [get_ports s_axis_tready]
set_output_delay {*}$fabric -min 0 [get_ports s_axis_tready]

# Output link to the abutting matrix engine, 40% of the core period
set core [at_mean_arrival core_clk]
set link_outputs [get_ports {out_data* out_valid out_first out_error}]
set_output_delay {*}$core -max 360 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# out_ready is the one input that is not registered at the port. It drives
# the output register's load enable directly, because a registered ready
# would lose or repeat a beat. Its path keeps 900.9 - 360 - 27 = 514 ps.
set_input_delay {*}$core -max 360 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# Scan ends. The last chain shifts on fabric_clk and the others on core_clk.
# The pins are quiet in this mode, and all of them keep the output link's
# 360 ps.
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 360 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 360 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 360 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 360 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# Resets
# Each pin has a zero input delay on its synchronizer's clock, since
# check_setup otherwise counts the first stage as unconstrained although the
# bound below times it. The delay counts against that bound, so it has no
# reference pin, whose clock latency would count too.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]

# Both pins are asynchronous requests taken by two-flop synchronizers in
# their own domain, so only the wire to the first stage is bounded, and hold
# does not apply.
set reset_pins [get_ports {core_rst_n fabric_rst_n}]
set_max_delay -ignore_clock_latency 900 -from $reset_pins
set_false_path -hold -from $reset_pins

# Clock domain crossings. The FIFO's write and read pointers are Gray counts,
# and the reset requests are levels, all taken by two-flop synchronizers.
# A Gray count stays decodable if every bit reaches the first stage within
# one period of the faster clock, so that bound replaces the timing between
# the unrelated clocks. Clock latency is left out, since the clocks have no
# phase relation.
set core_first_stages [source_cells {
    u_stream_in/u_fifo/u_write_pointer_sync/stage1*
    u_stream_in/u_reset_ctrl/u_fabric_stopped_sync/stage1*
}]
set fabric_first_stages [source_cells {
    u_stream_in/u_fifo/u_read_pointer_sync/stage1*
    u_stream_in/u_reset_ctrl/u_core_request_sync/stage1*
    u_stream_in/u_reset_ctrl/u_core_hold_sync/stage1*
}]
set_max_delay -ignore_clock_latency 900 -from [get_clocks fabric_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $core_first_stages
set_max_delay -ignore_clock_latency 900 -from [get_clocks core_clk] -to $fabric_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $fabric_first_stages

# The tag and last flags of a FIFO entry stay in fabric-side flops and are
# read on the core side. They are written with the entry, and the core side
# reads them only after the write pointer has passed its synchronizer, two
# core cycles at least, so they get the pointers' bound.
set entry_flags [source_cells u_stream_in/u_fifo/g_entry*flags*]
set entry_outputs [source_cells {u_stream_in/u_fifo/read_tag* u_stream_in/u_fifo/read_last*}]
set_max_delay -ignore_clock_latency 900 -from $entry_flags -to $entry_outputs
set_false_path -hold -from $entry_flags -to $entry_outputs
