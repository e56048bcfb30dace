# Layout picture from a DEF

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# The straps would hide the cells, and the picture is of placement, so the
# supply wires are dropped from this copy before it is drawn.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
save_image -width 1200 $::env(FLOW_IMAGE)

# small copy for the README
if {[info exists ::env(FLOW_IMAGE_SMALL)]} {
    save_image -width 480 $::env(FLOW_IMAGE_SMALL)
}
