# Copies of the routed tile with one signal net's wire cut, for the gate's self-test

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set out $::env(FLOW_OUT)
file mkdir $out

foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
    dict set opcodes [set odb::dbWireDecoder_$name] $name
}

proc touches {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
          && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc root {parents item} {
    while {[lindex $parents $item] != $item} { set item [lindex $parents $item] }
    return $item
}

# The wire as a list of paths, each a dict of its decoded steps, its number
# of points and its metal as layer and box. The router writes every segment
# and via as a path of its own, so a path is the unit that is cut.
proc read_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set firsts {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set name [dict get $::opcodes $op]
        switch $name {
            PATH { set step [list path [$decoder getLayer] [$decoder getWireType]] }
            JUNCTION { set step [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
            SHORT - VWIRE {
                set step [list [string tolower $name] [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            }
            RULE { set step [list rule [$decoder getRule]] }
            POINT { set step [concat point [$decoder getPoint] [$decoder getJunctionId]] }
            POINT_EXT { set step [concat point_ext [$decoder getPoint_ext] [$decoder getJunctionId]] }
            VIA { set step [list via [$decoder getVia] [$decoder getJunctionId]] }
            TECH_VIA { set step [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] }
            RECT { set step [concat rect [$decoder getRect]] }
            ITERM { set step [list iterm [$decoder getITerm]] }
            BTERM { set step [list bterm [$decoder getBTerm]] }
        }
        if {[lindex $step 0] in {path junction short vwire}} {
            lappend paths [dict create steps [list $step] boxes {} points 0]
            lappend firsts {}
            continue
        }
        set last [expr {[llength $paths] - 1}]
        set path [lindex $paths $last]
        dict lappend path steps $step
        if {[lindex $step 0] in {point point_ext}} { dict incr path points }
        lset paths $last $path
        if {[lindex $step 0] in {point point_ext via tech_via} && [lindex $firsts $last] eq ""} {
            lset firsts $last [lindex $step end]
        }
    }

    # metal of each path, from the shapes that start at or after its first point
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shape_iterator begin $wire
    set index 0
    while {[$shape_iterator next $shape]} {
        set id [$shape_iterator getShapeId]
        while {$index + 1 < [llength $paths]} {
            set next [lindex $firsts [expr {$index + 1}]]
            if {$next ne "" && $next > $id} break
            incr index
        }
        set path [lindex $paths $index]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                dict lappend path boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            dict lappend path boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]
        }
        lset paths $index $path
    }
    return $paths
}

# Every pin of the net with its metal by layer
proc read_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            dict lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        dict set pins [$iterm getName] $shapes
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$bterm getName] $shapes
    }
    return $pins
}

# How the pins connect with one path left out: the pieces of metal that the
# pins touch, the groups of pins that metal and pins together join, the pins
# that join two pieces or more, and the pins that touch nothing. Patches
# count, as they are metal.
proc connect {paths pins skip} {
    set count [llength $paths]
    set parents {}
    for {set i 0} {$i < $count} {incr i} { lappend parents $i }
    set by_layer {}
    for {set i 0} {$i < $count} {incr i} {
        if {$i == $skip} continue
        foreach box [dict get [lindex $paths $i] boxes] {
            dict lappend by_layer [lindex $box 0] [concat [lrange $box 1 end] $i]
        }
    }
    dict for {layer boxes} $by_layer {
        set size [llength $boxes]
        for {set i 0} {$i < $size} {incr i} {
            set a [lindex $boxes $i]
            for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                set b [lindex $boxes $j]
                if {![touches $a $b]} continue
                set root_a [root $parents [lindex $a 4]]
                set root_b [root $parents [lindex $b 4]]
                if {$root_a != $root_b} { lset parents $root_b $root_a }
            }
        }
    }

    set unreached {}
    set touched {}
    dict for {pin shapes} $pins {
        set roots {}
        dict for {layer pin_boxes} $shapes {
            if {![dict exists $by_layer $layer]} continue
            foreach pin_box $pin_boxes {
                foreach box [dict get $by_layer $layer] {
                    if {[touches $pin_box $box]} { dict set roots [root $parents [lindex $box 4]] 1 }
                }
            }
        }
        if {![dict size $roots]} {
            lappend unreached $pin
        } else {
            dict set touched $pin [dict keys $roots]
        }
    }
    set pieces [lsort -unique [concat {*}[dict values $touched]]]
    set joins [dict keys [dict filter $touched script {pin roots} { expr {[llength $roots] > 1} }]]

    # pin metal joins the pieces that it touches
    dict for {pin roots} $touched {
        set first [root $parents [lindex $roots 0]]
        foreach other $roots {
            set other [root $parents $other]
            if {$other != $first} { lset parents $other $first }
        }
    }
    set groups {}
    dict for {pin roots} $touched {
        dict lappend groups [root $parents [lindex $roots 0]] $pin
    }
    dict create pieces [llength $pieces] groups [dict values $groups] joins $joins unreached $unreached
}

proc describe {path} {
    set points [lmap step [dict get $path steps] {
        if {[lindex $step 0] ni {point point_ext}} continue
        format (%d,%d) {*}[lrange $step 1 2]
    }]
    set layer [lindex [dict get $path boxes] 0 0]
    if {[llength $points] > 1} {
        return "$layer segment [join $points { to }]"
    }
    return "$layer path at [lindex $points 0]"
}

proc write_paths {wire paths skip} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions {}
    set index -1
    foreach path $paths {
        if {[incr index] == $skip} continue
        set steps [dict get $path steps]
        set rule {}
        foreach step $steps {
            if {[lindex $step 0] eq "rule"} { set rule [lindex $step 1] }
        }
        foreach step $steps {
            set arguments [lrange $step 1 end]
            switch [lindex $step 0] {
                path { $encoder newPath {*}$arguments {*}$rule }
                junction - short - vwire {
                    set old [lindex $arguments 0]
                    if {![dict exists $junctions $old]} { error "a branch starts on the path that was cut" }
                    set arguments [lreplace $arguments 0 0 [dict get $junctions $old]]
                    switch [lindex $step 0] {
                        junction { $encoder newPath {*}$arguments {*}$rule }
                        short { $encoder newPathShort {*}$arguments {*}$rule }
                        vwire { $encoder newPathVirtualWire {*}$arguments {*}$rule }
                    }
                }
                point { dict set junctions [lindex $step 3] [$encoder addPoint {*}[lrange $step 1 2]] }
                point_ext { dict set junctions [lindex $step 4] [$encoder addPoint {*}[lrange $step 1 3] 0] }
                via { dict set junctions [lindex $step 2] [$encoder addVia [lindex $step 1]] }
                tech_via { dict set junctions [lindex $step 2] [$encoder addTechVia [lindex $step 1]] }
                rect { $encoder addRect {*}$arguments }
                iterm { $encoder addITerm {*}$arguments }
                bterm { $encoder addBTerm {*}$arguments }
            }
        }
    }
    $encoder end
}

# candidate nets
# Signal nets of four pins or more, clock nets and clock pins left out, in
# the database's own order, and only those that are whole as routed.
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 4} continue
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1; break }
    }
    if {!$clocked} { lappend candidates $net }
}

# net cut in two
# The segment taken out leaves at least two pins on each side, so that the
# cut lies inside the routing and not on a pin's own branch.
set cut_net ""
foreach net $candidates {
    set paths [read_paths [$net getWire]]
    set pins [read_pins $net]
    set whole [connect $paths $pins -1]
    if {[dict get $whole pieces] != 1 || [llength [dict get $whole unreached]]} continue
    set best_side 1
    for {set i 0} {$i < [llength $paths]} {incr i} {
        if {[dict get [lindex $paths $i] points] < 2} continue
        set result [connect $paths $pins $i]
        if {[llength [dict get $result unreached]] || [llength [dict get $result groups]] != 2} continue
        set side [tcl::mathfunc::min {*}[lmap group [dict get $result groups] { llength $group }]]
        if {$side > $best_side} {
            set best_side $side
            set cut_path $i
        }
    }
    if {$best_side > 1} {
        set cut_net $net
        break
    }
}
if {$cut_net eq ""} { error "no signal net can be cut into two groups of two pins or more" }

set cut_paths $paths
set cut_wire [$cut_net getWire]
write_paths $cut_wire $cut_paths $cut_path
set check [connect [read_paths $cut_wire] [read_pins $cut_net] -1]
if {[llength [dict get $check groups]] != 2 || [llength [dict get $check unreached]]} {
    error "[$cut_net getName] is not in two groups after the cut: $check"
}
puts "cut: [$cut_net getName], [describe [lindex $cut_paths $cut_path]] taken out, pins in two groups:"
foreach group [dict get $check groups] { puts "cut:   [join $group {, }]" }
write_db $out/cut.odb
set file [open $out/cut_net.txt w]
puts $file [$cut_net getName]
close $file

# the same net again as routed
write_paths $cut_wire $cut_paths -1
set check [connect [read_paths $cut_wire] [read_pins $cut_net] -1]
if {[dict get $check pieces] != 1 || [llength [dict get $check groups]] != 1} {
    error "[$cut_net getName] did not come back whole: $check"
}

# net whose pieces meet only on a pin
# Only a net with a pin that two paths touch can have such a cut, so the
# others are passed over before the slower search.
set joined_net ""
foreach net $candidates {
    set pins [read_pins $net]
    set paths [read_paths [$net getWire]]
    set shared 0
    dict for {pin shapes} $pins {
        set touching 0
        for {set i 0} {$i < [llength $paths]} {incr i} {
            foreach box [dict get [lindex $paths $i] boxes] {
                set layer [lindex $box 0]
                if {![dict exists $shapes $layer]} continue
                foreach pin_box [dict get $shapes $layer] {
                    if {[touches [lrange $box 1 end] $pin_box]} { incr touching; break }
                }
            }
        }
        if {$touching > 1} { set shared 1; break }
    }
    if {!$shared} continue
    set whole [connect $paths $pins -1]
    if {[dict get $whole pieces] != 1 || [llength [dict get $whole unreached]]} continue
    for {set i 0} {$i < [llength $paths]} {incr i} {
        set result [connect $paths $pins $i]
        if {![llength [dict get $result unreached]] && [dict get $result pieces] > 1
            && [llength [dict get $result groups]] == 1} {
            set joined_net $net
            set joined_path $i
            break
        }
    }
    if {$joined_net ne ""} break
}
if {$joined_net eq ""} { error "no signal net has a path whose removal leaves pieces that meet only on a pin" }

set joined_paths $paths
set joined_wire [$joined_net getWire]
write_paths $joined_wire $joined_paths $joined_path
set check [connect [read_paths $joined_wire] [read_pins $joined_net] -1]
if {[dict get $check pieces] < 2 || [llength [dict get $check groups]] != 1 || [llength [dict get $check unreached]]} {
    error "[$joined_net getName] does not meet on a pin after the cut: $check"
}
puts "joined: [$joined_net getName], [describe [lindex $joined_paths $joined_path]] taken out,\
    [dict get $check pieces] pieces meet on [join [dict get $check joins] {, }]"
write_db $out/joined.odb
set file [open $out/joined_net.txt w]
puts $file [$joined_net getName]
close $file
