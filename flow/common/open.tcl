# Kit views, timing libraries and settings for a layout stage

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
