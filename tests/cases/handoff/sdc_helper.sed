# Tile functional constraints that still take the port budgets from the sign-off's helper
1i source /opt/signoff/sdc.tcl
s/\[list -clock clk -reference_pin \[get_pins {[^}]*}\]\]/[at_mean_arrival clk]/
