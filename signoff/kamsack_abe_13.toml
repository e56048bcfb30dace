# Release 1.3: the top rebuilt from the patched sources with release 1.3's
# core clock, beside release 1.2's ECO'd tile
include = ["signoff/kamsack_abe.limits.toml", "signoff/kamsack_abe.power.toml"]
design = "designs/kamsack_abe_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/kamsack_abe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamsack_abe_shift.sdc"]

# Scan ends in functional mode, as the constraints give them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# The hardened tile, from its own flow
[[macro]]
name = "kab_tile"
lef = "build/eco/tile/views/lef/kab_tile.lef"
gds = "build/eco/tile/gds/kab_tile.gds"
lib = { slow = "build/eco/tile/views/slow/kab_tile_SS.lib", typical = "build/eco/tile/views/typical/kab_tile_TT.lib", fast = "build/eco/tile/views/fast/kab_tile_FF.lib" }

# The tiles draw their current through the top's grid. Their power is the
# ECO'd tile's own sign-off figure at its bench workload (13.27 mW, run
# kab_tile_eco of release 1.2).
[power]
macro_mw.kab_tile = 13.27

# The kit's SRAM models are missing or have other ports, so the project's
# own stand in. Their timing views are the kit's, with the placeholder power
# tables taken out (make top-sram-views), since [power] gives each macro's
# power as the specification states it.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { typical = "build/views/sram/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]
lib = { typical = "build/views/sram/fakeram7_64x256.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lib = { typical = "build/views/sram/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after global placement, and the RTL ties the top's own scan_out low"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.u_fifo.write_gray[*", "u_stream_in.u_fifo.read_gray[*"]
reason = "the stream FIFO's write and read pointers, Gray counts into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.u_reset_ctrl.core_request$*", "u_stream_in.u_reset_ctrl.core_hold$*", "u_stream_in.u_reset_ctrl.fabric_stopped$*"]
reason = "the reset request handshake between the two domains, levels into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.u_fifo.g_entry*"]
reason = "an entry's tag and last flags are held from its write until the core side has seen the write pointer pass them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "the reset pins are asynchronous requests, each synchronized in its own domain"

[files]
synth = "build/eco/top/synth/synth.v"
def = "build/top13/recover/recovered.def"
gds = "build/top13/gds/kamsack_abe.gds"

# The rebuilt top keeps release 1.2's outline, pins and pin order, so the
# LEF that the integrator holds does not change. Its cells, placement and
# clock tree are new.
[frozen]
start = "build/eco/top/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 rebuilds the top's layout from the patched sources with a new core clock distribution, and keeps the abstract that chip integration holds"

# Targets of release 1.3 (the specification's release 1.3 section): setup
# at SS and hold at FF in both modes no worse than release 1.2's, the mean
# core_clk arrival, from which the port budgets count, within 10 ps of
# release 1.2's at SS and FF, and the top's own leakage at TT at or below
# release 1.0's.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.017286

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.003616

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.475292

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.003616

[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.697147
max = 0.717147

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min = 0.391530
max = 0.411530

[[goal]]
figure = "leakage_power_mw"
max = 0.0923
