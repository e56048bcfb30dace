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

The release commit is c085bf8. A clean clone of it, beside the
specification's locked limits and testbench, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF="signoff run -j 7"`` from an empty build
folder, with release 1.3's sign-off after release 1.2's (eleventh run of
*Make signoff from a clean clone*, 152 minutes). Releases 1.1 and 1.2
passed again, every level and check, and the 1.3 top gave SIGNOFF PASS
against the release bars, its level, frozen table, goals and record
judged::

    signoff-13: kamsack_abe_13: SIGNOFF PASS kamsack_abe_13: 31 passed; not applicable: antenna, rebuilt, faults

Of its project checks, scan shift, four-state, Vt mix, utilization,
scan-link count, tile clock ports, flat timing, uncommon path and pin
tables passed. Two failed, both listed in ``signoff/pending``: the views'
read-back (one port of the SS model, s_axis_tvalid, 14.5 ps from the
netlist, through a full adder's carry-to-sum arc that the model writer
leaves out) and the release's own targets (4,671 functional hold buffers
against release 1.2's 3,955). So release 1.3 is signed off by the
sign-off command, and it is not clean of the project's own checks. A
second clean build of c085bf8 (``make top13-handoff``, 18 minutes) gave
the same sha256 for all 32 files of the 1.3 hand-off set, GDS included,
and the release run's release 1.2 set equals release 1.2's but for the
two GDS files, whose headers carry the commit's time.

The release run of b63a864 before it failed the sign-off's port skew by
1.0 ps and flat timing by 0.14 ps (tenth run); the two changes after it
are in *The change* below.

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
The same stage sets the leaf driver of any core_clk port register more
than 35 ps off the mean arrival to RVT or SLVT, which brought the port
skew at SS from 46.0 to 37.6 ps, and writes the constraints that the
leakage recovery reads with core_clk's port budgets counted from a
register off the corner's branch, so that the recovery keeps the out_*
paths met whichever register the budgets count from. Flat timing of the
1.3 top counts the port budgets from a top register, as the sign-off
does; under the mode constraints the flat netlist's helper picked a tile
register.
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
     - 1,111 and 198, core_clk leaves and gates LVT (five corner leaf
       drivers RVT and one of stage 4's SLVT after the port register trim)
   * - core_clk insertion, views (min to max)
     - 592 to 802 ps SS, 331 to 445 ps FF
     - 528 to 821 ps SS, 316 to 472 ps FF
   * - own leakage SS / TT (``make top13-leakage``)
     - 679.2 / 94.5 uW
     - 245.3 / 28.1 uW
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

Sign-off figures of the 1.3 top in the release run of c085bf8, against
release 1.2's: setup at SS +27.03 ps (+17.29) in functional mode and
+475.29 ps (+475.29) in shift; hold at FF +7.69 ps (+3.62) in both; mean
core_clk arrival at the registers 699.7 ps at SS and 401.6 ps at FF
(707.1, 401.5); port skew 37.6 ps at SS (19.4); top register skew
170.3 ps (91.1); power at the workload 167.78 mW for the block (170.98),
its clock network 5.63 mW (6.66); 167.79 mW with a window of 4096 on the
first 1.3 layout (make power-window); top's own leakage at TT 28.5 uW
(96.4); static IR drop 1.44% (1.49%); mutants 29 of 30 and 20 of 20,
coverage 99.2 and 97.5%. Flat timing with the port budgets counted from
a top register: functional setup +9.43 ps at SS and hold +7.68 ps at FF
(release 1.2 by the same method +15.52 and +3.67 ps; by the helper on
the flat netlist, release 1.2's own reading, +4.39 and +3.67 ps against
1.3's −1.14 and +7.63 ps). The uncommon clock path of each kind is in
the specification's release 1.3 section.

Open rows
---------

``signoff/pending`` lists route_setup_top (the 1.3 top's routed-flow
gate, a CI step, reads the paths from tile 5 to scan_out[41] to
scan_out[47] at up to −25.7 ps against the corner register that its
helper picks, since the recovery counted their budget from a node 5
register), hold_buffers_top13 (the functional hold
buffers rose, since the stage hops' uncommon clock path grew),
handoff_check_top13 (the SS model's s_axis_tvalid setup 14.5 ps from the
netlist's, through an arc that the model writer leaves out), pins_top13
(the pin windows moved by more than 10 ps) and flat_timing_top13 (flat
setup 6.09 ps below release 1.2's by the same method), beside the rows of
release 1.2. The port skew row is closed by the trim, and the leakage
row of release 1.2 by this release's figure. *Kamsack-ABE integration
notes* give the 1.3 views' pin timing.

Rebuilding
----------

From a clean clone beside the locked limits and testbench, ``make
top13-flow`` builds the 1.3 top (with the tiles' flows first), ``make
top13-handoff`` its hand-off set with the ECO'd tile's, and ``make
signoff`` signs off all three releases, release 1.3's run following
release 1.2's (``make signoff-13`` alone waits for the ECO'd tile's
verdict). Releases 1.1 and 1.2 build as their notes say.
