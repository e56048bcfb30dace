Top placed on the tile outline
==============================

The top at commit 9235744, from a clean export of that commit, on the
views of the 131.328 x 82.944 um placed tile (``make top-global-route
top-picture top-check``, four threads).

.. image:: images/top_placed.png
   :alt: the placed L, four tiles up the left leg, four along the bottom, the K/V row in the corner

.. image:: images/top_corner.png
   :alt: the corner region with the K/V pairs, the Q/dO pair and the FIFO macros

=================================  ======================================
figure                             value
=================================  ======================================
cells, tile as a black box         19,680, of which 9,012 flops
outline                            482.112 x 577.152 um, notch 46.1%
channels, trunk                    9.792 um, 22.464 um
setup WNS / TNS, placed            +64.0 ps / 0
setup WNS / TNS, global route      +57.0 ps / 0
hold, placed / global route        +5.1 ps / +2.85 ps
overflow                           0 in every channel
utilization of the top's rows      56.9%
scan chains                        five of 1,360, one of 1,361, fabric 851
=================================  ======================================

Two fixes went into this run. The placer had pulled spine stage 4 into the
corner region, so the hop from stage 4 to stage 6 spanned about 300 um
through ten buffers. The horizontal leg's stages are now fenced to the
trunk during global placement and released before repair. Fencing every
stage to its own channel gave 29,000 tracks of overflow, so the vertical
leg stays free. A 5 ps hold margin in placement took the stream inputs
from −0.79 ps to +2.85 ps at global route.

The worst setup paths are in the feeder's divider, out_ready keeps 173 ps
and the worst broadcast path into a tile 112 ps. The fullest routing spot
is 119% of capacity in the trunk near x = 335 um.

Early sign-off on the placed DEF passed lock, placement, constrained,
exceptions and sdc, and ``--only placement,size,structure,grid,macros,
crossings`` passed all six. The floorplan check failed one item, the M9
supply pins held to the M7 signal limit, which was a fault of the check
and is fixed. Not run on the top: clock tree, detailed route and static
IR drop.
