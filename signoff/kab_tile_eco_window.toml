# The power of configuration kab_tile_eco at the sustained workload with a
# window of 4096 (tests/cases/power_window, written by
# tests/gen_power_window_cases.py). Only its power step is run, by make
# power-window.
include = "signoff/kab_tile_eco.toml"
name = "kab_tile_eco"

[power]
workload = "+test=workload +cases=power_window/tile"
