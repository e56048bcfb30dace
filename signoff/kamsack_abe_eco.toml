# Release 1.2: the top after the sliding-window ECO on release 1.1's
# recovered, routed database, with the ECO'd tile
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
def = "build/eco/top/eco/eco.def"
gds = "build/eco/top/gds/kamsack_abe.gds"

# The ECO starts from release 1.1's recovered, routed top. The patch's
# gates and repair's cells are added under the prefix eco12_, the 30 new
# flops of the job slots join the clock tree as sinks, and the 165 gates of
# the old select of load-lane bits 63:49 are swept.
[frozen]
start = "build/top/recover/recovered.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # gates of the old select of the load lane's bits 63:49
    "u_feeder._2359_", "u_feeder._2360_", "u_feeder._2361_", "u_feeder._2362_", "u_feeder._2363_",
    "u_feeder._2364_", "u_feeder._2365_", "u_feeder._2366_", "u_feeder._2367_", "u_feeder._2368_",
    "u_feeder._2369_", "u_feeder._2370_", "u_feeder._2371_", "u_feeder._2372_", "u_feeder._2373_",
    "u_feeder._2374_", "u_feeder._2375_", "u_feeder._2376_", "u_feeder._2377_", "u_feeder._2378_",
    "u_feeder._2379_", "u_feeder._2380_", "u_feeder._2381_", "u_feeder._2382_", "u_feeder._2383_",
    "u_feeder._2384_", "u_feeder._2385_", "u_feeder._2386_", "u_feeder._2387_", "u_feeder._2388_",
    "u_feeder._2389_", "u_feeder._2390_", "u_feeder._2391_", "u_feeder._2392_", "u_feeder._2393_",
    "u_feeder._2394_", "u_feeder._2395_", "u_feeder._2396_", "u_feeder._2397_", "u_feeder._2398_",
    "u_feeder._2399_", "u_feeder._2400_", "u_feeder._2401_", "u_feeder._2402_", "u_feeder._2403_",
    "u_feeder._2404_", "u_feeder._2405_", "u_feeder._2406_", "u_feeder._2407_", "u_feeder._2408_",
    "u_feeder._2409_", "u_feeder._2410_", "u_feeder._2411_", "u_feeder._2412_", "u_feeder._2413_",
    "u_feeder._2414_", "u_feeder._2415_", "u_feeder._2416_", "u_feeder._2417_", "u_feeder._2418_",
    "u_feeder._2419_", "u_feeder._2420_", "u_feeder._2421_", "u_feeder._2422_", "u_feeder._2423_",
    "u_feeder._2424_", "u_feeder._2425_", "u_feeder._2426_", "u_feeder._2427_", "u_feeder._2428_",
    "u_feeder._2429_", "u_feeder._2430_", "u_feeder._2431_", "u_feeder._2432_", "u_feeder._2433_",
    "u_feeder._2434_", "u_feeder._2435_", "u_feeder._2436_", "u_feeder._2437_", "u_feeder._2438_",
    "u_feeder._2439_", "u_feeder._2440_", "u_feeder._2441_", "u_feeder._2442_", "u_feeder._2443_",
    "u_feeder._2444_", "u_feeder._2445_", "u_feeder._2446_", "u_feeder._2447_", "u_feeder._2448_",
    "u_feeder._2449_", "u_feeder._2450_", "u_feeder._2451_", "u_feeder._2452_", "u_feeder._2453_",
    "u_feeder._2454_", "u_feeder._2455_", "u_feeder._2456_", "u_feeder._2457_", "u_feeder._2458_",
    "u_feeder._2459_", "u_feeder._2460_", "u_feeder._2461_", "u_feeder._2462_", "u_feeder._2463_",
    "u_feeder._2464_", "u_feeder._2465_", "u_feeder._2466_", "u_feeder._2467_", "u_feeder._2468_",
    "u_feeder._2469_", "u_feeder._2470_", "u_feeder._2471_", "u_feeder._2472_", "u_feeder._2473_",
    "u_feeder._2474_", "u_feeder._2475_", "u_feeder._2476_", "u_feeder._2477_", "u_feeder._2478_",
    "u_feeder._2479_", "u_feeder._2480_", "u_feeder._2481_", "u_feeder._2482_", "u_feeder._2483_",
    "u_feeder._2484_", "u_feeder._2485_", "u_feeder._2486_", "u_feeder._2487_", "u_feeder._2488_",
    "u_feeder._2489_", "u_feeder._2490_", "u_feeder._2491_", "u_feeder._2492_", "u_feeder._2493_",
    "u_feeder._2494_", "u_feeder._2495_", "u_feeder._2496_", "u_feeder._2497_", "u_feeder._2498_",
    "u_feeder._2499_", "u_feeder._2500_", "u_feeder._2501_", "u_feeder._2502_", "u_feeder._2503_",
    "u_feeder._2504_", "u_feeder._2505_", "u_feeder._2506_", "u_feeder._2507_", "u_feeder._2508_",
    "u_feeder._2509_", "u_feeder._2510_", "u_feeder._2511_", "u_feeder._2512_", "u_feeder._2513_",
    "u_feeder._2514_", "u_feeder._2515_", "u_feeder._2516_", "u_feeder._2517_", "u_feeder._2518_",
    "u_feeder._2519_", "u_feeder._2520_", "u_feeder._2521_", "u_feeder._2522_", "u_feeder._2523_",
    # window flops of the two job slots, sinks of the slots' clock gates
    "u_feeder.g_slot[0].window_bits[0]$_DFF_P_", "u_feeder.g_slot[0].window_bits[1]$_DFF_P_",
    "u_feeder.g_slot[0].window_bits[2]$_DFF_P_", "u_feeder.g_slot[0].window_bits[3]$_DFF_P_",
    "u_feeder.g_slot[0].window_bits[4]$_DFF_P_", "u_feeder.g_slot[0].window_bits[5]$_DFF_P_",
    "u_feeder.g_slot[0].window_bits[6]$_DFF_P_", "u_feeder.g_slot[0].window_bits[7]$_DFF_P_",
    "u_feeder.g_slot[0].window_bits[8]$_DFF_P_", "u_feeder.g_slot[0].window_bits[9]$_DFF_P_",
    "u_feeder.g_slot[0].window_bits[10]$_DFF_P_", "u_feeder.g_slot[0].window_bits[11]$_DFF_P_",
    "u_feeder.g_slot[0].window_bits[12]$_DFF_P_", "u_feeder.g_slot[0].window_bits[13]$_DFF_P_",
    "u_feeder.g_slot[0].window_bits[14]$_DFF_P_", "u_feeder.g_slot[1].window_bits[0]$_DFF_P_",
    "u_feeder.g_slot[1].window_bits[1]$_DFF_P_", "u_feeder.g_slot[1].window_bits[2]$_DFF_P_",
    "u_feeder.g_slot[1].window_bits[3]$_DFF_P_", "u_feeder.g_slot[1].window_bits[4]$_DFF_P_",
    "u_feeder.g_slot[1].window_bits[5]$_DFF_P_", "u_feeder.g_slot[1].window_bits[6]$_DFF_P_",
    "u_feeder.g_slot[1].window_bits[7]$_DFF_P_", "u_feeder.g_slot[1].window_bits[8]$_DFF_P_",
    "u_feeder.g_slot[1].window_bits[9]$_DFF_P_", "u_feeder.g_slot[1].window_bits[10]$_DFF_P_",
    "u_feeder.g_slot[1].window_bits[11]$_DFF_P_", "u_feeder.g_slot[1].window_bits[12]$_DFF_P_",
    "u_feeder.g_slot[1].window_bits[13]$_DFF_P_", "u_feeder.g_slot[1].window_bits[14]$_DFF_P_",
]
reason = "the functional ECO of release 1.2 replaces the select of the load lane's bits 63:49 and adds the window to the feeder's two job slots"

# Targets of the ECO, from the patch's synthesized cones (231 gates and 30
# flops, on 617 nets, each new flop joining 3 more), with twice the cone's
# cells for repair, since design repair buffers each new net that runs into
# or over a tile, and 50% on the nets for the swept gates' nets and the
# neighbours that the router rewires, besides one net for each repair cell
# (the specification's ECO section)
[[goal]]
figure = "cells_added"
max = 522

[[goal]]
figure = "nets_rerouted"
max = 1321

[[goal]]
figure = "cells_moved"
max = 0
