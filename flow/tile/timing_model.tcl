# kab_tile timing model at one corner

source flow/common/open.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name kab_tile_$::env(FLOW_CORNER) $::env(FLOW_OUT)/kab_tile_$::env(FLOW_CORNER).lib
