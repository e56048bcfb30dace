Kamsack-ABE floorplan
=====================

The top level is an L. Its vertical leg is a stack of four tiles on the
left, its horizontal leg two columns of two tiles along the bottom, and the
corner region where the legs meet holds the 14 SRAM macros with the stager,
feeder, collector and unpacker. The upper-right notch belongs to the core's
network router, which drives the input stream into the notch's inner edges.
The matrix engine abuts the bottom edge and takes the output link there.

Every size below is derived by ``flow/top/outline.py`` from the tile's
abstract, the kit's macro LEFs and ``flow/top/settings.toml``, so a new tile
outline moves the whole L. The figures are those of the present tile,
131.328 x 82.944 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - bounding box
     - 482.112 x 577.152
   * - notch
     - 342.144 x 374.976, 46.1% of the bounding box
   * - horizontal leg height
     - 202.176
   * - vertical leg width
     - 139.968
   * - channel between tiles
     - 9.792
   * - trunk below the lower row
     - 22.464
   * - K/V row
     - 192.400 wide, 8.64 between pairs

Grid and channels
-----------------

Tiles and macros sit on a 0.576 um grid, which is the least common multiple
of the M2 to M7 track pitches (0.036, 0.048 and 0.064 um). A block placed on
it keeps its pins on the top's tracks. A mirrored tile also moves by 0.024
um, so that its M5 pins, which sit 0.012 um off its own tracks' origin, land
on the top's M5 tracks after the flip. The die edges snap to 1.728 um, a
whole number of sites.

A channel between tiles may be at most 10 um wide, which is 9.792 um on the
grid. Every channel between stacked tiles is that wide, and each holds the
spine stage of the tile above it.

Trunk
-----

The trunk runs under the lower row of the horizontal leg and carries the
buses along the leg. We count its wires from the tile's pins and from the
spine's topology. The leg's first spine stage carries the broadcast once,
the shared load lane, and the load valid and results of all four tiles of
the leg, because the upper row's stages hang below their lower neighbours'
and reach them over the lower tiles on M7.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - broadcast (bc_valid, bc_slice, bc_k, bc_v, bc_key, bc_swap)
     - 277
   * - load lane (ld_addr, ld_data)
     - 70
   * - load valid and result link, four tiles of 1 + 33
     - 136
   * - reset pipeline and scan enable
     - 4
   * - total
     - 487

M4 and M6 give 1/0.048 + 1/0.064 = 36.5 horizontal tracks a micron. We plan
on 60% of them, since the M6 straps take 14% of M6 and the spine flops'
pin access and the detailed router's detours need the rest, which leaves
21.9 usable tracks a micron. The 487 wires then need 22.3 um, so the trunk
is 22.464 um. The channel
between the rows carries only the upper row's 32 scan pins along the leg
and has 214 usable tracks.

Corner region
-------------

The eight K/V macros (fakeram_256x128, 16.72 x 84 um) stand in one row as
four mirrored pairs. The two macros of a pair are the even and odd slices
that one stream beat writes together. The left one is placed MY and the
right one R0, so both pin edges face the 8.064 um gap between them, which
holds the pair's read registers. The pairs follow the instance names, which
puts the K and V pairs of a half side by side.

The row is spread so that its 32 mW stay under 2.0 W/mm2, which needs
32 / 2.0 = 16,000 um2, or 190.5 um of the macros' 84 um height. The four
pairs take 166 um and the rest goes between them. The kit's grid dropped
1.3% at 1.6 W/mm2 with bumps every 50 um (*Kamsack-ABE design review*, R7).
Drop scales with the power density and with the square of the bump pitch,
so at 2.0 W/mm2 and 40 um we expect about 1.0%, inside the top's 1.7%
share. This is an estimate, since the
macros have a typical view only and the static drop has not yet been run on
a routed top.

The two Q/dO macros (fakeram7_64x256) form a mirrored pair at the top of the
corner region, centred under the vertical leg, since the load lane leaves
them for the tiles. The four FIFO macros (fakeregfile_64x64) are two
mirrored pairs at the notch's inner corner, beside the stream pins. The K/V
row starts 3.456 um above the trunk, and about 42 um of logic lies between it
and the Q/dO pair. Every macro has a 1.728 um keep-out, cut out of the rows.

Tiles
-----

Every tile is placed R0 or MY with its pin edge down, facing the channel or
trunk below it. A tile is mirrored when that brings the centroid of its load
and result pins nearer the feeder and collector in the corner region. With
the tile's result pins near its left edge and its broadcast pins on its
right half, this gives MY in the vertical leg and R0 in the horizontal leg. The rows beside the tiles, which no channel crosses, are cut
out, so no cell is stranded between a tile and the die edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
   * - notch, horizontal inner edge, from the inner corner
     - M5, M7
     - fabric_clk, fabric_rst_n, s_axis_tvalid, s_axis_tlast,
       s_axis_tdata[255:128], scan_in[70], scan_out[70]
   * - notch, vertical inner edge, from the inner corner
     - M4, M6
     - s_axis_tready, s_axis_tdata[127:0]
   * - bottom, centred on the K/V row
     - M5, M7
     - out_valid, out_ready, out_first, out_error, out_data, core_clk,
       core_rst_n, scan_en, scan_in and scan_out 64 to 69
   * - left, in the channel below each tile of the vertical leg
     - M4, M6
     - that tile's scan_in and scan_out
   * - bottom, below each tile of the lower row
     - M5
     - that tile's scan_in and scan_out, under the tile's own pins
   * - right, in the channel between the rows
     - M4, M6
     - scan_in and scan_out of the upper row

Neighbouring pins alternate layers and stand 0.096 um apart, and 0.192 um
on the notch's edges. Every pin lies wholly inside the die, since global
routing gives no room to a pin shape that would reach into the notch.

The detailed router takes the notch for wide metal of another net, so it
marks an end-of-line spacing and a short at every pin that ends on it,
526 markers for the 263 stream pins ("violations lie between ports or fixed
metal and a notch of the die, which counts as an obstruction ... No wire
mends them", DRT-9950). The notch holds no metal, and the sign-off's DRC
and routing checks pass these pins. Routing with the notch as an
obstruction and a window 0.072 um deep and wide in front of each pin's end
left no marker, but the router then drew M5 wire of one stream net inside
two windows, 0.036 um from the notch, which the sign-off's routing check
failed (*Make signoff from a clean clone*, third run). The route stage
therefore keeps the L as the die and the router's markers stand, listed in
``signoff/pending``.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - rails of the top's rows
   * - M5, M6
     - straps at 5.4 um over the top's rows, and the SRAM grids over the
       macros' M4 pins
   * - M7
     - VDD and VSS every 10.8 um over the whole die, into the tiles' M6 pins
   * - M8, M9
     - three straps of each rail under every bump, 4 um apart

The core grid's bumps stand every 40 um for each rail, VDD at (20 + 40i,
20 + 40j) and VSS at (40 + 40i, 40 + 40j) from the die's lower left corner.
The integrator places the block on that grid. A VDD and a VSS strap every
10.8 um take 20 of the 169 M7 tracks in that pitch, so 88% of M7 over the
tiles stays free for the spine. The vias from M6 to M7 use a cut pitch of 0.078 um and those from
M8 to M9 0.114 um, which keep them inside the deck's spacing.
``flow/top/bumps.py`` writes the feed points for the static drop check, one
on each M9 strap under each bump whose centre lies on the L, where that
strap lies on the L too. A VSS bump 2.2 um below the notch's lower edge
thus feeds our three straps under it. Counting only bumps that lay wholly
on the L left the strip under that edge fed from 40 um away, and the first
whole drop run read 4.1% on VSS at the stream FIFO's macros there.

Spine stages
------------

Each spine stage taps one tile. The placer is left to put the vertical
leg's stages in the channels, where it puts each one in the channel below
its own tile or the one below that. The horizontal leg's four stages are
fenced to the trunk during global placement, stages 4 and 5 below the left
column and stages 6 and 7 below the right one. Without the fence the placer
draws stage 4 into the corner region beside the feeder, and the broadcast
hop from stage 4 to stage 6 then spans about 300 um through ten buffers.
The upper row's stages stand beside their parents in the trunk, and their
buses climb over the lower tiles on M7 to the pins in the channel between
the rows, which is what the trunk's wire count above assumes. With stage 7
left in that channel, the buses between stages 6 and 7 met at tile 6's
lower left corner and overflowed there. The fences are removed before
timing repair, so that repair buffers may use the trunk as well.

Clock distribution
------------------

Every register of core_clk must see the clock at nearly the same time,
because the spine is a pipeline along both legs and each tile trades data
with the spine stage beside it. A tile's registers sit about 217 ps behind
its clk pin at SS, the mean of the insertion delays (199 and 236 ps) that
its slow view gives. The top's clock is built so that this delay is matched
by construction, not trimmed afterwards, by ``flow/top/clock_tree.tcl``,
which finds the port, the tiles, the stages and the registers by query.

core_clk enters on the bottom edge at x = 102.2 um, below the K/V row. A
root buffer there drives a buffered trunk to a hub at (79.6, 22.5), where
the vertical leg's line of clock pins meets the trunk channel of the
horizontal leg. From the hub one branch runs up the vertical leg, with a
node at each of the four tiles' clock pins (x = 79.6 um, in the channel
below each tile), and one runs right along the trunk channel, with a node at
the clock pins of tiles 4 and 6 and a hop up to tiles 5 and 7 in the
channel between the rows. No hop is longer than 110 um, so the long ones
get a repeater.

.. list-table::
   :header-rows: 1

   * - Branch
     - Hops (um)
     - Trunk buffers from the port
   * - hub
     - 45
     - 2
   * - vertical leg, tiles 0 to 3
     - 2 x 94.7, then 3 x 92.7
     - 4, 5, 6, 7
   * - horizontal leg, tiles 4 and 6
     - 2 x 90.4, then 2 x 70.6
     - 4, 6
   * - horizontal leg, tiles 5 and 7
     - 92.7 from the node below
     - 5, 7

That gives 13 trunk buffers (BUFx12), and both far ends, tiles 3 and 7,
are seven buffers from the port. Over the tiles the trunk can only use M7.

Each node feeds taps, one tap buffer (BUFx8) for each group of sinks. A
tile is a group of its own, with its tap at its clock pin on its own node.
Each spine stage's registers and clock gates form a group, and so do the
corner units (stager, feeder, collector, the core side of the stream input
and the reset pipeline). Such a group's tap sits at the centre of its
registers and is fed by the nearest node, since the placer often puts a
stage in the channel below the one of its own tile. The tree builder then
makes the leaf trees under the taps and nowhere else, so the trunk and the
taps stay as placed. It runs twice. The first run builds the trees behind
the 198 clock gates, and the second builds each tap's tree and balances
it against the delay behind its gates, which one run over all nets does
not do.

The taps are then padded. The flow measures the mean clock arrival at SS
of a sample of each group's registers (up to 48), counting a tile at its
clock pin plus 217 ps, and puts pad buffers (BUFx4) ahead of every tap
until its group reaches the latest group's arrival. The last pad of each
tap takes the size, BUFx2 to BUFx6f, that comes nearest. A tile and the
stage beside it hang on the same or the next node, and pads make up the
difference, so both see the clock at the same time by construction. The
trunk, taps and pads are then held through the repairs.

We expect the far tiles, seven trunk buffers of about 65 ps at SS plus
217 ps, to set the target near 650 ps, and the corner units, fed from the
hub, to need the most pads. The figures that the flow gave stand in the
run record of the clock trunk.

Each SRAM clock pin gets a BUFx4 of its own next to it, fed from the leaf
of the nearest register of its clock, so a macro is clocked a buffer after
the registers around it. fabric_clk clocks only the stream input's write
side in the corner, and the tree builder gives it a stock tree.

Release 1.3 keeps this trunk's root, hub and nodes, and builds them with
``flow/top13/clock_tree.tcl`` (BUFx16f repeaters at most 200 um apart).
The delay that balances the groups no longer sits ahead of each tap. The
corner, the SRAMs, stages 0 and 4 and tiles 0 and 4 share one delay on
the hub's branch, each other tile shares its node's delay with its own
stage, and whatever every group needs sits between the root and the hub,
set to keep the corner at release 1.2's arrival. Only a group's last
difference to its branch partners is its own. The leaf trees and clock
gates of core_clk are LVT. The figures and the reasons are in the
specification (*Kamsack-ABE specification*, release 1.3).

Scan
----

The top's own flops form chains 64 to 69 on core_clk and chain 70 on
fabric_clk, so no chain mixes clocks. They are stitched once the clock tree
is built, leaf by leaf, and each chain runs out from its scan_in pin and
back to its scan_out pin, since its last flop drives that port in
functional mode too. The 8,161 core flops give five chains of 1,360 and one of 1,361,
and the 885 fabric flops one chain, all under the limit of 1,500.

Results
-------

These come from ``make top-global-route`` at commit 9235744, with the
tile's placed abstract and its timing model at SS, and ideal clocks. Timing
is at SS with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after synthesis (tile excluded)
     - 19,680, 9,012 of them flops
   * - largest units (cells)
     - collector 3,852, stager 3,406, stream input 2,601, feeder 2,582,
       spine 3,811 over its eight stages, top-level logic 3,420
   * - setup WNS and TNS, placement estimate
     - +64.0 ps, 0
   * - setup WNS and TNS, global-route estimate
     - +57.0 ps, 0
   * - hold WNS, placement and global-route estimates
     - +5.1 ps, +2.9 ps
   * - global-route overflow, every channel
     - 0
   * - utilization of the top's own rows
     - 56.9%
   * - scan chain lengths
     - 1,360 (five chains), 1,361 and 885

The worst setup paths at global route are inside the feeder's divider. The
worst hold paths are the stream inputs into the unpacker, which is why
placement repairs hold with 5 ps in hand. The tightest spot of the global
route lies in the trunk at the right end of the left column's stages, at
119% of what detailed routing can fill, and 0.8% of the die is above 100%.

On the placed DEF, the early sign-off run passes its lock, placement,
constraint and exception checks, and sign-off's placement, size, structure,
grid, macro and crossing checks pass as well. The floorplan check passes
every item but the routing layers, because it holds the M9 supply pins to
the M7 limit of the signal routing. Clock tree, detailed routing and the
static drop have not been run on the top yet.
