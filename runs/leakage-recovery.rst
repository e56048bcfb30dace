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
``build/top/recover``. The top's stage as it stands ran at commit
d4ebbd6, four threads, on the routed database of the layout of commit
a0030dd, and the tile's at a3dfd60, where it gave the same recovered DEF as
before. A first version of the top's stage, at a3dfd60, is described under
`Paths that only flat timing saw`_.

How the top's cells are chosen
------------------------------

The top's stage works as the tile's does (*Tile leakage recovery*, how
cells are chosen), with three differences. Only the top's own standard
cells are candidates, never the tiles or the SRAMs. Cells that drive a clock
net (1,155 of them, the trunk, taps, pads and leaf buffers) and the
dont_touch cells keep their flavor, because the tiles were balanced against
their partners with those delays. The 157 cells on paths from the data
input ports keep theirs too (scan_en is left out, since it reaches every
scan flop). Each swap must keep 20 ps of setup at SS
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
     - 44,708 (96.5%)
   * - LVT cells
     - 9,645 (19.9%)
     - 3,226 (6.6%)
     - 1,695 (3.7%)
     - 208 (0.4%)
   * - SLVT cells
     - 4,977 (10.2%)
     - 2,820 (5.8%)
     - 1,913 (4.1%)
     - 1,392 (3.0%)
   * - leakage at SS (uW)
     - 371.68
     - 265.27
     - 755.5
     - 662.7
   * - leakage at TT (uW)
     - 50.78
     - 35.34
     - 105.9
     - 92.3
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
8 x 371.68 + 755.5 + 1,804.6 = 5,533.5 uW to 8 x 265.27 + 662.7 + 1,804.6 =
4,589.5 uW (−17%), and the standard cells alone from 3,728.9 to 2,784.9 uW
(−25%). At TT it falls from 2,316.7 to 2,179.6 uW with the SRAMs.

The top keeps most of its SLVT cells because 1,155 clock cells were left
as they were. Of its 2,286 candidates, 2,008 moved and 278 were taken back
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

================  =========  ===========================================================  =====================
Level             Slack ps   Path while swapped                                           Held by
================  =========  ===========================================================  =====================
tile (400 ends)   −58.46     key_k[0] to u_softcap.u_argument.low_product[18]             key_k[0] kept at SLVT
tile              −53.24     u_softcap.u_exponent.out_x[3] to u_softcap.u_exp.base_y[26]  out_x[3] kept at SLVT
tile              −51.06     u_softcap.u_tanh.lookup_square[9] to term_quadratic[21]      flop kept at SLVT
top (94 ends)     −38.14     g_spine[5] bc_v_out[45] to the pin bc_v[45] of tile 5        flop kept at SLVT
top               −32.99     u_stager.q_read to u_feeder.ld_data[46]                      flop kept at SLVT
top               −19.23     u_stager.u_kv_buffer.pending_half to read_v[81]              flop kept at SLVT
top               −17.48     u_stager.u_kv_buffer.pending_macro to read_k[58]             a rebuffer kept at SLVT
top               −14.79     u_stager.q_write to the read enable of stream FIFO macro 2   a gate kept at SLVT
================  =========  ===========================================================  =====================

In the tile, 260 of the 400 endpoints lie in the soft-cap unit
(``u_softcap``), whose exponent and tanh registers drive long arithmetic
paths, and the rest in the two dot-product units. 265 were held by a cell
kept at SLVT and 135 by one kept at LVT. In the top, the stager's buffer
reads, the feeder, the scan outputs and the collector make up most of the
94 endpoints, 62 held at SLVT and 32 at LVT. Of the cells kept, 95 of 400
in the tile and 13 of 94 in the top are the launching flops, and the rest
are gates and buffers along the paths.

On the recovered top, ``signoff run signoff/kamsack_abe.toml --only
slack,electrical`` gives setup +27.5 ps at SS, now on the feeder's divider
(``divisor[2]`` to ``remainder[19]``), against +34.9 ps before recovery on
out_ready into the collector's clock-gate enable. Hold stays at +12.5 ps and
every electrical item passes. Flat timing across the hierarchy gives
+12.35 ps setup and +7.81 ps hold, as before recovery. The tile's sign-off
figures are unchanged, since its recovered layout is the same.

Paths that only flat timing saw
-------------------------------

The first version of the top's stage (commit a3dfd60) had no rule for the
input ports. It moved 2,151 cells, to 96.9% RVT and 660.6 uW, and the whole
sign-off of the fifth make signoff run passed with it, at +21.3 ps on a
functional-mode scan input path (``scan_in[43]`` to the ``scan_in[3]`` pin
of tile 5). Flat timing failed that path at −14.28 ps:

.. code-block:: text

   360.00 1088.22 ^ input external delay
    54.07 1158.81 ^ input81243/Y (BUFx2_ASAP7_75t_R)
    50.19 1209.00 ^ load_slew81702/Y (BUFx3_ASAP7_75t_R)
    53.42 1262.41 ^ load_slew81703/Y (BUFx3_ASAP7_75t_R)
    63.34 1325.76 ^ load_slew81704/Y (BUFx3_ASAP7_75t_R)
    46.97 1372.73 ^ rebuffer90124/Y (BUFx3_ASAP7_75t_L)
   113.48 1486.21 ^ g_tile[5].u_tile/input354/Y (HB1xp67_ASAP7_75t_R)
     4.38 1490.59 ^ g_tile[5].u_tile/load_data[41]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
          -14.28   slack (VIOLATED)

The stage had moved the three slew buffers to RVT, judged on the tile's
view. Flat timing reads the path 35.6 ps worse than the view does. The
port budget's reference, the mean clock arrival at the registers, lies
19.2 ps later once the tiles' registers count, and the tile's view reads
this scan input 16.4 ps early. The out_ready path lost the same 19.2 ps.
Cells on paths from the data input ports now keep their flavor, which
costs 2.1 uW at SS and brings flat timing back to its value before
recovery.
