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

What is open
------------

The tile's leakage recovery did nothing on this run. The route stage left
the worst setup at SS at +11.41 ps, on ``u_softcap.u_exp.base_y[1]`` to
``lookup_square[10]``, a functional path and not a scan link. That is below
the recovery's 20 ps margin, so every batch was undone (``swapped 0``), and
leakage stayed at 339.4 uW against 265.3 uW in 1.0. The Vt mix still meets
the specification's limits. The first, unfolded run of the tile reached
+20.57 ps before recovery, 280.2 uW after it and 86.8% RVT. Its views,
though, left the top at −5.93 ps setup (``scan_out[45]`` from tile 5) and
−16.02 ps hold (``scan_in[47]`` into tile 5). Setup at the tile's route
stage needs to get back above the recovery margin before this change can
be released.

Of the sign-off, only the tile's slack check was run (``signoff run
signoff/kab_tile.toml --only slack``, four threads, on this run's recovered
tile). It passed all 30 items with setup +16.66 ps and hold +10.21 ps,
against +25.2 ps and +7.75 ps in the 1.0 sign-off::

    PASS  slack        30 of 30 items passed, 197 s
    figures: period_ns=0.9009 setup_slack_ns=0.01666 hold_slack_ns=0.010206

The rest of the tile's sign-off and all of the top's were not run, and
neither were flat timing, the clock-port check, the hand-off views or CI.
