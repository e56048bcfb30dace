Kamsack-ABE runs
================

Each row is a run that decided something. Slack is at SS with 5% OCV and
the clock uncertainty, in ps. Placement and global-route figures use ideal
clocks and estimated wires, routed figures come from the sign-off's
extraction. Macro timing rests on typical-only views with a 10% derate, so
every top-level figure is an estimate. A dash means the stage did not give
the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `Tile first synthesis`_
     - first full soft-cap unit
     - kab_tile
     - synthesis
     - −150 (estimate)
     - −891
     - −
     - −
     - −
     - 6,086 cells, 7,047 with scan
   * - `Tile placed and routed`_
     - 9235744
     - kab_tile
     - routed, GDS, sign-off
     - +30.1 (extracted)
     - 0
     - +7.8
     - 0
     - 0
     - 10,893 die, 68% placed
   * - `Top, four core chains`_
     - 9f79cfd
     - kamsack_abe
     - global route
     - +15
     - 0
     - −0.05
     - 0
     - −
     - 482.112 x 556.416 L
   * - `Top placed on the tile outline`_
     - 9235744
     - kamsack_abe
     - global route
     - +57.0
     - 0
     - +2.85
     - 0
     - −
     - 482.112 x 577.152 L, 46.1% notch

   * - `CI from a clean clone`_
     - 377dd09
     - both
     - tile routed and merged, top at global route
     - tile +14.2 routed, top +57.0
     - 0
     - tile +10.0, top +2.85
     - 0
     - 0
     - tile 42,074 cells at 71%, top 19,680 cells

   * - `Tile sign-off`_
     - 9235744, sources 4217ada
     - kab_tile
     - sign-off, SIGNOFF PASS
     - +30.1
     - 0
     - +7.8
     - 0
     - 0
     - 7,428 cells, 10,893 die

   * - `Tile leakage recovery`_
     - dcc7f4a
     - kab_tile
     - recovered to 88% RVT, sign-off, SIGNOFF PASS
     - +12.6
     - 0
     - +7.8
     - 0
     - 0
     - 7,428 cells, 10,893 die

   * - `Top clock tree and routing`_
     - 78470af
     - kamsack_abe
     - routed M2 to M7, GDS
     - +43.8 (sign-off, extracted)
     - 0
     - +0.06 at FF
     - 0
     - 526 router markers at the notch, 0 in the sign-off's check
     - 6,204 cells um2, 43,539 cells, 21.4% of free rows

   * - `CI from a clean clone`_
     - 39a9ea0
     - both
     - both routed to GDS, 18 of 18 steps in 35 min
     - tile +20.0 stage, top +24.6 stage
     - 0
     - tile +8.2, top +8.3 (stage)
     - 0
     - tile 0, top 526 (listed)
     - −

   * - `Make signoff from a clean clone`_
     - c133800, route from 78470af
     - both
     - whole sign-off twice: tile PASS; top FAIL on gatesim, drc, lvs and
       record, then on record alone
     - tile +25.2, top +43.8
     - 0
     - tile +7.75, top +0.06
     - 0
     - top drc 4 markers, then 0
     - tile 7,428, top 6,204 cell um2

   * - `Top clock trunk`_
     - 5a120c7
     - kamsack_abe
     - routed (flow's reading)
     - +3.10
     - 0
     - +11.81
     - 0
     - 0
     - 42,406 cells, 8 tiles within 27 ps of their partners

   * - `Top clock trunk`_, final layout
     - a0030dd
     - kamsack_abe
     - routed, partial sign-off
     - +34.9 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 526 router markers at the notch, sign-off routing clean
     - 46,330 cells, tiles +2.0 to +25.2 ps at SS

   * - `Make signoff from a clean clone`_, fourth run
     - a0030dd
     - both
     - GDS, whole sign-off, SIGNOFF PASS at both levels
     - tile +25.2, top +34.9
     - 0
     - tile +7.75, top +12.5
     - 0
     - 0 in the sign-off
     - tile 7,428, top 7,231 cell um2

   * - `Leakage recovery at both levels`_
     - a3dfd60, top d4ebbd6
     - both
     - recovered: tile 87.6% RVT, top 96.5% RVT; partial sign-off of the top
     - tile +20.0 (stage), top +27.5 (sign-off)
     - 0
     - tile +8.2 (stage), top +12.5 (sign-off)
     - 0
     - −
     - leakage at SS, own cells: tile 371.7 to 265.3 uW, top 755.5 to 662.7 uW

   * - `Make signoff from a clean clone`_, fifth run
     - d22c9a8
     - both
     - release bars: SIGNOFF PASS at both levels; flat timing FAIL after the
       top's first recovery
     - tile +25.2, top +21.3; flat −14.28
     - 0
     - tile +7.75, top +12.5
     - 0
     - 0 in the sign-off
     - top 96.9% RVT

   * - `Hand-off views and their read-back`_
     - d054cd7
     - both
     - hand-off views of the recovered layout, read back
     - tile +20.21, top +19.98 (read-back)
     - −
     - tile +8.18, top +11.02 (read-back)
     - −
     - −
     - 20 views, 455 MB

   * - `Make signoff from a clean clone`_, sixth run (release)
     - d4ebbd6
     - both
     - release bars: SIGNOFF PASS at both levels, every project check
       passing, hand-off views read back
     - tile +25.2, top +27.5; flat +12.35
     - 0
     - tile +7.75, top +12.5; flat +7.81
     - 0
     - 0 in the sign-off
     - tile 87.6% and top 96.5% RVT

   * - `Make signoff from a clean clone`_, seventh run (release 1.1)
     - 81aa067
     - both
     - release bars: SIGNOFF PASS at both levels, every project check
       passing, hand-off views read back
     - tile +16.7, top +17.1; flat +5.99
     - 0
     - tile +10.4, top +3.6; flat +3.67
     - 0
     - 0 in the sign-off
     - tile 46,385 and top 35,304 cells placed; 86.7% and 95.9% RVT

   * - `Top repair buffers`_
     - 9f870e3, trials uncommitted
     - kamsack_abe
     - placement trials A to H; D routed and recovered, setup missed, no
       change landed; 1.0 rebuilt, partial sign-off (electrical, slack)
     - D: +41.36 placed, −20.86 routed; 1.0 rebuilt: +12.79 routed,
       +27.5 (sign-off)
     - D: −30.22 routed; 1.0: 0
     - D: +11.70; 1.0 rebuilt: +12.38 (stage), +12.5 (sign-off)
     - not run
     - −
     - D 42,146 cells routed against 46,330
   * - `Top hold buffers by cause`_
     - d4ebbd6
     - kamsack_abe
     - clock stage, hold before repair; shared pads tried, not kept
     - −1.73 (clock stage); −12.28 with one shared pad
     - −1.73; −27.12
     - +10.00 (clock stage); 3,441 hold buffers, 2,864 with one shared pad
     - −
     - −
     - −
   * - `Scan chains in clock-leaf order`_
     - 84586f0
     - both
     - recovered, scan shift, equivalence, floorplan check; no sign-off
     - tile +11.41, top +30.01 (route stage)
     - 0
     - tile +10.18, top +11.72 (route stage)
     - −
     - −
     - hold buffers: tile 3,895 to 1,547, top 10,558 to 5,505; tile
       leakage not recovered (339.4 uW)
   * - `Make signoff from a clean clone`_, eighth run (release 1.2)
     - 19cd6ba
     - all four
     - clean clone to GDS, views, whole sign-off of both releases (all PASS), every check
     - tile +16.67, top +17.29 (ECO'd)
     - 0
     - tile +10.39, top +3.62 (FF)
     - −
     - top 526, listed (notch)
     - hand-off checksums equal across two clean builds
   * - `The sliding-window ECO`_, tile
     - b2a1cf2
     - kab_tile_eco
     - ECO on the recovered tile, GDS, whole sign-off (PASS, 28 passed)
     - +16.67
     - 0
     - +10.39 (FF)
     - −
     - 0
     - 7,314 um2 of cells, 193 added, 34 removed, 0 moved
   * - `The sliding-window ECO`_, top
     - b2a1cf2
     - kamsack_abe_eco
     - ECO on the recovered top, GDS, whole sign-off (PASS, 30 passed, levels judged)
     - +17.29
     - 0
     - +3.62 (FF)
     - −
     - 526, listed (notch)
     - 478 added, 165 removed, 0 moved; flat timing +4.39 setup, +3.67 hold

   * - `Release 1.3 core clock trials`_
     - a213b0d
     - kamsack_abe_13
     - routed, recovered, GDS, whole sign-off in the main checkout (FAIL: slew on scan_en, port skew 46.1 ps)
     - +27.06
     - 0
     - +7.69 (FF)
     - 0
     - 526, listed (notch)
     - 36,078 cells as placed; flat timing +1.88 setup, +0.22 hold

   * - `Make signoff from a clean clone`_, tenth run
     - b63a864
     - kamsack_abe_13
     - release run: 1.1 and 1.2 PASS; 1.3 top FAIL (clocks: port skew 46.0 ps), 30 passed
     - +28.31
     - 0
     - +7.69 (FF)
     - 0
     - 526, listed (notch)
     - 36,085 placed; flat timing −0.14 setup, +7.63 hold

   * - `Make signoff from a clean clone`_, eleventh run
     - c085bf8
     - kamsack_abe_13
     - release run: 1.1, 1.2 and the 1.3 top SIGNOFF PASS (31 passed); project checks: hand-off read-back and hold-buffer target FAIL, listed
     - +27.03
     - 0
     - +7.69 (FF)
     - 0
     - 526, listed (notch)
     - 36,085 placed; port skew 37.6 ps; flat timing +9.43 setup, +7.68 hold (top register reference)

   * - `CI from a clean clone`_, five lanes
     - 024acdb
     - all
     - ``.ci/run``: 47 of 47 steps passed in 1,123 s, 11 GB in build/
     - −
     - −
     - −
     - −
     - −
     - −

   * - `Release 1.3 core clock trials`_, N and Q
     - e5087c3 with the trial patch
     - kamsack_abe_13
     - clock stage to repair stage: far branches' pads sized for FF, SRAM lead (not kept: setup into tile 7)
     - +8.62, +2.50 (route)
     - 0
     - +13.18, +2.96 (route)
     - 0
     - −
     - functional hold buffers 4,204 and 4,126 (release 4,671)

   * - `Release 1.3 core clock trials`_, S
     - e5087c3 with the legs patch
     - kamsack_abe_13
     - clock stage to repair stage: balanced tree along each leg (not kept: mean arrival 48 ps early at SS)
     - +35.52 (route)
     - 0
     - +9.63 (route)
     - 0
     - −
     - functional and scan-link hold buffers 3,356 and 867; stage hops' uncommon path 665 ps at SS

   * - `CI from a clean clone`_, per-port budgets
     - 7ec7bfe
     - all
     - ``.ci/run``: 47 of 47 steps passed in 29 min 41 s beside the release run; 1.3 route gate setup clean
     - −
     - −
     - −
     - −
     - −
     - −

   * - `Make signoff from a clean clone`_, twelfth run
     - 7ec7bfe
     - kamsack_abe_13
     - release run: 1.1, 1.2 and the 1.3 top SIGNOFF PASS (31 passed); project checks: all pass but the hold-buffer target, listed
     - +27.03
     - 0
     - +7.69 (FF)
     - 0
     - 526, listed (notch)
     - 36,085 placed; views' read-back passes; flat timing +16.15 setup, +7.68 hold (top register reference)

   * - `CI from a clean clone`_, release records
     - 6d5d6b4
     - all
     - ``.ci/run``: 47 of 47 steps passed in 16 min 55 s, alone
     - −
     - −
     - −
     - −
     - −
     - −

   * - `Route gate held to its rows' figures`_
     - b400be0
     - all tops
     - route gate on the routed base, ECO'd and 1.3 tops: 526 markers each, all at notch pins, within route_drc_top
     - −
     - −
     - −
     - −
     - 526, listed (notch)
     - −

   * - `CI from a clean clone`_, route gate with figures
     - f917b4c
     - all
     - ``.ci/run``: 47 of 47 steps passed in 24 min 32 s beside the release run; three top gates within route_drc_top
     - −
     - −
     - −
     - −
     - −
     - −

   * - `Make signoff from a clean clone`_, thirteenth run
     - f917b4c
     - kamsack_abe_13
     - release run on a new machine: 1.1, 1.2 and the 1.3 top SIGNOFF PASS (31 passed); project checks as in the twelfth run, all pass but the hold-buffer target, listed
     - +27.03
     - 0
     - +7.69 (FF)
     - 0
     - 526, listed (notch)
     - 36,085 placed; figures and views' checksums equal to the twelfth run's

.. _Tile first synthesis: tile-first-synthesis.rst
.. _Tile placed and routed: tile-routed.rst
.. _Top, four core chains: top-four-chains.rst
.. _Top placed on the tile outline: top-placed.rst
.. _CI from a clean clone: ci-clean-clone.rst
.. _Tile sign-off: tile-signoff.rst
.. _Tile leakage recovery: tile-recovered.rst
.. _Top clock tree and routing: top-routed.rst
.. _Make signoff from a clean clone: make-signoff.rst
.. _Top clock trunk: top-clock-trunk.rst
.. _Leakage recovery at both levels: leakage-recovery.rst
.. _Hand-off views and their read-back: handoff-views.rst
.. _Top repair buffers: top-repair-buffers.rst
.. _Top hold buffers by cause: top-hold-cause.rst
.. _Scan chains in clock-leaf order: scan-leaf-order.rst
.. _The sliding-window ECO: eco-window.rst
.. _Release 1.3 core clock trials: top13-clock.rst
.. _Route gate held to its rows' figures: route-gate-rows.rst
