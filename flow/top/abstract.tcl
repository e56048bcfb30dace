# kamsack_abe abstract for the core integrator

source flow/common/open.tcl
read_db $::env(FLOW_IN)

write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/kamsack_abe.lef
