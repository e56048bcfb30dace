Leakage recovery at both levels
===============================

Timing closes with LVT and SLVT cells on the critical paths, and the
recovery stage then moves every cell that can spare the delay back to the
RVT cell of the same footprint. The wiring stays as it is, so only the DEF,
the netlist, the GDS and the views are written again. The tile has had its
stage since *Tile leakage recovery*. The top now has one too
(``make top-recover``, ``flow/top/recover.tcl``), and the flow runs it
between routing and GDS, so that the GDS merge, the equivalence check, the
route gate, the project's checks and the sign-off all read
``build/top/recover``. Both stages ran at commit a3dfd60, four threads,
on the routed databases of the layout of commit a0030dd (the tile's stage
gave the same recovered DEF as before).

How the top's cells are chosen
------------------------------

The top's stage works as the tile's does (*Tile leakage recovery*, how
cells are chosen), with two differences. Only the top's own standard cells
are candidates, never the tiles or the SRAMs. Cells that drive a clock net
(1,155 of them, the trunk, taps, pads and leaf buffers) and the dont_touch
cells keep their flavor, because the tiles were balanced against their
partners with those delays. Each swap must keep 20 ps of setup at SS
through the cell and its drivers, and no batch may take the worst hold at
any corner below the routed top's own worst hold (the route stage already
keeps 20 ps). The top's stage took 27 s and the tile's about 3 minutes.

Before and after
----------------

Leakage is the stage's own report at SS and TT, on the router's extraction,
with scan_en free. The top's figure is its own cells; the tiles and SRAMs
are reported as macros. The whole block is eight tiles, the top's own cells
and the 14 SRAMs, whose typical-only views give 1,804.6 uW at every corner,
so that part is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - RVT cells
     - 33,964 (69.9%)
     - 42,540 (87.6%)
     - 42,700 (92.2%)
     - 44,851 (96.9%)
   * - LVT cells
     - 9,645 (19.9%)
     - 3,226 (6.6%)
     - 1,695 (3.7%)
     - 93 (0.2%)
   * - SLVT cells
     - 4,977 (10.2%)
     - 2,820 (5.8%)
     - 1,913 (4.1%)
     - 1,364 (2.9%)
   * - leakage at SS (uW)
     - 371.68
     - 265.27
     - 755.5
     - 660.6
   * - leakage at TT (uW)
     - 50.78
     - 35.34
     - 105.9
     - 92.0
   * - setup WNS at SS (ps)
     - +22.71
     - +20.01
     - +12.79
     - +12.79
   * - hold at every corner (ps)
     - +8.37
     - +8.22
     - +12.38
     - +12.38

For the whole block, own cells and SRAMs, leakage at SS falls from
8 x 371.68 + 755.5 + 1,804.6 = 5,533.5 uW to 8 x 265.27 + 660.6 + 1,804.6 =
4,587.4 uW (−17%), and the standard cells alone from 3,728.9 to 2,782.8 uW
(−25%). At TT it falls from 2,316.7 to 2,179.3 uW with the SRAMs.

The top keeps most of its SLVT cells because 1,155 clock cells were left
as they were. Of its 2,443 candidates, 2,151 moved and 292 were taken back
alone. The tile moved 8,576 of 14,490 candidates. Its 98 undone batches all
broke the hold floor of 5 ps, none the setup margin, and 18 cells were
refused alone for hold.

Paths that the swaps reopened
-----------------------------

The requirements name the risk that RVT cells reopen slow-corner paths
that closed on SLVT. Every swap that took a path under the 20 ps setup
margin at SS was taken back at once, and each stage writes those paths to
``reopened_paths.txt`` with the worst slack seen while swapped and the cell
that was kept. No path left either stage below its margin.

================  =========  ==========================================================  =====================
Level             Slack ps   Path while swapped                                          Held by
================  =========  ==========================================================  =====================
tile (400 ends)   −58.46     key_k[0] to u_softcap.u_argument.low_product[18]            key_k[0] kept at SLVT
tile              −53.24     u_softcap.u_exponent.out_x[3] to u_softcap.u_exp.base_y[26]  out_x[3] kept at SLVT
tile              −51.06     u_softcap.u_tanh.lookup_square[9] to term_quadratic[21]     flop kept at SLVT
top (96 ends)     −58.51     u_collector.read_pointer[0] to u_collector.out_data[54]     flop kept at SLVT
top               −38.14     g_spine[5] bc_v_out[45] to the pin bc_v[45] of tile 5       flop kept at SLVT
top               −37.54     u_collector.beat[0] to u_collector.out_data[35]             flop kept at SLVT
top               −32.99     u_stager.q_read to u_feeder.ld_data[46]                     flop kept at SLVT
top               −12.65     out_ready to the collector's clock-gate enable              a gate kept at SLVT
================  =========  ==========================================================  =====================

In the tile, 260 of the 400 endpoints lie in the soft-cap unit
(``u_softcap``), whose exponent and tanh registers drive long arithmetic
paths, and the rest in the two dot-product units. 265 were held by a cell
kept at SLVT and 135 by one kept at LVT. In the top, the collector's output
registers, the stager's buffer reads and the spine flops next to the tiles
make up most of the 96 endpoints. Of the cells kept, 95 of 400 in the tile
and 15 of 96 in the top are the launching flops, and the rest are gates and
buffers along the paths.

At the sign-off the top's worst setup moved from +34.9 ps (out_ready to the
collector's clock-gate enable) to +21.3 ps, now on a functional-mode scan
input path (scan_in[43] to the scan_in[3] pin of tile 5), from
``signoff run signoff/kamsack_abe.toml --only slack,electrical`` on the
recovered top. Hold stayed at +12.5 ps and every electrical item passed.
The swaps spent that path's slack down to about the stage's 20 ps margin,
as they may. The tile's sign-off figures are unchanged, since its recovered
layout is the same.
