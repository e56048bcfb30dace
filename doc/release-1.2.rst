Kamsack-ABE release 1.2
=======================

Release 1.2 adds a sliding-window mask. The product's next models
alternate global attention layers with local ones, in which a query sees
only the keys of the last ``window`` positions, and neither the causal flag
nor the positions that software sends can express that. Release 1.1 was
signed off and handed over, so the change is a functional ECO on its
recovered, routed databases. The outlines, pins, ports and LEFs stay those
of 1.1.

Release commit
--------------

The release is commit 19cd6ba. A clean clone, beside the specification's
locked limits and testbench, was signed off with ``make signoff
SIGNOFF_FLAGS=--release`` (*Make signoff from a clean clone*, eighth run,
in ``runs/``), on that one commit from an empty build folder: SIGNOFF PASS
for ``kab_tile_eco`` (29 passed) and ``kamsack_abe_eco`` (31 passed, the
ECO'd tile's run judged as its level, frozen table, ECO targets, lock and
record compared), SIGNOFF PASS for release 1.1's ``kab_tile`` (28) and
``kamsack_abe`` (30) on the rebuilt 1.1 databases, and every project check
of both releases passed, flat timing, the scan-link count and the
hand-off read-back among them. A second clean build of 19cd6ba gave the
same sha256 for every file of the release 1.2 hand-off set. The commits
after 19cd6ba change only documents and run records.

The change
----------

CONFIG bits 174:160 carry ``window``, an unsigned 15-bit count, and a pair
is masked when the window is not zero and key position + window ≤ query
position, beside the causal rule (*Kamsack-ABE interface*, stream packets;
*Kamsack-ABE numerics*, mask). A window of zero gives exactly release 1.1's
pairs. Bits 174:160 were ignored in 1.1 and are read since 1.2, so a driver
must write them as zero where no window is wanted (*Kamsack-ABE integration
notes*, sliding window).

The window travels with the causal flag through the feeder's two job slots
(2 x 15 new flops), in bits 63:49 of row word 34 on the load lane, which
were zeros, into the tile's row store (word 34 at 64 bits, 2 x 15 flops)
and its key register (15 flops). The test is formed beside the causal
compare from the key register in the cycle that reads it, as one
carry-save row and a conditional-sum carry chain, and only the mask bit
travels on, so the latency stays at 24 cycles. Every new flop joins the
clock gate of the bank it extends. Review findings R27 to R30 of
*Kamsack-ABE design review* cover the change.

The ECO
-------

The frozen RTL, testbench, model and flow stay as they are, and ``make``
still rebuilds release 1.1's databases. The change is three patches in
``eco/`` (RTL, model, testbench), applied by ``make eco-sources`` to a copy
under ``build/eco/src``. One scripted stage a level, the tile's first,
resynthesizes the patched copy with the base script, finds the registers
that the patch changes by simulating both netlists on random patterns,
copies their fan-in cones into the routed database, sweeps the old cones,
places the new cells with every other cell locked, stitches each new flop
beside a flop of its own clock leaf, repairs only the touched nets with the
sign-off's own parasitics of the 1.1 layout, and routes the changed nets
again. *Kamsack-ABE specification*, release 1.2, gives the method, and *The
sliding-window ECO* in ``runs/`` the runs that shaped it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - registers new, changed
     - 45, 1
     - 30, 15
   * - cone gates copied
     - 141
     - 231
   * - cells added (patch, isolation, repair)
     - 193 (186, 1, 6)
     - 478 (261, 0, 217)
   * - cells removed, resized, moved
     - 34, 0, 0
     - 165, 0, 0
   * - nets routed again (the sign-off's count)
     - 388
     - 1,277
   * - ECO targets met (cells added, nets, cells moved)
     - 233, 621, 0
     - 522, 1,321, 0
   * - flops added, chain lengths
     - 45; 8 chains of 1,216 to 1,247
     - 30; 6 chains of 1,360 to 1,380, fabric 885
   * - hold buffers on scan links
     - 310 to 314
     - 1,070 to 1,074

The top's repair is mostly design repair of the new nets that run into or
over the tiles (211 buffers). The scan-link hold buffers rise by 4 at
each level, within one for each new link (``make eco-scan-links``).

Figures of both releases
------------------------

The release 1.2 figures come from the whole sign-off of both ECO configurations (``kab_tile_eco``, ``kamsack_abe_eco``), the project's checks on the ECO'd layouts, ``make eco-leakage`` and ``flow/common/cell_growth.py``, on the layouts of the release run, whose figures equal the main checkout's runs. Release 1.1's come from its own notes and its make signoff run. The top's figures at the same corner and mode are read where the worst path lies, and the flat timing adds every tile's netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.1
     - Tile 1.2
     - Top 1.1
     - Top 1.2
   * - cells as placed, without taps and fill
     - 46,385
     - 46,544
     - 35,326
     - 35,639
   * - hold buffers on scan links, other
     - 310, 1,237
     - 314, 1,239
     - 1,070, 3,953
     - 1,074, 3,955
   * - setup at SS, func
     - +16.7 ps
     - +16.7 ps
     - +17.1 ps
     - +17.3 ps
   * - hold at FF, func and shift
     - +10.4 ps
     - +10.4 ps
     - +3.6 ps
     - +3.6 ps
   * - hold at SS, func and shift
     - +18.7 ps
     - +20.0 ps
     - +26.0 ps
     - +26.0 ps
   * - setup at SS, shift
     - +5,755 ps
     - +5,756 ps
     - +475.3 ps
     - +475.3 ps
   * - flat timing, setup at SS and hold at FF
     - −
     - −
     - +5.99, +3.67 ps
     - +4.39, +3.67 ps
   * - tile clock ports, worst tile against its partners
     - −
     - −
     - −23.1 ps (tile 0, FF), +15.8 ps at SS
     - −22.8 ps (tile 0, FF), +16.3 ps at SS
   * - Vt mix, RVT, LVT, SLVT
     - 86.7, 7.4, 5.9%
     - 86.8, 7.3, 5.9%
     - 95.9, 0.2, 3.9%
     - 96.0, 0.2, 3.8%
   * - leakage of own cells at SS
     - 253.9 uW
     - 254.5 uW
     - 678.8 uW
     - 679.2 uW
   * - leakage of own cells at TT
     - 33.5 uW
     - 33.6 uW
     - 94.5 uW
     - 94.5 uW
   * - power at the sustained workload, TT
     - 13.26 mW
     - 13.27 mW
     - 172.4 mW, the block
     - 171.0 mW, the block
   * - static IR drop, worst rail
     - 0.22%
     - 0.22%
     - 1.49%
     - 1.49%
   * - utilization
     - 70.2%
     - 70.4%
     - 23.3%
     - 23.5%
   * - scan chains, flops
     - 8 of 1,216 to 1,217
     - 1,216 to 1,247
     - 6 of 1,360 to 1,361, fabric 885
     - 1,360 to 1,380, fabric 885

The block as placed is 408,791 cells (406,406 in 1.1), and its own cells
leak 2,715.2 uW at SS (2,709.7 in 1.1). The block's power falls by 1.4 mW
mostly because the top's run now counts each tile at the ECO'd tile's own
sign-off figure, 13.27 mW, where release 1.1's configuration gave 13.45 mW.
Sustained throughput stays at pair_rate_milli 1000, also with a window of
4096, and the tile's latency at 24 cycles. Coverage of the patched RTL is
99.5% of lines and 98.6% of branches at the tile and 99.2% and 97.5% at the top, and the mutant check catches 29 of 30 and 20 of 20 at both levels. The tile's survivor is the reset of ``load_valid`` and the top's the Q/dO macro's clock pin, each listed with its argument.

Open rows
---------

``signoff/pending`` holds five rows. None is a sign-off check.

``mutant_qdo_clock`` and ``route_drc_top``
   As in releases 1.0 and 1.1.

``cells_as_placed``
   The block as placed is 408,791 cells against the aim of 397,000
   (406,406 in 1.1). The ECO adds 159 cells a tile and 313 at the top, net.

``leakage_top``
   The top's own cells leak 679.2 uW at SS (678.8 in 1.1, 662.7 in 1.0),
   for the cause that release 1.1 gives. The ECO adds 0.4 uW.

``mutant_load_valid_reset``
   The tile's bench of release 1.2 catches five of the six mutants that the
   1.1 bench left alive. The sixth, the reset of ``load_valid``, cannot be
   seen by any legal stream, as the row argues.

Rebuilding the views
--------------------

The views are never committed. From a clean clone of the release commit,
with the installed tools that ``tools/README.rst`` lists::

    make signoff SIGNOFF_FLAGS=--release

builds release 1.1's databases and release 1.2's ECO'd layouts, writes
both hand-off sets (``build/handoff`` for 1.1, ``build/eco/handoff`` for
1.2), signs off all four configurations and runs the project's checks on
both releases. ``make handoff`` builds release 1.1's views alone and ``make
eco-handoff`` release 1.2's. Release 1.1 can also be rebuilt from a clone
of its own release commit, 81aa067.
