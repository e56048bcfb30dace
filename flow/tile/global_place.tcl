# kab_tile global placement and scan stitching

source flow/common/open.tcl
source flow/common/scan_stitch.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

global_placement -density [dict get $settings place density]

scan_stitch [ord::get_db_block] [dict get $settings scan chains] [dict get $settings scan band_um]

# A buffer on every port, so that no port meets logic straight. Case
# analysis would keep scan_en out of buffer_ports, so it is lifted first.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

write_db $::env(FLOW_OUT)/global_place.odb
write_def $::env(FLOW_OUT)/global_place.def
