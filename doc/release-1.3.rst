Kamsack-ABE release 1.3
=======================

Release 1.3 rebuilds the top's core clock distribution, beside release
1.2's ECO'd tile, to take back the clock network's leakage and the hold
margin that its unshared delays cost. The function is release 1.2's
(the patched sources), and the top keeps its outline, pins, pin order,
macro placement, power grid, constraints, fabric_clk tree and SRAM clock
buffers, so the LEF that the integrator holds does not change.

Status
------

Release 1.3 is not signed off. Its top was built at commit a213b0d
(``make top13-flow``) and given one whole sign-off run in the main
checkout (``signoff run -j 8 signoff/kamsack_abe_13.toml --record``, not
against the release bars and not from a clean clone). That run failed two
checks::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 11 pins over; worst rebuffer76205/A 0.6496 ns (at most 0.32),
          g_spine[2].u_stage.bc_v_out[118]$_DFF_P_/SE 0.6384 ns (at most 0.32)
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/core_clk: 0.046051 ns (at most 0.045045),
          u_collector.beat[1]$_DFFE_PP_/CLK at 0.6536, mean 0.6997; 6 of 88 port registers over

The slew misses are on the scan-enable net: the clock stage held every
input pin's net through its repairs, to keep a hold cell off
s_axis_tdata[221]'s pin net (where the router had left a short), and so
kept design repair off scan_en's long pin net too. The stage now holds
only a pin net whose one load is its port buffer. That change is
committed after a213b0d, but its layout was not built or signed off in
this release's work. The port skew miss is the collector's port registers,
which sit on a short leaf of the corner group and come 46 ps before the
mean of the top's registers at SS. The release-mode run on a clean clone,
the second clean build for the hand-off checksums and the release's CI
timing were not run.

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
core_clk are LVT, and the trunk uses BUFx16f every 200 um at most. The
specification's release 1.3 section gives the structure, the uncommon
clock path of each kind of path before and after, the hold margins by
cause, the R20 gap's cause and the targets. Review findings R31 to R35 of
*Kamsack-ABE design review* cover it. The trials are in *Release 1.3 core
clock trials* in ``runs/``.

Releases 1.2 and 1.3
--------------------

The 1.3 figures are from the layout of a213b0d and its main-checkout
sign-off run, the 1.2 figures from release 1.2's notes.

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
     - 246.0 / 28.1 uW
   * - functional hold buffers
     - 3,955
     - 4,671 (target missed)
   * - hold buffers on scan links
     - 1,074
     - 957
   * - cells as placed
     - 35,639
     - 36,078
   * - setup SS / hold FF at the route stage
     - +30.48 / +11.71 ps (release 1.1's route)
     - +26.72 / +13.21 ps
   * - Vt mix RVT / LVT / SLVT
     - 96.0 / 0.2 / 3.8%
     - 96.1 / 3.0 / 0.9%
   * - utilization
     - 23.5%
     - 20.8%

Open rows
---------

``signoff/pending`` lists hold_buffers_top13 (the functional hold
buffers rose, since the stage hops' uncommon clock path grew), pins_top13
(the pin windows moved by more than 10 ps), flat_timing_top13 (flat
setup +1.88 and hold +0.22 ps on port paths, against release 1.2's +4.39
and +3.67), and the sign-off's two failures of the 1.3 top, beside the
rows of release 1.2. The leakage row of release 1.2 is closed by this release's
figure. The electrical and port-skew failures above are this release's
next work.

Rebuilding
----------

From a clean clone beside the locked limits and testbench, ``make
top13-flow`` builds the 1.3 top (with the ECO'd tile's flow first),
``make top13-handoff`` its hand-off set, and ``make signoff`` signs off
all three releases, 1.3's run starting once the ECO'd tile's verdict is
in (``make signoff-13``). Releases 1.1 and 1.2 build as their notes say.
