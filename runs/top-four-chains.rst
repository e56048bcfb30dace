Top, four core chains
=====================

The first top run (commit 9f79cfd) took the L through synthesis with the
tile as a black box, placement and global route, on the views of the
131.328 x 79.488 um tile: 19,187 cells, WNS +78 ps placed and +15 ps on
global-route wires, hold −0.05 ps, no overflow in any channel, and early
sign-off passing lock, placement, sdc, constrained and exceptions.

It decided the top's scan plan. The four core chains that the interface
then gave each held about 2,040 flops, over the limit of 1,500, because the
top carries about 8,100 core flops (the spine's 3,396 and the collector's
2,175 among them). The top now has six core chains, 64 to 69, and the
fabric chain 70, so the chain ports grew from 69 to 71. Hold at global
route also missed by 0.05 ps on the stream inputs, which the next run
answered with a 5 ps hold margin in placement.
