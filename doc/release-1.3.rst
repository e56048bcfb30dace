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

Release 1.3 is not signed off. A clean clone of b63a864, beside the
specification's locked limits and testbench, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF="signoff run -j 7"`` from an empty build
folder, with release 1.3's sign-off after release 1.2's (tenth run of
*Make signoff from a clean clone*, 166 minutes). Releases 1.1 and 1.2
passed again, every level and check. The 1.3 top passed 30 checks and
failed clocks on the port skew that ``signoff/pending`` lists for it::

    signoff-13: kamsack_abe_13: SIGNOFF FAIL kamsack_abe_13 (not signed off): 30 passed; failed: clocks
        fail port_skew/func/SS/core_clk: 0.046047 ns (at most 0.045045), u_collector.beat[1]$_DFFE_PP_/CLK at 0.6536, mean 0.6996

Of its project checks, scan shift, four-state, Vt mix, utilization,
scan-link count, tile clock ports, uncommon path and pin tables passed,
while flat timing (setup at SS −0.14 ps), the views' read-back (one port
of the SS model 14.5 ps apart) and the release's own targets (the
functional hold buffers) failed. A second clean build of b63a864
(``make tile-views top13-handoff``, 22 minutes) gave the same sha256 for
all 32 files of the 1.3 hand-off set, GDS included, and the release run's
release 1.2 set equals release 1.2's own but for the two GDS files, whose
headers carry the commit's time.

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

Sign-off figures of the 1.3 top in the release run, against release
1.2's: setup at SS +28.31 ps (+17.29) in functional mode and +475.29 ps
(+475.29) in shift; hold at FF +7.69 ps (+3.62) in both; mean core_clk
arrival at the registers 699.6 ps at SS and 401.6 ps at FF (707.1,
401.5); port skew 46.0 ps (19.4); top register skew 170.3 ps (91.1);
power at the workload 167.79 mW for the block (170.98), its clock
network 5.64 mW (6.66), and 167.79 mW with a window of 4096 on the first 1.3 layout (make power-window); top's own
leakage at TT 28.6 uW (96.4); static IR drop 1.44% (1.49%); mutants 29
of 30 and 20 of 20, coverage 99.2 and 97.5%. The uncommon clock path of
each kind is in the specification's release 1.3 section.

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
