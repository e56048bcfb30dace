# Kamsack-ABE tile: the specification's limits
kind = "block"
kit = "asap7"
# cells is a ceiling of twice the planned size, since synthesis settings
# alone move the count by half; the planned size is the specification's
cells = 80000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# a key's last slice at the tile's inputs to its pair at the tile's outputs
[[goal]]
figure = "bench_latency_cycles"
max = 25

# the tile outline fixed at RTL freeze: 131.328 x 82.944 um, from the
# scan-inserted synthesis area at 68% start utilization
[[goal]]
figure = "die_area_um2"
max = 10893
