The sliding-window ECO
======================

Release 1.2 adds the window mask as a functional ECO on release 1.1's
recovered, routed databases (*Kamsack-ABE specification*, release 1.2).
This record follows the ECO stage from its first run to the layouts that
were signed off, and what each run taught.

.. image:: images/tile_eco.png
   :alt: the ECO'd tile (make eco-tile-picture)

Finding the patch
-----------------

Synthesis of the patched sources gave 42,015 tile cells against 42,074 for
1.1, and a structural compare of the two netlists, buffers and sizes
ignored, called 3,374 tile registers changed: synthesis had restructured
logic far from the patch. The compare was replaced by simulation of both
netlists on 256 random patterns from every register output, port and macro
pin. It names exactly the registers that the RTL change touches::

    tile: new registers 45, changed registers 1 (u_softcap.u_scale_delay.g_stage[0].held[0])
    top:  new registers 30, changed registers 15 (u_feeder.ld_data[49] to [63])

The top's first run read 527 changed registers, the spine's result
registers, because its reader lost the tile's bus pins, written as
concatenations. Both levels' ECO'd netlists were then proved equal to the
patched RTL (``make eco-tile-equivalence``, ``eco-top-equivalence``), and
the tile's run failed as it should on a copy whose window test reads window
bit 1 for bit 0 (``make eco-tile-equivalence-selftest``, finding R28).

Runs of the tile's ECO stage
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added, removed
     - Setup, hold at the end (router's extraction)
   * - 1
     - window test as written in the RTL; new flops on the nearest leaf
     - 163, 34
     - +2.53 ps, −5.15 ps (SS)
   * - 2
     - conditional-sum window test; new flops spread over their gate's leaves
     - 265, 34 (79 hold buffers at a 10 ps margin)
     - +16.15 ps, +9.12 ps
   * - 3
     - hold kept at 5 ps on the sign-off's parasitics; rewired nets alone routed again
     - 192, 34
     - +16.15 ps, +9.12 ps
   * - 4
     - scan-output paths keep their load; escaped names for new flops
     - 193, 34
     - +16.15 ps, +9.12 ps

Run 1's worst setup path ran from ``key_query_pos[0]`` through a 17-bit
ripple of full adders, all on SLVT, into the mask's delay stage, with 2.5
ps to spare. The test now uses a carry-save row and the project's
conditional-sum adder, and its cells are RVT but two. Run 1's hold miss
was a 1.1 path, ``slice_key[2]`` to ``u_row_store.g_word[34].shadow_bits[35]``
through a scan-link buffer: the 15 new shadow flops had all joined one of
the word's five leaves, and the capture clock came 14 ps later. The flops
are now shared out over the leaves of their gate.

Run 2's hold repair added 79 buffers for a 10 ps margin, the route stage's,
on nets whose slack was already positive. That margin covers the gap
between the route stage's parasitics and the sign-off's, and this stage
reads the sign-off's own, so it now keeps the recovery's 5 ps.

The first whole sign-off of the ECO'd tile failed parasitics (152 nets),
power and ir: the new flops had unescaped names, such as
``u_row_store.g_word[34].shadow_bits[51]$_DFF_P_``, where the database keeps
``\[`` and ``\]``, so the sign-off's extraction did not match them to their
nets. The second run of the ECO'd tile passed.

The top
-------

The top's first runs failed extraction on five nets left open
(``_02770_``, ``_02771_``, ``_05262_``, ``_05263_`` and ``eco12_net_27``).
The route after the edit was whole, as the routed-flow gate showed on its
database, and the opens came from a second incremental global route that
changed no cell but took parts of wires up. The router now always runs
after that session, and any rewired net that ``check_wiring`` finds open is
routed again.

The next run missed setup by 1.07 ps from ``g_tile[5].u_tile/scan_out[4]``
to ``scan_out[44]``. The ECO'd tile's clk to ``scan_out[4]`` arc had grown
from 353.19 to 368.25 ps at SS, because the last flop of chain 4,
``load_data[59]``, now also drives the new shadow flop's cone. The top times
that path against its own port budget, which the tile does not see, so a
cell on a path to a scan output now keeps its load, and the new gates read
its net through a buffer (``eco12_isolate_0``). The arc is back at 353.21
ps. Four old cells then still moved by two sites, shifted by repair's own
legalizer, so old cells stay locked through repair.

Scan links
----------

``flow/common/cell_growth.py`` reads the ECO's cells by their names behind
the prefix ``eco12_``::

    tile: ECO hold buffers on scan links +4, other +2, patch and isolation +142
    top:  ECO hold buffers on scan links +4, other +2, design repair +211, patch +231

Hold buffers on scan links go from 310 to 314 in a tile and from 1,070 to
1,074 at the top, within one for each of the 45 and 30 links that the new
flops make (``make eco-scan-links``).

Not done
--------

The ECO stage's own timing figures use the router's extraction, which
reads below the sign-off's. The figures of record are the sign-off's, in
*Kamsack-ABE release 1.2*.
