# kamsack_abe timing model at one corner, from the recovered and extracted top
#
# Each corner is written in a session of its own, as for the tile, so that
# the fast model keeps its own clock-to-output. The tiles enter as their
# models of the same corner. The SRAMs have a typical view only, which
# stands at every corner.

source flow/common/open.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set reports $::env(FLOW_OUT)
report_clock_min_period > $reports/clock_min_period.txt
report_worst_slack -max > $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt

write_timing_model -library_name kamsack_abe_$::env(FLOW_CORNER) $reports/kamsack_abe_$::env(FLOW_CORNER).lib
