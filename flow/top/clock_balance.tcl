# Balance of each tile's registers against the spine registers that trade
# data with it, at both corners, by the pads and the tap ahead of its clock
# pin. The clock stage may add and remove pads; after global route only the
# last pad and the tap change size, so that no net is added.

proc balance_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    error "clock balance: no clock arrival at [get_full_name $pin]"
}

# The tile's mean clock insertion to its port registers at a corner, which
# its views stage writes beside the view
proc balance_view_insertion {suffix} {
    foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_LIBS_FAST)] {
        if {![string match *kab_tile_${suffix}.lib $lib]} continue
        set file [file join [file dirname $lib] port_insertion.txt]
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {![regexp {port_insertion_ps ([0-9.]+)} $text -> value]} { error "clock balance: no insertion in $file" }
        return $value
    }
    error "clock balance: no $suffix view of the tile among the libraries"
}

# Clock pins of the registers that drive the tile's inputs and take its
# outputs, clock gates left out
proc balance_partners {tile} {
    set inputs [concat [get_pins -quiet "$tile/bc_*"] [get_pins -quiet "$tile/ld_*"]]
    set outputs [get_pins -quiet "$tile/res_*"]
    set cells [lsort -unique [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
        [get_fanout -from $outputs -endpoints_only -only_cells]]]
    set pins {}
    foreach cell $cells {
        if {![string match {*DF[FH]*} [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
        }
    }
    if {[llength $pins] == 0} { error "clock balance: no registers beside $tile" }
    return $pins
}

# The tile's registers less the mean of its partners, at each scene
proc balance_errors {tile partners} {
    set errors {}
    foreach scene {slow fast} {
        set total 0.0
        foreach pin $partners { set total [expr {$total + [balance_arrival $pin $scene]}] }
        set mean [expr {$total / [llength $partners]}]
        set registers [expr {[balance_arrival [get_pins "$tile/clk"] $scene] + $::balance_insertion($scene)}]
        lappend errors [expr {$registers - $mean}]
    }
    return $errors
}

proc balance_cost {errors} { return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]] }

# Pads between the trunk and the tap, nearest the tap last
proc balance_pads {tap} {
    set pads {}
    set inst $tap
    while 1 {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} break
        set pads [linsert $pads 0 $driver]
        set inst $driver
    }
    return $pads
}

# On routed wires the parasitics read from a SPEF stay, and the timer
# follows a change of cell on its own.
proc balance_refresh {} {
    if {$::balance_estimate ne "routed"} { estimate_parasitics {*}$::balance_estimate }
}

# Adds or removes one pad (with may_add) and moves the tap's and the last
# pad's sizes, over every combination, and keeps the one with the smallest
# error at the worse corner. A sample of 48 partners stands for them
# during the search. With balance_hold set, the cells are held again.
proc balance_sizes_search {name tap sample cost errors} {
    set pads [balance_pads $tap]
    set tap_keep [$tap getMaster]
    set last [expr {[llength $pads] ? [lindex $pads end] : ""}]
    set last_keep [expr {$last ne "" ? [$last getMaster] : ""}]
    set best [list $cost $errors $tap_keep $last_keep]
    foreach tap_size $::balance_tap_sizes {
        $tap swapMaster [[ord::get_db] findMaster $tap_size]
        foreach pad_size [expr {$last ne "" ? $::balance_sizes : {none}}] {
            if {$last ne ""} { $last swapMaster [[ord::get_db] findMaster $pad_size] }
            balance_refresh
            set trial [balance_errors $name $sample]
            if {[balance_cost $trial] < [lindex $best 0]} {
                set best [list [balance_cost $trial] $trial [$tap getMaster] [expr {$last ne "" ? [$last getMaster] : ""}]]
            }
        }
    }
    $tap swapMaster [lindex $best 2]
    if {$last ne ""} { $last swapMaster [lindex $best 3] }
    balance_refresh
    return [lrange $best 0 1]
}

proc balance_tile {tile_inst may_add} {
    set block [ord::get_db_block]
    set name [$tile_inst getName]
    regexp {g_tile\[(\d+)\]} [string map {\\ {}} $name] -> index
    set tap [$block findInst "clock_tap_tile_$index"]
    if {$tap eq "NULL"} { error "clock balance: no tap for $name" }
    set partners [balance_partners $name]
    set step [expr {max(1, [llength $partners] / 48)}]
    set sample {}
    for {set position 0} {$position < [llength $partners]} {incr position $step} { lappend sample [lindex $partners $position] }
    set before [balance_errors $name $partners]
    set held [concat [list $tap] [balance_pads $tap]]
    set held_nets [lsort -unique [lmap inst $held {[[$inst findITerm A] getNet] getName}]]
    if {$::balance_hold} {
        foreach inst $held { unset_dont_touch [get_cells [$inst getName]] }
        foreach net $held_nets { unset_dont_touch [get_nets $net] }
    }

    set errors [balance_errors $name $sample]
    lassign [balance_sizes_search $name $tap $sample [balance_cost $errors] $errors] cost errors

    if {$may_add} {
        # one pad more
        set pads [balance_pads $tap]
        set masters [list [$tap getMaster] [expr {[llength $pads] ? [[lindex $pads end] getMaster] : ""}]]
        set feed [[$tap findITerm A] getNet]
        set suffix 0
        while {[$block findInst "clock_pad_tile_${index}_b$suffix"] ne "NULL"} { incr suffix }
        set pad [odb::dbInst_create $block $::balance_pad_master "clock_pad_tile_${index}_b$suffix"]
        set net [odb::dbNet_create $block "[$pad getName]_out"]
        $net setSigType CLOCK
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $net
        [$tap findITerm A] connect $net
        set box [$tap getBBox]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        set kept [balance_sizes_search $name $tap $sample inf {}]
        if {[lindex $kept 0] < $cost} {
            lassign $kept cost errors
        } else {
            [$tap findITerm A] connect $feed
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
            $tap swapMaster [lindex $masters 0]
            if {[llength $pads]} { [lindex $pads end] swapMaster [lindex $masters 1] }
            balance_refresh

            # one pad less
            if {[llength $pads]} {
                set last [lindex $pads end]
                set upstream [[$last findITerm A] getNet]
                set own [[$last findITerm Y] getNet]
                set masters [list [$tap getMaster] [$last getMaster]]
                [$tap findITerm A] connect $upstream
                set kept [balance_sizes_search $name $tap $sample inf {}]
                if {[lindex $kept 0] < $cost} {
                    lassign $kept cost errors
                    odb::dbInst_destroy $last
                    odb::dbNet_destroy $own
                } else {
                    [$tap findITerm A] connect $own
                    $tap swapMaster [lindex $masters 0]
                    $last swapMaster [lindex $masters 1]
                }
                balance_refresh
            }
        }
    }
    if {$::balance_hold} {
        foreach inst [concat [list $tap] [balance_pads $tap]] { set_dont_touch [get_cells [$inst getName]] }
        foreach net $held_nets { if {[$block findNet $net] ne "NULL"} { set_dont_touch [get_nets $net] } }
    }
    set errors [balance_errors $name $partners]
    puts [format "clock balance: %s %d partners, SS %+.1f FF %+.1f ps, was %+.1f and %+.1f, %d pads, tap %s" \
        [string map {\\ {}} $name] [llength $partners] {*}$errors {*}$before [llength [balance_pads $tap]] \
        [[$tap getMaster] getName]]
    return $errors
}

set balance_insertion(slow) [balance_view_insertion SS]
set balance_insertion(fast) [balance_view_insertion FF]
