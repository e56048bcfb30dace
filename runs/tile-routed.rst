Tile placed and routed
======================

The tile at commit 9235744 through the whole flow (``make tile-flow``):
synthesis at SS, the 131.328 x 82.944 um floorplan with pins on the bottom
edge on M5, the M5 and M6 grid, scan swap and eight chains stitched by
location, timing-driven placement, clock tree, routing on M2 to M6 and the
GDS merge, followed by a full sign-off run.

.. image:: images/tile_placed.png
   :alt: the placed tile, rows and straps, pins along the bottom edge

=============================  ========  ========  ========
figure                         placed    tree      routed
=============================  ========  ========  ========
setup WNS at SS (ps)           +31.2     +17.3     +30.1 extracted
hold at SS (ps)                +24.2     +10.0     +7.8 at FF, extracted
utilization                    68%       71%       71%
router violations              −         −         0
=============================  ========  ========  ========

The first full sign-off of the routed tile passed 24 checks, among them
lvs, drc, equiv, rtl, gatesim, bench, coverage and mutants, and failed four:

.. code-block:: text

    FAIL  electrical   fail port_buffers: 7 ports meet logic with no buffer or pad between: bc_swap, bc_valid, ld_valid, scan_out[0], ...
    FAIL  slack        fail hold/func/FF: -0.002582 ns, u_row_store.selected_do[102] to u_row_store.g_word[19].shadow_bits[38]/SI
    FAIL  ir           fail drop/VDD: 0.31671 % (at most 0.3), 2.22 mV at u_broadcast_gate.u_icg
    ERROR record       runs/signoff.csv has no row for kab_tile

Three causes, three fixes in the flow: a buffer on every port, hold repair
at SS and FF together after the tree (the scan path into the shadow row set
was repaired at SS only), and the M5 straps at half the pitch, 2.7 um. The
rerun of those checks (``--only slack,electrical,ir``) passed all three,
with setup +30.1 ps, hold +7.8 ps and a drop of 0.17%. The record row is
written by the next full run with ``--record``.

The worst placed path is in exp's range reduction
(``u_softcap.u_exponent.out_x`` to ``u_exp.base_y``), five ripple carries
and a compare tree. It is the first to reopen when cells move to RVT. The
placed Vt mix was RVT 65%, LVT 24%, SLVT 11%. Not run here: the tile views
from the routed database (the top still reads views of the placed tile).
