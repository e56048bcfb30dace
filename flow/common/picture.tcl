# Layout picture from a DEF

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1200 $::env(FLOW_IMAGE)
