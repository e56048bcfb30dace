# Uncommon core_clk path of each kind of register pair at the top, at SS and FF

source flow/common/open.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl

# The extraction reaches the timer only through a SPEF.
set reports $::env(FLOW_OUT)
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $reports/uncommon.spef
read_spef $reports/uncommon.spef
file delete $reports/uncommon.spef

# Delays are measured without the OCV derate, which is then priced on each
# pair's uncommon path at its 5%.
unset_timing_derate
set derate 0.05

# Clock arrivals midway between early and late, and the tile's insertion to
# its port registers at each scene, as the clock balance takes them
source flow/top/clock_balance.tcl

proc is_register {cell} { return [string match {*DF[FH]*} [get_property $cell ref_name]] }

proc pin_of {cell name} { return [get_pins -of_objects $cell -filter "lib_pin_name == $name"] }

# stage_N, tile_N or corner
proc unit_of {cell} {
    if {[regexp {^g_(spine|tile)\[(\d+)\]} [get_full_name $cell] -> kind index]} {
        return [expr {$kind eq "spine" ? "stage_$index" : "tile_$index"}]
    }
    return corner
}

# Up to count items, evenly spaced
proc spread {items count} {
    if {[llength $items] <= $count} { return $items }
    set picked {}
    for {set step 0} {$step < $count} {incr step} {
        lappend picked [lindex $items [expr {$step * [llength $items] / $count}]]
    }
    return $picked
}

# Registers launching into the given pins, in units whose names match the
# pattern, less one unit
proc launchers {pins pattern {except ""}} {
    set found {}
    foreach cell [get_fanin -to $pins -startpoints_only -only_cells] {
        if {![is_register $cell]} continue
        set unit [unit_of $cell]
        if {[regexp $pattern $unit] && $unit ne $except} { lappend found $cell }
    }
    return $found
}

# Clock path of a pin, as pins from the clock port down, buffer inputs and
# outputs and clock gates' CLK and GCLK included. An inverter would turn
# the edge, which the arrivals below do not follow, so it stops the run.
set clock_paths {}
proc clock_path {pin} {
    set key [get_full_name $pin]
    if {[dict exists $::clock_paths $key]} { return [dict get $::clock_paths $key] }
    set path [list $pin]
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} { error "uncommon: [get_full_name $pin] is on no clock net" }
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port]} {
            set path [linsert $path 0 $port]
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { error "uncommon: net [get_full_name $net] has [llength $driver] drivers" }
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(INV|CKINV)} [get_property $cell ref_name]]} { error "uncommon: inverter [get_full_name $cell] on a clock path" }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] > 1} { set inputs [pin_of $cell CLK] }
        if {[llength $inputs] != 1} { error "uncommon: no clock input on [get_full_name $cell]" }
        set path [linsert $path 0 $inputs $driver]
        set pin $inputs
    }
    dict set ::clock_paths $key $path
    return $path
}

# The last pin that both clock paths share
proc common_point {launch capture} {
    set common ""
    foreach first $launch second $capture {
        if {$first ne $second} break
        set common $first
    }
    return $common
}

# A pair is its launch and capture clock pins, whether the capture side is
# a tile, and the names of the two units. Only core_clk pairs are kept.
proc pair {launch capture} {
    foreach pin [list $launch $capture] {
        if {[get_full_name [lindex [clock_path $pin] 0]] ne "core_clk"} { return {} }
    }
    set capture_cell [get_cells -of_objects $capture]
    set tile [expr {[get_property $capture_cell ref_name] eq "kab_tile"}]
    return [list [list $launch $capture $tile [unit_of [get_cells -of_objects $launch]] [unit_of $capture_cell]]]
}

set samples 20
set kinds {}

# stage to stage
# A sample of each stage's registers, with a register of another stage that
# launches into each
set found {}
foreach cell [get_cells {g_spine[*].*}] {
    if {[is_register $cell]} { dict lappend stage_registers [unit_of $cell] $cell }
}
dict for {unit cells} $stage_registers {
    foreach cell [spread $cells 24] {
        set from [launchers [pin_of $cell D] ^stage_ $unit]
        if {[llength $from]} { lappend found {*}[pair [pin_of [lindex $from 0] CLK] [pin_of $cell CLK]] }
    }
}
dict set kinds "stage to stage" [spread [lsort -index 3 $found] $samples]

# stage to tile
# The registers that drive a tile's broadcast inputs, against the tile's
# port registers, for the first and last tile of each leg
foreach index {0 3 4 7} {
    set tile [get_cells "g_tile\[$index\].u_tile"]
    set found {}
    foreach pin [spread [get_pins -of_objects $tile -filter "lib_pin_name =~ bc_*"] $samples] {
        set from [launchers $pin .]
        if {[llength $from]} { lappend found {*}[pair [pin_of [lindex $from 0] CLK] [pin_of $tile clk]] }
    }
    dict set kinds "stage to tile $index" $found
}

# corner to stage 0
# Both ways: the corner's registers launching into stage 0, and stage 0's
# registers launching into the corner's
set found {}
set stage [dict get $stage_registers stage_0]
foreach cell [spread $stage 40] {
    set from [launchers [pin_of $cell D] ^corner$]
    if {[llength $from]} { lappend found {*}[pair [pin_of [lindex $from 0] CLK] [pin_of $cell CLK]] }
}
foreach cell [spread $stage 40] {
    foreach sink [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells] {
        if {![is_register $sink] || [unit_of $sink] ne "corner"} continue
        if {$cell ni [launchers [pin_of $sink D] ^stage_0$]} continue
        lappend found {*}[pair [pin_of $cell CLK] [pin_of $sink CLK]]
        break
    }
}
dict set kinds "corner to stage 0" [spread $found $samples]

# corner to SRAM
# The registers that drive the SRAMs' address and write data, against the
# core side's clock pin: clk of the single-port macros and rclk of the FIFO
set found {}
set sram_pins {clk {addr_in* wd_in*} rclk {raddr_in*}}
foreach macro [get_cells -filter "ref_name =~ fake*" *] {
    dict for {clock patterns} $sram_pins {
        set clock_pin [pin_of $macro $clock]
        if {[llength $clock_pin] == 0} continue
        set pins {}
        foreach pattern $patterns { lappend pins {*}[get_pins -of_objects $macro -filter "lib_pin_name =~ $pattern"] }
        foreach pin [spread $pins 4] {
            set from [launchers $pin ^corner$]
            if {[llength $from]} { lappend found {*}[pair [pin_of [lindex $from 0] CLK] $clock_pin] }
        }
    }
}
dict set kinds "corner to SRAM" [spread $found $samples]

dict for {kind pairs} $kinds {
    if {[llength $pairs] == 0} { error "uncommon: no core_clk register pairs for $kind" }
}

# Measure
# Each side runs from the common point to its clock pin, the tile's side on
# to its port registers.
proc side {pin common scene tile} {
    set delay [expr {[balance_arrival $pin $scene] - [balance_arrival $common $scene]}]
    if {$tile} { set delay [expr {$delay + $::balance_insertion($scene)}] }
    return $delay
}

set details [open $reports/uncommon_pairs.txt w]
puts $details [format "%-18s %-5s %8s %8s %8s  %-24s %s" kind scene launch capture uncommon "common point" "launch clock pin -> capture clock pin"]
set rows {}
dict for {kind pairs} $kinds {
    foreach scene {slow fast} label {SS FF} {
        set measured {}
        foreach entry $pairs {
            lassign $entry launch capture tile
            set common [common_point [clock_path $launch] [clock_path $capture]]
            set launch_delay [side $launch $common $scene 0]
            set capture_delay [side $capture $common $scene $tile]
            set total [expr {$launch_delay + $capture_delay}]
            lappend measured [list $total $launch_delay $capture_delay [get_full_name $common]]
            puts $details [format "%-18s %-5s %8.1f %8.1f %8.1f  %-24s %s -> %s" $kind $label $launch_delay \
                $capture_delay $total [get_full_name $common] [get_full_name $launch] [get_full_name $capture]]
        }
        set measured [lsort -real -index 0 $measured]
        set median [lindex $measured [expr {[llength $measured] / 2}]]
        set worst [lindex $measured end]
        lappend rows [list $kind $label [llength $measured] $median $worst]
    }
}
close $details

# Table
set table [open $reports/uncommon.txt w]
puts $table "Uncommon core_clk path (ps) from the last common point of launch and capture, both sides summed,"
puts $table "with its cost at [expr {round($derate * 100)}]% derate, on $::env(FLOW_IN) with extracted parasitics."
puts $table "The tile's side runs on to its port registers ([format %.1f $balance_insertion(slow)] ps SS, [format %.1f $balance_insertion(fast)] ps FF)."
puts $table "Median is the pair at the middle rank by uncommon path.\n"
puts $table [format "%-18s %-5s %5s | %-31s | %-31s |" "" "" "" "median pair" "worst pair"]
puts $table [format "%-18s %-5s %5s | %7s %7s %8s %6s | %7s %7s %8s %6s | %s" kind scene pairs \
    launch capture uncommon derate launch capture uncommon derate "common point of worst"]
foreach row $rows {
    lassign $row kind label count median worst
    lassign $median median_total median_launch median_capture
    lassign $worst worst_total worst_launch worst_capture worst_common
    puts $table [format "%-18s %-5s %5d | %7.1f %7.1f %8.1f %6.1f | %7.1f %7.1f %8.1f %6.1f | %s" $kind $label $count \
        $median_launch $median_capture $median_total [expr {$derate * $median_total}] \
        $worst_launch $worst_capture $worst_total [expr {$derate * $worst_total}] $worst_common]
}
close $table
