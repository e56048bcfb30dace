# kab_tile, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every scan flop takes its scan input and every clock gate is open, as in
# shift.
set_case_analysis 1 [get_ports scan_en]

# port electrical
set data_inputs [get_ports {clk rst_n bc_* ld_* scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 2.0 [all_outputs]

set outside [at_mean_arrival clk]

# Chain ends. The tester drives scan_in and samples scan_out on the tile's
# clock through the top's own chain registers, so 40% of the shift period
# lies outside.
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports keep their budgets from the functional mode. Only hold
# matters at this period, and it is the same edge.
set_input_delay {*}$outside -max 540 [get_ports {bc_* ld_*}]
set_input_delay {*}$outside -min 20 [get_ports {bc_* ld_*}]
set_input_delay {*}$outside -max 360 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]
set_output_delay {*}$outside -max 540 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]
