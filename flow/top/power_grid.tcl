# kamsack_abe power grid: rails and M5/M6 straps around the tiles, M7 over
# everything, and an M8/M9 mesh under the core's bumps

source flow/common/open.tcl
source $::env(FLOW_OUTLINE)
read_db $::env(FLOW_IN)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE

# rails
set rail_width [dict get $settings power rail_width_um]
set rail_pitch [dict get $settings power rail_pitch_um]
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# straps of the top's own rows
add_pdn_stripe -grid top -layer M5 \
    -width [dict get $settings power m5_width_um] \
    -spacing [dict get $settings power m5_spacing_um] \
    -pitch [dict get $settings power m5_pitch_um] \
    -offset [dict get $settings power m5_offset_um]
add_pdn_stripe -grid top -layer M6 \
    -width [dict get $settings power m6_width_um] \
    -spacing [dict get $settings power m6_spacing_um] \
    -pitch [dict get $settings power m6_pitch_um] \
    -offset [dict get $settings power m6_offset_um]

# M7 straps, which also cross the tiles
add_pdn_stripe -grid top -layer M7 \
    -width [dict get $settings power m7_width_um] \
    -spacing [dict get $settings power m7_spacing_um] \
    -pitch [dict get $settings power m7_pitch_um] \
    -offset [dict get $settings power m7_offset_um] \
    -extend_to_boundary

# M8 and M9 under the bumps
# Offsets count from the core's lower left corner to a strap's centre line.
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([$core_box xMin]) / $dbu}]
set core_y [expr {double([$core_box yMin]) / $dbu}]
set bump_pitch [dict get $settings power bump_pitch_um]
lassign [dict get $settings power vdd_bump_um] vdd_x vdd_y
lassign [dict get $settings power vss_bump_um] vss_x vss_y
set straps [dict get $settings power straps_per_bump]
set step [dict get $settings power strap_step_um]
foreach layer {M8 M9} vdd [list $vdd_y $vdd_x] vss [list $vss_y $vss_x] origin [list $core_y $core_x] {
    set width [dict get $settings power [string tolower $layer]_width_um]
    for {set strap 0} {$strap < $straps} {incr strap} {
        set centre [expr {$vdd + ($strap - ($straps - 1) / 2.0) * $step}]
        add_pdn_stripe -grid top -layer $layer -width $width \
            -spacing [expr {$vss - $vdd - $width}] -pitch $bump_pitch \
            -offset [expr {fmod($centre - $origin + $bump_pitch, $bump_pitch)}] \
            -starts_with POWER -extend_to_boundary
    }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [dict get $settings power m6_m7_cut_pitch_um]
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [dict get $settings power m8_m9_cut_pitch_um]

# SRAM macros: their M4 supply pins join the M5 straps that cross them
set halo [dict get $settings floorplan macro_halo_um]
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} \
    -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

# tiles: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells kab_tile \
    -orient {R0 MY} -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [dict get $settings power m6_m7_cut_pitch_um]

pdngen

write_db $::env(FLOW_OUT)/power_grid.odb
write_def $::env(FLOW_OUT)/power_grid.def
