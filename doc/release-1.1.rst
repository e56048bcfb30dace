Kamsack-ABE release 1.1
=======================

Release 1.1 recovers area and power on the frozen RTL of release 1.0 and
on the same outlines, and closes the open points of the 1.0 hand-off. The
RTL, the testbench, the constraints' budgets and the floorplan are those of
1.0. What changed is where the layout adds cells, the tile's leakage
recovery, and the way the hand-off views are written.

Release commit
--------------

The release is commit 81aa067. A clean clone, beside the specification's
locked limits and testbench, was signed off with ``make signoff
SIGNOFF_FLAGS=--release`` (*Make signoff from a clean clone*, seventh run,
in ``runs/``): SIGNOFF PASS for ``kab_tile`` (28 passed) and for
``kamsack_abe`` (30 passed, levels judged, lock and record compared), and
every project check passed, flat timing and the hand-off read-back among
them. The run began at b31ff58 and took 847728d and 81aa067 on the way, as
its record says, and every stage whose inputs changed was built again. The
commits after 81aa067 change only the routed-flow gate of CI, the
documents and the run records.

What changed from 1.0
---------------------

Scan chains in clock-leaf order
   The chains are no longer stitched by location after the first global
   placement. They are stitched once the clock tree is built, leaf by leaf,
   so that a link joins two flops on one leaf buffer or clock gate, and a
   link that still misses hold gets one delay cell sized to its shortfall.
   Each chain runs out from its scan_in pin and back to its scan_out pin,
   because its last flop drives that port in functional mode too. Hold
   buffers on scan links fell from 3,065 to 310 a tile and from 5,290 to
   1,070 at the top (*Scan chains in clock-leaf order* in ``runs/``). The
   top's placement no longer times chains to far scan ports, and its setup
   repair, which added 6,415 buffers in 1.0, adds none.

Tile leakage recovery
   A batch may not take the worst setup below 20 ps or below the routed
   tile's own worst, whichever is lower, as at the top. The cells on the
   paths to the tile's scan outputs keep their flavor, because those paths
   continue through the top's buffers to its own ports.

Top scan port buffers
   The scan ports' buffers, which stitching now adds, are held through the
   repairs like the other port buffers.

Hand-off views
   The mode constraints of the hand-off stand alone, one file a mode and
   corner, with each port budget's reference register named, and the
   read-back refuses a file that sources anything. The GDS header carries
   the commit's time, so two builds of one commit give the same checksum.
   The router's hold of −6.12 ps at TT, seen while the top's TT view was
   written, and the tile view's early reading of ``scan_in[3]`` are traced
   in *Kamsack-ABE integration notes*.

Kept as in 1.0, after trials
   The top's route stage keeps 20 ps of hold margin, since a trial at 10 ps
   failed flat timing (*Kamsack-ABE specification*, hold margin). The top's
   setup repair at placement and its design repair stay as they were,
   since no limited form of them kept setup (*Top repair buffers* in
   ``runs/``), and the clock structure stays as it was (*Top hold buffers
   by cause*).

Figures of both releases
------------------------

The release 1.1 figures come from its make signoff run (seventh run in
*Make signoff from a clean clone*), the cells and leakage from the
recovery stages and ``flow/common/cell_growth.py`` on the same layout.
Release 1.0's come from its own notes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.0
     - Tile 1.1
     - Top 1.0
     - Top 1.1
   * - cells as placed, without taps and fill
     - 48,586
     - 46,385
     - 46,330
     - 35,326
   * - hold buffers on scan links, other
     - 3,065, 830
     - 310, 1,237
     - 5,290, 5,268
     - 1,070, 3,953
   * - setup at SS, func
     - +25.2 ps
     - +16.7 ps
     - +27.5 ps
     - +17.1 ps
   * - hold at FF, func and shift
     - +7.8 ps
     - +10.4 ps
     - +12.5 ps
     - +3.6 ps
   * - setup at SS, shift
     - +5,703 ps
     - +5,755 ps
     - +486.3 ps
     - +475.3 ps
   * - flat timing, setup at SS and hold at FF
     - −
     - −
     - +12.35, +7.81 ps
     - +5.99, +3.67 ps
   * - tile clock ports, worst tile against its partners
     - −
     - −
     - +25.2 ps (tile 0, SS)
     - −23.1 ps (tile 0, FF), +15.8 ps at SS
   * - Vt mix, RVT, LVT, SLVT
     - 87.6, 6.6, 5.8%
     - 86.7, 7.4, 5.9%
     - 96.5, 0.4, 3.0%
     - 95.9, 0.2, 3.9%
   * - leakage of own cells at SS, after recovery
     - 265.3 uW
     - 253.9 uW
     - 662.7 uW
     - 678.8 uW
   * - leakage of own cells at TT, after recovery
     - 35.3 uW
     - 33.5 uW
     - 92.3 uW
     - 94.5 uW
   * - power at the sustained workload, TT
     - 13.46 mW
     - 13.26 mW
     - 173.3 mW, the block
     - 172.4 mW, the block
   * - static IR drop, worst rail
     - 0.17%
     - 0.22%
     - 1.54%
     - 1.49%
   * - utilization, routed and recovered
     - 71.5%
     - 70.2%
     - −
     - −

The block as placed falls from 435,018 to 406,406 cells, and its own
cells' leakage at SS from 2,785 to 2,710 uW.

Open rows
---------

``signoff/pending`` holds four rows. None is a sign-off check.

``mutant_qdo_clock`` and ``route_drc_top``
   As in release 1.0.

``cells_as_placed``
   The block as placed is 406,406 cells against the aim of 397,000. What
   remains is the tile's own setup and hold repair, about 4,300 cells a
   tile, and the top's design repair of its select nets and tile buses.

``leakage_top``
   The top's own cells leak 678.8 uW at SS against 662.7 uW in 1.0. The
   rise is in its clock network (572.1 against 544.9 uW), which holds 80
   more clock-tree buffers that the recovery keeps at their flavor, while
   the block's own cells leak 75 uW less.

Rebuilding the views
--------------------

The views are never committed. From a clean clone of a release commit,
with the installed tools that ``tools/README.rst`` lists::

    make signoff SIGNOFF_FLAGS=--release

builds both levels to GDS, writes the hand-off views into
``build/handoff``, signs off both levels and runs the project's checks, the
views' read-back last. ``make handoff`` alone builds the views. Release
1.0 is rebuilt the same way from a clone of its release commit, d4ebbd6;
its GDS headers then carry the time of writing, so only the two GDS files
differ from its manifest. Release 1.1's GDS files carry the time of the
commit that was checked out when they were written (``SOURCE_DATE_EPOCH``
overrides it), so a clean clone of the release commit gives the checksums
of the release manifest.

The hand-off's constraints are now one file a level, mode and corner
(``kab_tile_func_SS.sdc`` and so on), in place of one file a mode.
