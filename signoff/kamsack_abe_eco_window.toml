# The power of configuration kamsack_abe_eco at the sustained workload with a
# window of 4096 (tests/cases/power_window, written by
# tests/gen_power_window_cases.py). Only its power step is run, by make
# power-window.
include = "signoff/kamsack_abe_eco.toml"
name = "kamsack_abe_eco"

[power]
workload = "+test=workload +cases=power_window/top"
