Top clock trunk
===============

These runs replaced the stock clock tree of the top with the trunk of
*Kamsack-ABE floorplan* (clock distribution). The figure before is the
route stage of commit 66586f9, run again in a clean clone in this session.
The figure after is the route stage of commit 5a120c7. Both ran at 4
threads, with the tile's views from the recovered tile, and were read with
``make tile-clock-ports`` and a session of the router on the routed
database with its extracted wires.

What failed before
------------------

The stock tree clocked the tiles 40 to 83 ps ahead of their spine stages,
and the trim buffers that then went in ahead of each tile's clock pin were
chosen on placement estimates. After routing, tiles 1 and 2 stood late.

::

    FAIL  g_tile[1].u_tile SS: port registers +39.4 ps from the mean of their 381 partners (within 27)
    FAIL  g_tile[2].u_tile SS: port registers +30.0 ps from the mean of their 381 partners (within 27)
    FAIL  g_tile[2].u_tile FF: port registers +29.5 ps from the mean of their 381 partners (within 27)

Changes
-------

The trunk has 13 BUFx12 from the core_clk pin, with a node at each tile's
clock pin. Taps for the tiles, the spine stages, the corner units and the
SRAMs' core clock pins hang on the nearest node, the tree builder makes only
the leaf trees, and pads bring every group to the latest arrival.

Three things came up on the way.

* One call of the tree builder over the leaf nets and the nets behind the
  198 clock gates built each net alone, and registers behind a gate stood
  up to 300 ps after the others. Two calls, the gated nets first, balance
  each tap's tree against the delay behind its gates.
* Pads matched at SS spread at FF, because the tile's own tree and the
  top's buffers scale differently. Tile 0 was −3.0 ps at SS and −35.4 ps at
  FF. Each tile's tap and pads are now chosen against its own partners at
  both corners, which left tile 0 at +22.2 and −22.9 ps on estimated wires.
* The routed leaf trees came out up to 30 ps faster than estimated at SS,
  so tiles 0 and 2 stood at +34.9 and +53.0 ps after routing. The route
  stage now sets each tile's tap and pads again on the extracted wires and
  routes the changed clock cells again. On this layout it changed 30 cells
  and took 1.3 s of detailed routing.

The clock-port check itself read the recovered tile's port registers from
placement estimates (226.4 ps at SS) instead of its extracted wires
(214.2 ps, which its views carry). It now extracts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree (66586f9)
     - Trunk (5a120c7)
   * - core_clk register arrival at SS, ps
     - 627.5 to 859.0, mean 701.2
     - 568.2 to 739.2, mean 657.9
   * - core_clk register arrival at FF, ps
     - 335.5 to 462.5, mean 386.1
     - 310.2 to 421.5, mean 368.7
   * - fabric_clk register arrival at SS, ps
     - 172.7 to 217.1
     - 158.2 to 222.9
   * - core_clk clock buffers, deepest path from the pin
     - 690, 14 cells
     - 1,104 (13 trunk, 18 taps, 64 pads), 19 cells
   * - fabric_clk clock buffers
     - 64
     - 132
   * - hold buffers (clock stage and route stage)
     - 2,589 and 3,250, margin 10 ps
     - 3,641 and 6,593, margin 20 ps at route
   * - setup WNS at SS, route stage
     - +24.56 ps
     - +3.10 ps
   * - worst hold at FF, route stage
     - +8.28 ps
     - +11.81 ps
   * - router markers
     - 526
     - 0
   * - cells without fill and taps
     - 43,561
     - 42,406

The register spread at SS falls from 231.5 to 171.1 ps. What is left lies
inside the leaf trees, between registers of one group.

Tile clock ports, tile's registers less the mean of their 381 partners, ps:

.. list-table::
   :header-rows: 1

   * - Tile
     - SS before
     - SS after
     - FF before
     - FF after
   * - 0
     - +17.0
     - +15.1
     - +12.1
     - −24.5
   * - 1
     - +39.4
     - +7.3
     - +16.3
     - −7.6
   * - 2
     - +30.0
     - +12.9
     - +29.5
     - −14.3
   * - 3
     - +7.5
     - +18.6
     - +6.1
     - −0.4
   * - 4
     - −0.5
     - +7.0
     - +9.0
     - −6.9
   * - 5
     - −5.5
     - +8.4
     - −10.1
     - −7.5
   * - 6
     - +0.5
     - +7.3
     - +3.3
     - −7.9
   * - 7
     - +9.9
     - +3.3
     - +6.0
     - −6.4

The before columns count the tile's port registers at 226.4 ps at SS and
122.8 ps at FF, as the check did then. With the extracted figures they
would be 12.2 and 6.2 ps lower. The check passes
all 16 items after the change. Tile 0 at FF keeps the least room, 2.5 ps.

Cells by cause
--------------

``python3 flow/common/cell_growth.py`` over the scan, placed, clock-tree and
routed DEFs gives what each stage added.

.. list-table::
   :header-rows: 1

   * - Cause
     - Stock tree (66586f9)
     - Trunk (5a120c7)
   * - synthesis and scan
     - 19,767
     - 19,767
   * - placer's own buffering, kept
     - 15,711
     - 0
   * - design repair (slew, load, long wires)
     - 745
     - 10,403
   * - hold buffers
     - 5,839
     - 10,234
   * - clock tree, trunk, taps, pads, SRAM and trim buffers
     - 753
     - 1,236
   * - port buffers
     - 408
     - 472
   * - ties
     - 255
     - 255
   * - rebuilt logic
     - 457
     - 288
   * - cells of synthesis removed
     - −374
     - −249
   * - total
     - 43,561
     - 42,406

The placer's kept buffers included 3,835 HB1xp67 delay cells, so the stock
tree's hold padding was nearer 9,700 cells than 5,839. The trunk's hold
buffers mostly sit on scan links (Q to SI) and spine hops, where the 20 ps
margin of the route stage asks a delay of every link whose capture clock
comes more than about 3 ps late at FF. Setup repair before detailed routing
added 19,317 buffers in one run of this series before the router's own
option (``tools/router_options.tcl``) kept it to the failing paths.

Final layout
------------

The third make signoff run failed two checks on the layout of commit
8b66c15. Seven pins broke the 320 ps slew limit at SS, the worst an
HB1xp67 hold cell driving 80 um into stage 4 (0.426 ns), the rest repair
buffers on long nets at up to 0.354 ns. And the router had drawn M5 wire of
s_axis_tdata[186] inside two of the notch windows, 0.036 um from the notch,
which the routing check failed.

Commit a0030dd keeps 20% of the slew limit and 10% of the capacitance
limit in hand in design repair, turns a hold cell whose net spans over
30 um into a BUFx2 after hold repair at route (8 cells, then 672 more hold
buffers), and routes with the L as the die again, which brings the router's
526 notch markers back (row ``route_drc_top``). A partial sign-off of that
layout (every check that gives a figure) passed electrical (13 of 13),
routing (6 of 6) and slack (36 of 36), with setup +34.9 ps and hold
+12.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - a0030dd
   * - core_clk register arrival at SS, ps
     - 557.7 to 744.3, mean 658.2
   * - core_clk register arrival at FF, ps
     - 307.4 to 421.5, mean 369.1
   * - core_clk and fabric_clk clock buffers
     - 1,110 and 154
   * - setup WNS and worst hold, route stage
     - +12.79 and +12.38 ps
   * - setup WNS and worst hold, sign-off
     - +34.9 ps at SS and +12.5 ps at FF
   * - tile clock ports at SS
     - +2.0 to +25.2 ps (tile 0 the largest)
   * - tile clock ports at FF
     - −18.5 to −7.2 ps
   * - cells without fill and taps
     - 46,330

The slew margin moved cells from design repair (7,606) to setup repair at
placement (6,415 buffers), which now sizes and buffers every path at once
there, and the hold buffers rose to 10,558. The top thus holds 46,330
cells, 3,924 more than at 5a120c7, the price of meeting the slew limit on
routed wires.

The whole sign-off of this layout is in *Make signoff from a clean clone*.
