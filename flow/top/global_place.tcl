# kamsack_abe global placement

source flow/common/open.tcl
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
source $::env(FLOW_OUTLINE)

# spine stage regions
# The horizontal leg's spine stages are held to the trunk below their own
# column, so the upper row's stages stand beside their parents and their
# buses climb over the lower tiles on M7. Left free, the placer pulls
# stage 4 into the corner region beside the feeder, and the hop on to
# stage 6 spans about 300 um. The vertical leg's stages find their channels
# unaided, and a fence there would keep the climbing buses' buffers out of
# those narrow channels.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_width [expr {double([[[ord::get_db] findMaster kab_tile] getWidth]) / $dbu}]
set trunk [dict get $outline trunk]
set columns {}
dict for {tile slot} [dict get $outline tiles] {
    lassign $slot x y orient
    if {$y == $trunk} { lappend columns $x }
}
dict for {tile slot} [dict get $outline tiles] {
    lassign $slot x y orient
    if {$x ni $columns} continue
    set region [odb::dbRegion_create $block "spine_$tile"]
    odb::dbBox_create $region [expr {round($x * $dbu)}] 0 [expr {round(($x + $tile_width) * $dbu)}] \
        [expr {round($trunk * $dbu)}]
    $region setRegionType INCLUSIVE

    # The database keeps the netlist's escapes in the names.
    set prefix "g_spine\[$tile\]."
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            $region addInst $inst
            incr count
        }
    }
    if {$count == 0} { error "global_place: no cells of spine stage $tile" }
    puts "global_place: spine stage $tile holds $count cells in the trunk"
}

# SI stays open here. The chains are stitched on the built clock tree.
global_placement -density [dict get $settings place density]

write_db $::env(FLOW_OUT)/global_place.odb
write_def $::env(FLOW_OUT)/global_place.def
