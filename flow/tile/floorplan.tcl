# kab_tile floorplan: outline, rows, tracks, taps and pins

source flow/common/open.tcl
read_verilog $::env(FLOW_NETLIST)
link_design kab_tile
read_sdc $::env(FLOW_SDC)

# scan-inserted area
# Every flop is counted at the size of its scan twin, since the swap comes
# after the outline is fixed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flop_pattern [dict get $settings scan flop_pattern]
set twin_name [dict get $settings scan twin]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp $flop_pattern $name]} {
        set master [$db findMaster [regsub $flop_pattern $name $twin_name]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
set grid [dict get $settings floorplan grid_um]
set margin [dict get $settings floorplan margin_um]
set margin_bottom [dict get $settings floorplan margin_bottom_um]
set utilization [dict get $settings floorplan utilization]
set die_width [expr {ceil([dict get $settings floorplan width_um] / $grid) * $grid}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$cell_area / $utilization / $core_width}]
set die_height [expr {ceil(($core_height + $margin + $margin_bottom) / $grid) * $grid}]
puts [format "outline: cell area %.1f um2 with scan, die %.3f x %.3f um" $cell_area $die_width $die_height]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin_bottom [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site [dict get $settings floorplan site]

# tracks
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

set_routing_layers \
    -signal [dict get $settings route signal_layers] \
    -clock [dict get $settings route clock_layers]

# taps
tapcell \
    -distance [dict get $settings floorplan tap_distance_um] \
    -tapcell_master [dict get $settings floorplan tap_cell] \
    -endcap_master [dict get $settings floorplan tap_cell]

# pins
# Every port faces the channel below the tile, where its spine stage sits.
set pin_layer [dict get $settings pins layer]
place_pins \
    -hor_layers M4 \
    -ver_layers $pin_layer \
    -corner_avoidance [dict get $settings pins end_clearance_um] \
    -exclude left:* -exclude right:* -exclude top:*

write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
