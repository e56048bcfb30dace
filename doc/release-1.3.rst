Kamsack-ABE release 1.3
=======================

Release 1.3 rebuilds the top's core clock distribution, beside release
1.2's ECO'd tile, to take back the clock network's leakage and the hold
margin that its unshared delays cost. The function is release 1.2's
(the patched sources), and the top keeps its outline, pins, pin order,
macro placement, power grid, constraints, fabric_clk tree and SRAM clock
buffers, so the LEF that the integrator holds does not change.

Release run
-----------

RELEASE_RUN

The change
----------

Release 1.2's top held 1,349 clock buffers and 198 clock gates. Counted
from its DEF (``make top13-clock-cells``), 891 leaf-tree drivers and 127
clock gates of core_clk were SLVT, since the tree builder picks its sink
cluster drivers and sizes its gates from every library, and the recovery
keeps clock cells at their flavor. They leaked about 524 uW of the top's
679.2 uW at SS. Neighbouring groups shared the clock only to their trunk
node, with each tap's pads between.

In release 1.3 the delays that balance the groups sit on shared branches:
the corner, the SRAMs, stages 0 and 4 and tiles 0 and 4 behind the hub's
delay, every other tile with its own stage behind its node's delay, and
the delay that all groups need between the root and the hub, set to keep
the corner at release 1.2's arrival. The leaf trees and clock gates of
core_clk are LVT, and the trunk uses BUFx16f every 200 um at most. A new
stage after the route stage repairs slew and load on the extracted
routed wires, on the nets with a miss alone (``flow/top13/repair.tcl``).
The specification's release 1.3 section gives the structure, the
uncommon clock path of each kind of path before and after, the hold
margins by cause, the R20 gap's cause and the targets. Review findings
R31 to R35 of *Kamsack-ABE design review* cover it. The trials, failed
ones too, are in *Release 1.3 core clock trials* in ``runs/``.

Releases 1.2 and 1.3
--------------------

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.2
     - Release 1.3
   * - clock buffers and clock gates
     - 1,349 and 198, core_clk leaves and gates SLVT
     - 1,111 and 198, core_clk leaves and gates LVT
   * - core_clk insertion, views (min to max)
     - 592 to 802 ps SS, 331 to 445 ps FF
     - 528 to 821 ps SS, 316 to 472 ps FF
   * - own leakage SS / TT
     - 679.2 / 94.5 uW
     - 246.1 / 28.2 uW
   * - functional hold buffers
     - 3,955
     - 4,671 (target missed)
   * - hold buffers on scan links
     - 1,074
     - 957
   * - cells as placed
     - 35,639
     - 36,107
   * - Vt mix RVT / LVT / SLVT
     - 96.0 / 0.2 / 3.8%
     - 96.1 / 3.0 / 0.9%
   * - utilization
     - 23.5%
     - 20.8%

FIGURES_13

Open rows
---------

``signoff/pending`` lists hold_buffers_top13 (the functional hold
buffers rose, since the stage hops' uncommon clock path grew), pins_top13
(the pin windows moved by more than 10 ps), flat_timing_top13 (flat
setup and hold on port paths below release 1.2's) and
kamsack_abe_13:clocks:port_skew (46.1 ps against 45), beside the rows of
release 1.2. The leakage row of release 1.2 is closed by this release's
figure. *Kamsack-ABE integration notes* give the 1.3 views' pin timing.

Rebuilding
----------

From a clean clone beside the locked limits and testbench, ``make
top13-flow`` builds the 1.3 top (with the tiles' flows first), ``make
top13-handoff`` its hand-off set with the ECO'd tile's, and ``make
signoff`` signs off all three releases, release 1.3's run following
release 1.2's (``make signoff-13`` alone waits for the ECO'd tile's
verdict). Releases 1.1 and 1.2 build as their notes say.
