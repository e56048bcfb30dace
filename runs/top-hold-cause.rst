Top hold buffers by cause
=========================

The routed top of release 1.0 (commit d4ebbd6) holds 10,558 hold buffers,
3,441 from the clock stage (10 ps margin) and the rest from the route
stage (20 ps margin). This record finds which paths take them and why, on
the 1.0 clock stage of the release layout, run again at 4 threads.

Which endpoints take the buffers
--------------------------------

Each hold cell of ``build/top/route/routed.def`` was followed through
further hold cells, buffers and inverters to the pins that it feeds, and
counted by the group of those pins (a cell that feeds several pins is
shared out among them).

=====================================================  ============  =========
Capture pins                                           Hold cells    Pins
=====================================================  ============  =========
spine stage registers, D                               2,780         1,247
scan links (SI), spine stages                          2,123         963
scan links (SI), collector                             1,779         1,657
scan links (SI), stager, feeder and stream unpacker    1,414         1,080
fabric registers of the stream unpacker, D             689           433
fabric FIFO and staging macros, write data             936           643
collector registers, D                                 336           872
combinational inputs, stager and unpacker              299           1,248
tile inputs, other macro pins, ports and the rest      202           about 200
=====================================================  ============  =========

Scan links take 5,316 cells. The largest functional group is the spine's
own registers (2,780), then the collector and the fabric side.

Hold paths before repair
------------------------

A copy of the clock stage cut short after the tap padding and the tile
balance (scratch script, not committed) timed the top with propagated
clocks and placement wires, before design repair and hold repair. At FF,
5,974 endpoints are below 20 ps of hold slack, 3,722 of them on SI pins.
Of the 2,252 others, 726 fail outright (696 of these on the fabric side),
1,213 are below the clock stage's 10 ps and the rest below the route
stage's 20 ps. Medians of the core clock's paths off SI pins, in ps:

================  =========  =====  ==========  =====================  ======  ==========
Launch, capture   Endpoints  Slack  Skew after  Of it, derate on the   Data    Uncommon
                                    CRPR        uncommon clock path    delay   clock path
================  =========  =====  ==========  =====================  ======  ==========
stage 0, corner   739        13.1   40.0        23.9                   60.2    479
stage, stage      612        13.1   31.8        18.4                   52.4    369
corner, SRAM      45         7.2    31.7        23.4                   93.1    469
corner, stage     23         11.4   39.2        25.7                   58.6    517
corner, corner    23         11.3   25.8        5.2                    46.7    104
================  =========  =====  ==========  =====================  ======  ==========

The skew is the capture register's clock arrival less the launch
register's, with the derate on both, less the reconvergence credit. The
derate part is the skew less its nominal value, taken by removing the
early 0.95 and late 1.05 factors from each side's arrival below the common
point. Stage 0 to corner is the result hop from ``g_spine[0]`` into the
collector, and the stage to stage paths are the result, K, V and load
chains between neighbouring stages. A typical one::

    Startpoint: g_spine[0].u_stage.g_result[2].p[0]$_DFF_P_
    Endpoint:   u_collector.g_tile[2].g_entry[5].pair[0]$_DFF_P_/D
    launch clock 334.5, capture clock 394.3, common to clock_trunk_2/Y (129.3 late)
    clock reconvergence pessimism -14.7, data 55.6, slack 4.2

Between groups the common clock ends at the trunk node. From there each
side runs through its own pads, tap, leaf tree and gate tree, 370 to
520 ps of uncommon path at FF, so the 5% derate costs 18 to 26 ps of the
median path's hold. The nominal skew that is left, 12 to 16 ps, comes from
the spread inside the leaf and gate trees: the paths that fail start at
early registers and end at late ones. The data hops are short, 50 to
60 ps. The skew between the taps' mean arrivals is small, since the pads
bring every group within a few ps of the target (``groups.txt`` of the
clock stage). The tile's timing view is in 22 paths only (the corner's
scan and load paths into a tile, and a tile's result into its stage).

The 107 ps of register skew quoted for 1.0 is the spread over all
registers. The hold paths see only the part of it that falls between two
neighbouring groups, and the derate on the long uncommon path weighs more
than that skew. On the fabric side, most of the failing endpoints are the
FIFO macros' write data, whose views ask 50 ps of hold, and the stream
input's paths into the unpacker.

So the core side's functional hold buffers come from the derate on long
uncommon clock paths between neighbouring groups, which design review
finding R20 left open as a margin item, together with the short hops
across the spine. Most of these paths lie between 10 and 20 ps (1,032 of
the core side's 1,464 below 20 ps), so the route stage's margin, not the
constraint, decides their buffers.

Fix tried: shared pad chains
----------------------------

Groups hanging on one trunk node (the corner, stage 0, stage 1 and the
SRAMs on the hub, stages 4 and 5, stages 6 and 7) were given a pad chain
in common at the node before each was padded on its own.

The first form shared the pads after padding. The shared pads then drove
up to four long wires, which put the hub's groups 50 to 100 ps late, tiles
0 and 1 at −32.4 and −72.8 ps from their partners at SS, and setup at
−29.3 ps. The second form built the chain first from the pad step's first
guess, which was too long (ten pads on stages 4 and 5, 80 to 100 ps
late). It also padded the tiles from arrivals read before the trunk's load
changed, and stopped on a pad that the tile balance had removed.

The third form grows the chain pad by pad while the latest group on the
node still lacks three pads, reads every group again and pads each from
there. The first shared pad carries the long wire to the groups and
measured about 45 ps, so each node shared one pad only.

=======================================  ================  ===============
Clock stage                              1.0 (d4ebbd6)     one shared pad
=======================================  ================  ===============
hold buffers added                       3,441             2,864
clock trunk, taps and pads               97                80
setup WNS at SS, ps                      −1.73             −12.28
worst hold at FF, ps                     +10.00            +10.00
tile 0 against its partners, SS and FF   +22.3, −21.7      +20.2, −19.7
largest tile error, SS and FF            +22.3, −21.7      +20.2, −19.7
=======================================  ================  ===============

One shared pad took 577 hold buffers (17%) off the clock stage and left
every tile within 27 ps, with tile 0 further from the limit. But setup at
the stage fell from −1.73 to −12.28 ps, on the shift mode's paths from
tile 5's clock pin to ``scan_out[45]`` and ``scan_out[46]``, which were
not investigated. The change is not kept. The route stage, routing and
sign-off were not run on it, so its effect on the route stage's 7,117
hold buffers is unknown.

A chain that reaches further down needs the shared chain's last pad near
the groups' taps (or a stronger first pad at the node), and the trunk's
arrivals read again after it. That, and the scan_out paths, are the next
step.

The route stage's 20 ps
-----------------------

The margin has two causes in the specification (hold margin). The first,
sign-off reading the top's worst hold 8.2 ps below the route stage, was
measured on commit 66586f9. On the release layout the two agreed: the
route stage read +12.38 ps and the sign-off +12.5 ps (*Top clock trunk*,
final layout). The second still holds: flat timing read +7.81 ps against
the top's +12.5 ps, 4.7 ps apart, within the 6 ps stated. The route
stage repairs hold on global-route wires, which adds a few ps of its own.
A margin of about 10 ps, as the clock stage keeps, would still cover
those gaps, and would spare most of the 1,032 core and 2,288 scan
endpoints that lie between 10 and 20 ps before repair. No run
with a lower margin was made here, so that figure is untested.

Not run or not checked
----------------------

The routed top, sign-off and flat timing were not run on any trial. The
hold figures before repair rest on placement wires. The derate split is
an estimate from the arrivals, not a timer run without derate. The scan
links were not analysed further.
