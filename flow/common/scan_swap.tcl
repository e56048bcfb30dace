# Scan flop swap: every plain flop becomes its scan twin, SE on scan_en

source flow/common/open.tcl
read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set flop_pattern [dict get $settings scan flop_pattern]
set twin_name [dict get $settings scan twin]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has the same D, CLK and QN and adds SE and SI, so the register
# keeps its name and its polarity. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $flop_pattern $master_name]} continue
    set twin [$db findMaster [regsub $flop_pattern $master_name $twin_name]]
    if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Flops left unswapped would break the chains.
set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name]} {
        puts "scan_swap: $master_name [$inst getName] has no scan twin"
        incr plain
    }
}
if {$plain > 0} { error "scan_swap: $plain flops left without scan" }
puts "scan_swap: $swapped flops swapped"

global_connect
write_db $::env(FLOW_OUT)/scan.odb
write_def $::env(FLOW_OUT)/scan.def
