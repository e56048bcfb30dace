# kamsack_abe global route of the placed top, for the congestion by channel

source flow/common/open.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

set_routing_layers \
    -signal [dict get $settings route signal_layers] \
    -clock [dict get $settings route clock_layers]

# The route is kept with its overflow, since the overflow is what this
# stage measures. The router writes no report when nothing overflows, so
# an older one is removed first.
set report $::env(FLOW_OUT)/congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -allow_congestion -verbose

# reports
set reports $::env(FLOW_OUT)
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 > $reports/hold_paths.txt
report_tns > $reports/summary.txt
report_wns >> $reports/summary.txt
report_worst_slack -max >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt

write_db $::env(FLOW_OUT)/global_route.odb
write_def $::env(FLOW_OUT)/global_route.def
