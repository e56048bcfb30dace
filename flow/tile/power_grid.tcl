# kab_tile power grid: rails on M1 and M2, straps on M5 and M6

source flow/common/open.tcl
read_db $::env(FLOW_IN)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins [dict get $settings power pin_layer]

# rails
set rail_width [dict get $settings power rail_width_um]
set rail_pitch [dict get $settings power rail_pitch_um]
add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# straps
add_pdn_stripe -grid tile -layer M5 \
    -width [dict get $settings power m5_width_um] \
    -spacing [dict get $settings power m5_spacing_um] \
    -pitch [dict get $settings power m5_pitch_um] \
    -offset [dict get $settings power m5_offset_um]
add_pdn_stripe -grid tile -layer M6 \
    -width [dict get $settings power m6_width_um] \
    -spacing [dict get $settings power m6_spacing_um] \
    -pitch [dict get $settings power m6_pitch_um] \
    -offset [dict get $settings power m6_offset_um]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db $::env(FLOW_OUT)/power_grid.odb
write_def $::env(FLOW_OUT)/power_grid.def
