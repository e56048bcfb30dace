# kab_tile global placement

source flow/common/open.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

# SI stays open here. The chains are stitched on the built clock tree.
global_placement -density [dict get $settings place density]

# A buffer on every port, so that no port meets logic straight. Case
# analysis would keep scan_en out of buffer_ports, so it is lifted first.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

write_db $::env(FLOW_OUT)/global_place.odb
write_def $::env(FLOW_OUT)/global_place.def
