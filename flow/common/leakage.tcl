# Leakage of a level's own cells at SS and TT, as the recovery stages read it

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
define_corners slow typical
foreach lib $::env(FLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_LIBS_TYPICAL) { read_liberty -corner typical $lib }
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules

# Hardened tiles and SRAMs count as macros in the report, so the level's
# own cells are the total less that group.
set channel [open $::env(FLOW_OUT)/leakage.txt w]
foreach corner {slow typical} name {SS TT} {
    set file $::env(FLOW_OUT)/power_$name.json
    report_power -scene $corner -format json -digits 4 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set macro 0.0
    if {![regexp {"Total": \{[^\}]*"leakage": ([-+.0-9e]+)} $text -> total]} { error "no total leakage in $file" }
    regexp {"Macro": \{[^\}]*"leakage": ([-+.0-9e]+)} $text -> macro
    puts $channel [format "own leakage %s %.1f uW" $name [expr {($total - $macro) * 1e6}]]
}
close $channel
