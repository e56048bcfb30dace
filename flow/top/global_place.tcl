# kamsack_abe global placement and scan stitching

source flow/common/open.tcl
source flow/common/scan_stitch.tcl
source flow/top/scan_stitch.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

global_placement -density [dict get $settings place density]

top_scan_stitch [ord::get_db_block] $settings

write_db $::env(FLOW_OUT)/global_place.odb
write_def $::env(FLOW_OUT)/global_place.def
