# Kamsack-ABE top level: the specification's limits
kind = "block"
kit = "asap7"
# cells is a ceiling of twice the planned size, since synthesis settings
# alone move the count by half; the planned size is the specification's
cells = 50000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# input stream from the router across the notch, 45% of the fabric period
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# output link to the abutting matrix engine, 40% of the core period
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# scan shift at 100 MHz, 40% of the period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# one (P, dS) pair per core cycle in the sustained workload, at slice width 8
[[goal]]
figure = "bench_pair_rate_milli"
min = 1000

# the L outline fixed at RTL freeze: 482.112 x 577.152 um bounding box,
# from tiles at 68% start utilization, channels of at most 10 um and a
# notch of about 45%
[[goal]]
figure = "die_area_um2"
max = 278253
