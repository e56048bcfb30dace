# Parasitics of a recovered level, extracted as the flow's stages do

source flow/common/open.tcl
read_db $::env(FLOW_IN)

# The kit has one set of extraction rules, so this SPEF serves every corner.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$::env(FLOW_NAME).spef
