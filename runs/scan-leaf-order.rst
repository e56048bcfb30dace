Scan chains in clock-leaf order
===============================

Release 1.0 stitched the chains by location right after the first global
placement. A flop's QN drove the next flop's SI directly, and wherever two
neighbours sat on different clock leaves, the skew between the leaves made
the link fail hold at FF. Hold repair then put buffers on those links. On
the 1.0 build, ``flow/common/cell_growth.py`` now counts 3,065 of the
tile's 3,895 hold buffers and 5,290 of the top's 10,558 on scan links (a
hold cell whose output reaches SI pins alone, through buffers and hold
cells only).

Change
------

SI stays open through placement, and the chains are stitched in the clock
tree stage once the tree is built. At the top that is after the trunk, the
leaf trees, the tap padding and the tile balance, and before
``repair_design`` and the timing repairs, so that hold repair sees the
final links. Flops are grouped by the clock net on their CLK pin, and a
chain walks a group's flops by nearest neighbour before it moves on to the
next group, so most links join two flops on one leaf buffer or clock gate.

A chain's last flop also drives its scan_out port in functional mode. A
first run cut one nearest-neighbour path over all the leaves into equal
chains, and its ends landed up to 574 um from the top's ports. The top's
clock-tree stage then read −675.7 ps on ``g_spine[3].u_stage.bc_v_out[28]``
to ``scan_out[66]``. The chains are therefore folded. Leaves are shared out
in order of x at the tile, whose ports stand in a row on the bottom edge,
and in order of angle around the ports at the top, where each clock's
ports lie together. Each chain runs out from its scan_in port through one
half of its share and back to its scan_out port through the other. New
port buffers for scan_in and scan_out are added at stitching, since
placement buffers only ports with loads. At the top they go beside the
chain's ends, because two placed at the notch among the stream's pins left
``s_axis_tdata[165]`` and ``[167]`` shorted after routing in the first run.

A link still below the 10 ps hold margin after stitching gets one HB cell
ahead of its SI pin, the smallest of HB1 to HB4 that meets the margin. This
happens before the general hold repair. The tile got 177 such cells
(160 HB1, 15 HB2, 2 HB3) and left no link below the margin. The top got 240
(172 HB1, 45 HB2, 12 HB3, 11 HB4) and left 3 links for the general repair.

The floorplan check now traces the chains in the clock-tree DEF
(``--chains-def``), while utilization and the rest stay on the placed DEF.

Results
-------

All figures come from ``make tile-flow tile-check scan-tile
tile-equivalence THREADS=4`` and then ``make top-flow top-check scan-top
top-equivalence THREADS=4`` at commit 84586f0, with the top reading the new
tile's views. "Before" is the 1.0 build (release commit d4ebbd6) read
from its DEFs and stage summaries. Hold buffers and cells are counted in
the recovered DEF without taps and fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - hold buffers on scan links
     - 3,065
     - 310
     - 5,290
     - 956
   * - hold buffers in all
     - 3,895
     - 1,547
     - 10,558
     - 5,505
   * - cells as placed, without taps and fill
     - 48,586
     - 46,385
     - 46,330
     - 38,353
   * - route stage, setup WNS at SS (ps)
     - +14.18
     - +11.41
     - +12.79
     - +30.01
   * - route stage, worst hold (ps)
     - +10.00
     - +10.18
     - +12.38
     - +11.72
   * - recovered, setup WNS at SS (ps)
     - +20.01
     - +11.55
     - +12.79
     - +20.02
   * - recovered, leakage at SS (uW)
     - 265.27
     - 339.41
     - 662.7 (own cells)
     - 633.9 (own cells)
   * - Vt mix after recovery (RVT, LVT, SLVT)
     - 87.6%, 6.6%, 5.8%
     - 69.5%, 20.9%, 9.6%
     - 96.5%, 0.4%, 3.0%
     - 96.2%, 0.3%, 3.5%
   * - chains and lengths
     - 8 of 1,216 to 1,217
     - 8 of 1,216 to 1,217
     - 6 of 1,360 to 1,361, fabric 885
     - 6 of 1,360 to 1,361, fabric 885

The top also lost the 6,415 setup repair buffers that placement had added
in 1.0, where the chains already existed and their links to far scan ports
were timed. Scan shift passed on all 64 tile chains and the top's seven,
both netlists are equivalent to the RTL (exit 0), and the floorplan check
gave 0 failed at both levels::

    PASS  scan chains: 8 chains of [1216, 1216, 1216, 1216, 1216, 1216, 1216, 1217], 9729 scan flops; []
    PASS  scan chains: 7 chains of [1360, 1360, 1360, 1360, 1360, 1361, 885], 9046 scan flops; []

The checks were seen to fail. The floorplan check, given a clock-tree DEF
with one SI taken off its net (``tests/cases/checks/chain_cut.sed``),
reported ``chain 5 forks or ends after 196 flops``. The cell count stopped
on a DEF without NETS and on one with an unreadable net
(``tests/cases/checks/cell_growth_*.def``).

Recovery and integration
------------------------

On the first folded run the tile's leakage recovery did nothing. The route
stage left the worst setup at SS at +11.41 ps, on
``u_softcap.u_exp.base_y[1]`` to ``lookup_square[10]``, a functional path
and not a scan link, and the recovery undid every batch that left the
design below its 20 ps margin (``swapped 0``, 339.4 uW at SS). The tile's
recovery now takes the top's rule: a batch may not take the worst setup
below the margin or below the routed tile's own worst, whichever is lower.
It then swapped 7,999 cells (253.9 uW at SS).

With that tile, the top's route stage read −12.05 ps on tile 5's
``scan_out[7]`` to the top's ``scan_out[47]``: the tile's recovery had
moved its scan output buffers to RVT, and the tile's own 540 ps output
budget does not see the top's buffers after the pin. The tile's recovery
therefore keeps the cells on the paths to its scan outputs (8 cells), and
the top's route stage then read +27.96 ps.

That run also tried a hold margin of 10 ps in place of 20 at the top's
route stage and recovery. Flat timing across the tiles failed it. Hold at
FF read −3.66 ps on ``s_axis_tdata[27]`` into
``u_stream_in.u_unpacker.spare_data[27]``, 11 ps below the route stage,
and setup at SS −1.62 ps on ``scan_in[65]`` into
``u_stager.u_kv_buffer.read_k[30]/SI``, whose port buffer hold repair had
turned into an HB2xp67. The margin went back to 20 ps, and the top's new
scan port buffers are now held through the repairs like the other port
buffers. Two builds of the top from placement, with and without the held
buffers, both passed flat timing, and the one with them was kept.

=====================================  ============  ============
Flat timing, top with every tile       margin 10 ps  margin 20 ps
=====================================  ============  ============
setup at SS, func                      −1.62         +4.46
hold at FF, func and shift             −3.66         +4.36
=====================================  ============  ============

Figures of the kept build (commit 847728d, four threads), from the stage
summaries and ``flow/common/cell_growth.py`` on the recovered DEFs:

==========================================  ===========  ===========  ===========  ===========
Figure                                      Tile 1.0     Tile 1.1     Top 1.0      Top 1.1
==========================================  ===========  ===========  ===========  ===========
hold buffers on scan links                  3,065        310          5,290        1,070
other hold buffers                          830          1,237        5,268        3,953
cells as placed, without taps and fill      48,586       46,385       46,330       35,326
setup at SS, route stage (ps)               +14.18       +11.41       +12.79       +30.48
hold, route stage (ps)                      +10.00       +10.18       +12.38       +11.71
setup at SS after recovery (ps)             +20.01       +11.56       +12.79       +20.33
leakage at SS, own cells, after (uW)        265.3        253.9        662.7        678.8
leakage at TT, own cells, after (uW)        35.3         33.5         92.3         94.5
Vt mix after recovery (RVT, LVT, SLVT)      87.6, 6.6,   86.7, 7.4,   96.5, 0.4,   95.9, 0.2,
                                            5.8          5.9          3.0          3.9
==========================================  ===========  ===========  ===========  ===========

The scan shift and four-state checks, the floorplan checks, the tile clock
ports (tile 0 at +15.8 ps at SS and −23.1 ps at FF, against +25.2 ps in
1.0), the top's equivalence check and flat timing passed on this build in
the main checkout. The top's own cells leak 16 uW more at SS than in 1.0,
although the block's own cells leak 75 uW less (8 x 253.9 + 678.8 against
8 x 265.3 + 662.7). The recovery stage's power reports put the rise in
the top's clock network, which leaks 572.1 uW at SS against 544.9 uW in
1.0: it holds 80 more clock-tree buffers, 46 of them SLVT, and the recovery
keeps clock cells at their flavor. The top's other cells fall from 117.8 to
106.7 uW. ``signoff/pending`` lists it.
