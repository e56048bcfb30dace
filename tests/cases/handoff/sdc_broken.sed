# Tile functional constraints that the timer cannot read, with a bracket left open
s/^set_case_analysis 0 \[get_ports scan_en\]$/set_case_analysis 0 [get_ports scan_en/
