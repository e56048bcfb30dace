# kab_tile abstract for the top

source flow/common/open.tcl
read_db $::env(FLOW_IN)

write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/kab_tile.lef
