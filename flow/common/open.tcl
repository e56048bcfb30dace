# Kit views, timing libraries and settings for a layout stage

foreach lef $::env(FLOW_LEFS) { read_lef $lef }

# With fast-corner libraries given, the stage times both corners, so that
# hold is repaired where it is shortest.
if {[info exists ::env(FLOW_LIBS_FAST)] && $::env(FLOW_LIBS_FAST) ne ""} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FLOW_LIBS_FAST) { read_liberty -corner fast $lib }
} else {
    foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
}

source $::env(FLOW_SETTINGS)

# The router's own options for some steps, kept with the tools
set setup_repair_options {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} { source $::env(FLOW_TOOL_OPTIONS) }
set_thread_count $::env(FLOW_THREADS)
