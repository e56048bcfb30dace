# Items of a routed database for the routed-flow gate, one a line

source flow/common/open.tcl
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set out $::env(FLOW_OUT)

# The report is written under a temporary name and renamed at the end, so
# that a session which stops early leaves no report to be judged.
set report_path $out/items.txt
file delete -force $report_path
set report [open $report_path.partial w]

proc item {class key value} {
    puts $::report "$class $key $value"
}

# Detail lines name what was found, up to a limit for each class.
set detail_limit 20
proc detail {class text} {
    global detail_count
    if {![info exists detail_count($class)]} { set detail_count($class) 0 }
    if {[incr detail_count($class)] <= $::detail_limit} {
        puts $::report "detail $class [string map {"\n" " "} $text]"
    }
}

# Boxes are lists of x0 y0 x1 y1 in database units, and two boxes that
# share an edge touch.
proc box_touches {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
          && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc bounds {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

item design name [$block getName]

# constraints
# The timing graph is built first, so that the libraries' own warnings come
# before the SDC. Then every warning printed while the SDC is read counts,
# since an object that matches nothing leaves a command that does nothing.
tee -variable graph_text -quiet {check_setup}
set ::clock_tree_built 1
tee -variable sdc_text [list read_sdc $::env(FLOW_SDC)]
set sdc_warnings 0
foreach line [split $sdc_text "\n"] {
    if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
        incr sdc_warnings
        detail sdc $line
    }
}
item sdc warnings $sdc_warnings
set_propagated_clock [all_clocks]

# Each check_setup check runs alone, so that its count can be told apart.
# A warning line carries the count, and the lines below it list the objects.
foreach check {unconstrained_endpoints no_clock no_input_delay no_output_delay multiple_clock loops
               generated_clocks} {
    tee -variable setup_text -quiet [list check_setup -verbose -$check]
    set found 0
    foreach line [split $setup_text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s} $line]} {
            detail unconstrained "$check [string trim $line]"
        } elseif {[regexp -nocase {^warning:\D*(\d+)} $line -> count]} {
            incr found $count
        } else {
            error "check_setup -$check: cannot read '$line'"
        }
    }
    item unconstrained $check $found
}

# macros
# A macro must be fixed, inside the die, on the manufacturing grid, and clear
# of every other macro. FIRM and LOCKED count as fixed, since DEF writes both
# as FIXED.
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set not_fixed 0
set outside 0
set off_grid 0
foreach inst $macros {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {FIXED FIRM LOCKED}} {
        incr not_fixed
        detail macros "$name is $status"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
        detail macros "$name at [$box xMin] [$box yMin] [$box xMax] [$box yMax] leaves the die"
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set on_grid 1
    foreach value $corners {
        if {$value % $grid} { set on_grid 0 }
    }
    if {!$on_grid} {
        incr off_grid
        detail macros "$name at $corners is off the $grid grid"
    }
}
set overlaps 0
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
            detail macros "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
item macros checked [llength $macros]
item macros not_fixed $not_fixed
item macros outside_die $outside
item macros off_grid $off_grid
item macros overlaps $overlaps

# supply
# Every supply pin of every instance, fill and taps included, must be on a
# net of its own kind, and every supply net must have special wiring.
set supply_pins {}
set unconnected 0
set wrong_net 0
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} { lappend pins [$mterm getName] [$mterm getSigType] }
        }
        dict set supply_pins $master_name $pins
    }
    set pins [dict get $supply_pins $master_name]
    if {![llength $pins]} continue
    incr instances
    foreach {pin kind} $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            incr unconnected
            detail supply "[$inst getName]/$pin is on no net"
        } elseif {[$net getSigType] ne $kind} {
            incr wrong_net
            detail supply "[$inst getName]/$pin ($kind) is on [$net getName] ([$net getSigType])"
        }
    }
}
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getSWires]]} {
        incr unwired
        detail supply "[$net getName] has no special wiring"
    }
}

# A standard cell meets its supply on the rails of its row, but a macro only
# where the grid lands on its pins. So each macro supply pin must touch a
# special wire or via of its net on the pin's own layer.
set macro_boxes [lmap inst $macros { bounds [$inst getBBox] }]
set near_macros {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || ![llength $macros]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [bounds $sbox]
            set near 0
            foreach macro_box $macro_boxes {
                if {[box_touches $box $macro_box]} { set near 1; break }
            }
            if {!$near} continue
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    dict lappend near_macros [$net getName] [list [$layer getName] \
                        [list [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]]
                }
            } else {
                dict lappend near_macros [$net getName] [list [[$sbox getTechLayer] getName] $box]
            }
        }
    }
}
set unreached 0
foreach inst $macros {
    foreach {pin kind} [dict get $supply_pins [[$inst getMaster] getName]] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set touched 0
        set wires [expr {[dict exists $near_macros [$net getName]] ? [dict get $near_macros [$net getName]] : {}}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set layer [$layer getName]
            set pin_box [bounds $rect]
            foreach wire $wires {
                if {[lindex $wire 0] eq $layer && [box_touches [lindex $wire 1] $pin_box]} { set touched 1; break }
            }
            if {$touched} break
        }
        if {!$touched} {
            incr unreached
            detail supply "[$inst getName]/$pin touches no special wire of [$net getName]"
        }
    }
}

item supply checked $instances
item supply unconnected $unconnected
item supply wrong_net $wrong_net
item supply unwired_nets $unwired
item supply macro_pins_unreached $unreached

# routing
# A net with two or more pins needs a wire, and its shapes must join all of
# its pins into one piece. Shapes are joined where they overlap or touch on a
# layer, and a via joins its own layers. This is a check by metal alone: it
# does not see spacing, only what touches.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nets_checked 0
set no_wire 0
set not_reached 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} continue
    incr nets_checked
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr no_wire
        detail unrouted "[$net getName] has no wire"
        continue
    }

    # shapes by layer, each with its piece
    # The paths leave out the router's patches, small rectangles that widen
    # a wire to its minimum area, so a pin that only a patch reached would be
    # counted as missed.
    set boxes {}
    set piece {}
    set count 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    dict lappend boxes [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $count]
                }
            } else {
                dict lappend boxes [[$shape getTechLayer] getName] [concat [bounds $shape] $count]
            }
            lappend piece $count
            incr count
        }
    }

    # union of touching shapes on each layer
    dict for {layer list} $boxes {
        set size [llength $list]
        for {set i 0} {$i < $size} {incr i} {
            set a [lindex $list $i]
            for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                set b [lindex $list $j]
                if {[box_touches $a $b]} {
                    set root_a [lindex $a 4]
                    while {[lindex $piece $root_a] != $root_a} { set root_a [lindex $piece $root_a] }
                    set root_b [lindex $b 4]
                    while {[lindex $piece $root_b] != $root_b} { set root_b [lindex $piece $root_b] }
                    if {$root_a != $root_b} { lset piece $root_b $root_a }
                }
            }
        }
    }

    # the pieces that each pin touches
    set pin_shapes {}
    foreach iterm $iterms {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pin_shapes [$iterm getName] $shapes
    }
    foreach bterm $bterms {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pin_shapes [$bterm getName] $shapes
    }
    # Pieces that meet on one pin are joined through the pin's own metal, as
    # where the router reaches a pin from two sides.
    set missed {}
    set pin_pieces {}
    foreach {pin shapes} $pin_shapes {
        set touched {}
        foreach {layer pin_box} $shapes {
            if {![dict exists $boxes $layer]} continue
            foreach box [dict get $boxes $layer] {
                if {[box_touches $pin_box $box]} { lappend touched [lindex $box 4] }
            }
        }
        if {![llength $touched]} {
            lappend missed $pin
            continue
        }
        lappend pin_pieces $touched
        set first [lindex $touched 0]
        foreach root $touched {
            while {[lindex $piece $root] != $root} { set root [lindex $piece $root] }
            while {[lindex $piece $first] != $first} { set first [lindex $piece $first] }
            if {$root != $first} { lset piece $root $first }
        }
    }
    set roots {}
    foreach touched $pin_pieces {
        foreach root $touched {
            while {[lindex $piece $root] != $root} { set root [lindex $piece $root] }
            dict set roots $root 1
        }
    }
    if {[llength $missed] || [dict size $roots] > 1} {
        incr not_reached
        if {[llength $missed]} {
            detail unrouted "[$net getName] does not reach [join [lrange $missed 0 3] {, }]"
        } else {
            detail unrouted "[$net getName] is in [dict size $roots] pieces"
        }
    }
}
item unrouted checked $nets_checked
item unrouted no_wire $no_wire
item unrouted pins_not_reached $not_reached

# router DRC
# The router writes three lines a marker: its type, the objects and the
# box. Each marker is counted by type and by place, so that a pending row
# can name the markers it lists. A marker is at notch pins where it touches
# a port's pin that lies clear of the die's bounding box, which on the top's
# outline puts the pin on an inner edge of the notch, and at port pins where
# it touches any other port's pin on its layer.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set port_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set inner [expr {[$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]
                             && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]}]
            lappend port_pins [list [[$box getTechLayer] getName] [bounds $box] $inner]
        }
    }
}

proc marker_place {layer box} {
    set place "away from the pins"
    foreach pin $::port_pins {
        lassign $pin pin_layer pin_box inner
        if {$pin_layer ne $layer || ![box_touches $box $pin_box]} continue
        if {$inner} { return "at notch pins" }
        set place "at port pins"
    }
    return $place
}

set drc_file [open $::env(FLOW_DRC)]
set violations 0
set markers {}
set kind ""
while {[gets $drc_file line] >= 0} {
    if {[regexp {^violation type:\s*(.*\S)} $line -> next_kind]} {
        if {$kind ne ""} { error "$::env(FLOW_DRC): marker '$kind' has no box" }
        set kind $next_kind
        incr violations
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$} $line \
                   -> x0 y0 x1 y1 layer]} {
        if {$kind eq ""} { error "$::env(FLOW_DRC): box without a marker: '$line'" }
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * $dbu)}] }
        dict incr markers "$kind [marker_place $layer $box]"
        set kind ""
    } elseif {![regexp {^\s*$|^\s+srcs:} $line]} {
        error "$::env(FLOW_DRC): cannot read '$line'"
    }
}
close $drc_file
if {$kind ne ""} { error "$::env(FLOW_DRC): marker '$kind' has no box" }

# Every type and place is written, with no limit, since the gate compares
# them with the pending rows and requires them to add up to the total.
dict for {name count} $markers { puts $report "detail drc $count $name" }
item drc violations $violations

# timing
# Slack comes from the extracted parasitics of the routed wires, read back
# through SPEF at every corner. Extraction refuses a layout with opens or
# shorts. The slack is then taken from placement estimates, so that it is
# still seen, and the refusal stands as an item of its own.
set extraction_text ""
set rules $::env(FLOW_PLATFORM)/rcx_patterns.rules
if {[catch {tee -variable extraction_text [list extract_parasitics -ext_model_file $rules]} message]} {
    foreach line [split $extraction_text "\n"] {
        if {[regexp -nocase {^\s*\[?(warning|error)} $line]} { detail parasitics $line }
    }
    detail parasitics $message
    item parasitics extracted 0
    source $::env(FLOW_PLATFORM)/setRC.tcl
    estimate_parasitics -placement
} else {
    item parasitics extracted 1
    write_spef $out/routed.spef
    read_spef $out/routed.spef
}
foreach scene [sta::scenes] {
    # The timer lists its scenes by name in some versions and as objects in
    # others.
    if {[catch {$scene name} corner]} { set corner $scene }
    set scene [sta::find_scene $corner]
    foreach {class side} {setup max hold min} {
        set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
        item $class ${corner}_slack_ns [format %.4f $worst]
        item $class ${corner}_tns_ns [format %.4f $total]
    }
}

close $report
file rename $report_path.partial $report_path
