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

The release commit is 7ec7bfe. A clean clone of it, beside the
specification's locked limits and testbench, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF="signoff run -j 7"`` from an empty build
folder, with release 1.3's sign-off after release 1.2's (twelfth run of
*Make signoff from a clean clone*, 182 minutes beside other work).
Releases 1.1 and 1.2 passed again, every level and check, and the 1.3 top
gave SIGNOFF PASS against the release bars, its level, frozen table,
goals and record judged::

    signoff-13: kamsack_abe_13: SIGNOFF PASS kamsack_abe_13: 31 passed; not applicable: antenna, rebuilt, faults

Of its project checks, scan shift, four-state, Vt mix, utilization,
scan-link count, tile clock ports, flat timing, the views' read-back,
uncommon path and pin tables passed. One failed, the release's own
targets, on 4,671 functional hold buffers against release 1.2's 3,955,
and it stands in ``signoff/pending`` after three attempts (see below). So
release 1.3 is signed off by the sign-off command, and it is not clean
of the project's own checks. A second clean build of 7ec7bfe (``make
top13-handoff``) gave the same sha256 for all 32 files of the 1.3
hand-off set, GDS included.

The release run of c085bf8 before it (eleventh run) gave the same
sign-off figures on the same clock tree and routing, but its views' SS
model read s_axis_tvalid's setup 14.5 ps from the netlist and its route
gate, in CI, read −25.7 ps on tile 5's scan_out paths. The two changes
after it are at the end of *The change*.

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
After the eleventh run the repair stage gives each core_clk port a
reference register of its own for the recovery, the register nearest the
mean whose clock path shares with the port's own registers only what
every core_clk register shares, so that the recovery keeps what every
timer's pick needs. The route gate then reads setup clean, and flat
timing with a top register rose from +9.43 to +16.15 ps. The 1.3 views
stage adds to the model's setup and hold tables what the timing arcs from
an output pin (a full adder's carry into its sum) take from each input,
since the model writer leaves them out: 4.50 and 17.10 ps of setup on
s_axis_tvalid at SS (rise and fall). The read-back then passes at all
three corners.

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
   * - own leakage SS / TT (``make top13-targets``)
     - 679.2 / 94.5 uW
     - 246.5 / 28.2 uW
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
     - 96.1 / 3.0 / 1.0% (7ec7bfe; 0.9% SLVT on c085bf8)
   * - utilization
     - 23.5%
     - 20.8%

Sign-off figures of the 1.3 top in the release run of 7ec7bfe, the same as
in that of c085bf8, against
release 1.2's: setup at SS +27.03 ps (+17.29) in functional mode and
+475.29 ps (+475.29) in shift; hold at FF +7.69 ps (+3.62) in both; mean
core_clk arrival at the registers 699.7 ps at SS and 401.6 ps at FF
(707.1, 401.5); port skew 37.6 ps at SS (19.4); top register skew
170.3 ps (91.1); power at the workload 167.78 mW for the block (170.98),
its clock network 5.63 mW (6.66); 167.79 mW with a window of 4096 on the
first 1.3 layout (make power-window); top's own leakage at TT 28.5 uW
(96.4); static IR drop 1.44% (1.49%); mutants 29 of 30 and 20 of 20,
coverage 99.2 and 97.5%. Flat timing with the port budgets counted from
a top register: functional setup +16.15 ps at SS and hold +7.68 ps at FF
(release 1.2 by the same method +15.52 and +3.67 ps; by the helper on
the flat netlist, release 1.2's own reading, +4.39 and +3.67 ps against
1.3's −1.14 and +7.63 ps). With a window of 4096 the block draws
167.78 mW, as with none. The uncommon clock path of each kind is in
the specification's release 1.3 section.

Open rows
---------

``signoff/pending`` lists, beside the rows of release 1.2,
hold_buffers_top13, pins_top13 and flat_timing_top13. The functional
hold buffers rose from 3,955 to 4,671, mostly on the stage hops (stage 6
to stage 7 alone took 571, since stage 7 comes 18.4 ps after stage 6 at
FF). Three attempts were built and routed: release 1.3's structure,
trials that sized the far branches' pads for FF and gave the SRAMs
release 1.2's lead (4,126 at best, with the route stage's setup into
tile 7 at +2.50 ps), and the balanced tree along each leg (3,356, but the
mean core_clk arrival 48 ps before release 1.2's at SS, which the
sign-off's goals hold within 10 ps at both corners). The pin windows
moved by more than 10 ps, and by release 1.2's own reading of flat timing
1.3 stands 5.5 ps below it. The port skew row is closed by the trim, the
leakage row of release 1.2 by this release's figure, and the rows of the
route gate's setup and the views' read-back by the changes after the
eleventh run. *Kamsack-ABE integration notes* give the 1.3 views' pin
timing.

Rebuilding
----------

From a clean clone beside the locked limits and testbench, ``make
top13-flow`` builds the 1.3 top (with the tiles' flows first), ``make
top13-handoff`` its hand-off set with the ECO'd tile's, and ``make
signoff`` signs off all three releases, release 1.3's run following
release 1.2's (``make signoff-13`` alone waits for the ECO'd tile's
verdict). Releases 1.1 and 1.2 build as their notes say.
