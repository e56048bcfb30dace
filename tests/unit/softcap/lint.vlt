`verilator_config
// The package holds sizes that not every unit uses.
lint_off -rule UNUSEDPARAM -file "*rtl/kab_pkg.sv"
// The clock gate model is a latch by design.
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"
// The hidden bit of a rounded BF16 significand is implied.
lint_off -rule UNUSEDSIGNAL -file "*rtl/kab_bf16_round.sv" -match "*rounded*"
// Products and sums keep only the bits that the chain defines.
lint_off -rule UNUSEDSIGNAL -file "*rtl/kab_softcap_*.sv"
// The sign bit of the cap is ignored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/kab_softcap.sv" -match "*in_c*"
