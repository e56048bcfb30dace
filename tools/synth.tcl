# Synthesis of one level at the slow corner, run by gatesyn

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set out [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS $out]
file mkdir $out $reports

set_thread_count [setting THREADS]

# libraries
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# sources
set boxes {}
foreach module [setting SYNTH_BLACKBOXES none] {
    if {$module ne "none"} { lappend boxes -blackbox $module }
}
read_rtl -top [setting SYNTH_TOP] {*}$boxes [setting SYNTH_FILES]

# Registers keep the names and polarity of the source, because sign-off's
# register matching and the scan swap both go by them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are kept only as groups of the flat netlist, for counting, so logic
# is still optimised across their borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# results
report_results > $reports/results.txt
report_cell_usage > $reports/cells_by_module.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt
write_register_record -flat $reports/registers.tsv
write_hints $out/hints
write_netlist -flat -paths $out/synth.v
