# kamsack_abe layout pictures: the whole L and the corner region

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)
source $::env(FLOW_OUTLINE)

# The straps would hide the cells, so the supply wires are dropped from
# this copy before it is drawn.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

# whole die
save_image -width 2000 $::env(FLOW_OUT)/placed.png

# corner region with the macros and the first tile of each leg
lassign [dict get $outline channels corner] x0 y0 x1 y1
save_image -area [list $x0 $y0 [expr {$x1 + 40}] [expr {$y1 + 30}]] -width 1400 $::env(FLOW_OUT)/corner.png
