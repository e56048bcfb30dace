# kab_tile, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 900.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is timed in its own mode, so the scan muxes and the clock gates'
# test enables are held off here.
set_case_analysis 0 [get_ports scan_en]

# port electrical
set data_inputs [get_ports {clk rst_n bc_* ld_* scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 2.0 [all_outputs]

set outside [at_mean_arrival clk]

# Broadcast and load lane. Each input is taken by a register at the tile edge
# from a spine register in the channel below. The top keeps 540 ps (60%) for
# that register's clock-to-output and the channel wire, which for an upper
# tile climbs over the lower tile on M7. The tile needs only a buffer into
# the edge register within the other 334 ps.
set_input_delay {*}$outside -max 540 [get_ports {bc_* ld_*}]
set_input_delay {*}$outside -min 20 [get_ports {bc_* ld_*}]

# Reset. rst_n comes from a register of the top's reset pipeline but fans
# out to every reset flop of the tile, so the tile keeps 514 ps after the
# setup uncertainty for its buffer tree.
set_input_delay {*}$outside -max 360 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# Result outputs. res_* come straight from the output register, and the top
# takes them into a spine register in the same channel, so 540 ps (60%) is
# left to the top for the wire and that register's setup.
set_output_delay {*}$outside -max 540 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# scan ports
set_input_delay {*}$outside -max 540 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max 540 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
