`verilator_config
// The package holds sizes that not every unit uses.
lint_off -rule UNUSEDPARAM -file "*rtl/kab_pkg.sv"
// The clock gate model is a latch by design.
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"
