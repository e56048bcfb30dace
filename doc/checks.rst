Kamsack-ABE project checks
==========================

The sign-off command judges timing, layout and function level by level, but
four of the project's targets lie outside it: the Vt mix of each level, the
utilization of each level, the clock arrival at the tiles seen from the
top, and timing across the hierarchy with the tiles' real netlists. A fifth
check reads the hand-off views back. Each
has a short script under ``flow/checks`` and a make target in
``flow/checks.mk``. Every script prints a PASS or FAIL line for each item
and a last line with the number of failures, and exits non-zero on a miss
and on any input that it cannot find, read or parse.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
     - Source of the limit
   * - ``vt-mix-tile``, ``vt-mix-top``
     - standard cells of the level by Vt
     - SLVT at most 25%, RVT at least 30%
     - *Kamsack-ABE specification*, Threshold voltages
   * - ``utilization-tile``, ``utilization-top``
     - standard-cell area over the free row area
     - tile at least 68% less 2 points, each level at most its
       placement density (74% tile, 62% top)
     - *Kamsack-ABE specification*, Sizing and slice width (68% start), and the
       levels' ``settings.toml``
   * - ``tile-clock-ports``
     - the tile view's insertion delay, and each tile's port registers
       against the spine registers they exchange data with
     - 27 ps
     - the setup uncertainty of both levels' constraints
   * - ``flat-timing``
     - setup and hold of the top with every tile's routed netlist and
       parasitics, func and shift at SS and FF
     - no negative slack, every loaded net annotated, no unclocked
       register or unconstrained endpoint
     - *Kamsack-ABE specification*, Clocks and interface budgets

Every input path is a make variable with a default, so a copy can be
passed in, for example
``make vt-mix-top VT_MIX_TOP_NETLIST=build/other/routed.v``. The top's
targets take its recovered views once ``build/top/recover`` holds them,
its routed views before that, and its placed or clock-tree views until
then.

Vt mix
------

``flow/checks/vt_mix.py`` reads a level's final netlist and counts the
instances of its module by the kit's Vt suffix (``_ASAP7_75t_R``, ``_L``
and ``_SL``). Taps and fill (``TAPCELL``, ``FILLER``, ``DECAP``) have no
function and would only dilute the shares, so they are left out. Tie cells
drive logic and count. At the top the tiles and the SRAM macros are named
as macros and set apart, so each level is judged on its own cells, as the
specification asks. A master that is neither a kit cell nor a named macro
stops the check.

Utilization
-----------

``flow/checks/utilization.py`` divides the standard-cell area by the area
of the rows that no macro or tile covers with its halo (1.728 um at the
top). Fill is not a cell here and taps are, as in the floorplan check. A
tile must stay at or above its 68% start less 2 points, since repair only
adds cells, and no level may pass the density at which it was placed.

The router's design area counts every instance but fill, macros and tiles
included, so only its area compares with ours. On the routed tile the two
agree: 7,467 um2 and 71% in the route stage's summary, 7,467.1 um2 and
71.5% here. On the top the router gives 108,990 um2, which is the tiles'
and macros' area with the cells, and the script prints the same figure on
its ``every instance but fill`` line.

Clock arrival at the tiles
--------------------------

The tiles' port budgets split each spine hop between the spine register and
the tile's edge register on the assumption that both are clocked at the
mean register arrival. Any skew between them moves time from one side to
the other, and the only margin that both levels' constraints keep for it is
the 27 ps of setup uncertainty. ``flow/checks/clock_ports.tcl`` runs in the
router, one corner a session, in two roles.

In the block role it reads the routed tile with the constraints of its
views, which drive no port, extracts the wires and measures the clock
arrival, midway between early and late, at every register and at the 381
port registers (those fed by ``bc_`` and ``ld_`` and those driving
``res_``). The top's tree is balanced against the tile's view, so the
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``, read
at no input transition, must lie within 27 ps of the earliest and latest
measured arrival.

In the level role it reads the top's database with the latest clock tree.
For each tile instance it takes the arrival at the tile's ``clk`` pin plus
the measured mean insertion of the port registers, and compares it with the
mean arrival of the registers in the fan-in of the tile's inputs and the
fan-out of its outputs, which are the registers of the tile's own spine
stage. It also prints the spread of all tiles' registers as seen from the
root. With ``CLOCK_PORTS_LEVEL=tile`` the routed tile stands in for the top,
its ``clk`` port for the tile's pin and its own port registers for the
spine, which must give a difference of 0.

Flat timing
-----------

``flow/checks/flat_timing.tcl`` reads the top's final netlist with the
tile's under it, links them, reads the top's parasitics and then the tile's
for every tile instance (``read_spef -path``), and times each mode's
constraints with the clocks propagated, one mode and corner a session. The
default inputs are the whole sign-off runs of both levels
(``FLAT_TOP_SIGNOFF``, ``FLAT_TILE_SIGNOFF``, each with ``layout/final.v``
and ``parasitics/SS.spef`` and ``FF.spef``), and each file can be given
alone. A driver without parasitics fails the check unless it drives nothing
(the unused outputs of full adders) or is a tie cell. The reports of each
session are in ``build/checks/flat_timing/MODE_CORNER``.

Self-test
---------

``make checks-selftest`` runs each script on bad inputs and passes only if
every one of them fails with its own verdict line, so that a crash does not
pass for a caught fault. The flat timing script must also pass the good
case. The clock port cases read the routed tile and its views, so the
tile's flow must have run first (``make tile-views``).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
   * - Vt mix
     - ``tests/cases/checks/vt_mix_slvt.v`` (60% SLVT, 20% RVT), and a
       missing netlist
   * - utilization
     - ``tests/cases/checks/utilization_full.def`` (rows 90% full), and a
       missing DEF
   * - clock ports
     - a copy of the tile's SS view whose clock tree paths start at
       1,000 ps, the tile's insertion made 100 ps late, and a missing
       database
   * - flat timing
     - ``tests/cases/checks/flat``, a top with two copies of a two-register
       block, with ``flat_block_slow.spef`` (setup -2,812 ps inside both
       copies) and with the block's SPEF missing
   * - cell count by cause
     - ``tests/cases/checks/cell_growth_no_nets.def`` (no NETS section) and
       ``cell_growth_bad_net.def`` (a net that cannot be read)
   * - scan chains of the floorplan check
     - the tile's clock-tree DEF with one scan input taken off its net by
       ``tests/cases/checks/chain_cut.sed``

Results
-------

These come from the sixth make signoff run, a clean clone of commit
d4ebbd6, on the recovered tile and top of release 1.0 (*Make signoff from
a clean clone*). The seventh run, release 1.1, passed the same checks on
its layout, and its Vt mix, flat timing and clock-port figures are given
in *Kamsack-ABE release 1.1*. The tables below were not redrawn for it.

.. list-table::
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - SLVT
     - cells
     - left out
   * - tile (``make vt-mix-tile``)
     - 42,540 (87.6%)
     - 3,226 (6.6%)
     - 2,820 (5.8%)
     - 48,586
     - 109,600 taps and fill
   * - top (``make vt-mix-top``)
     - 44,708 (96.5%)
     - 208 (0.4%)
     - 1,392 (3.0%)
     - 46,308
     - taps and fill, 8 tiles, 14 macros

.. list-table::
   :header-rows: 1

   * - Level
     - cell area
     - free rows
     - utilization
   * - tile (``make utilization-tile``)
     - 7,467.1 um2
     - 10,444.6 um2
     - 71.5%
   * - top (``make utilization-top``)
     - 7,394.7 um2
     - 29,718.4 um2
     - 24.9%

The tile's insertion from ``make tile-clock-ports`` is below, on the
extracted recovered tile, against its SS and FF views.

.. list-table::
   :header-rows: 1

   * - Corner
     - all registers
     - port registers, mean
     - view
   * - SS
     - 189.2 to 247.5 ps
     - 214.2 ps
     - 199.2 to 235.8 ps
   * - FF
     - 101.4 to 136.3 ps
     - 116.6 ps
     - 106.7 to 129.8 ps

On the recovered top the tiles' port registers stand from their partners
as below, and all tiles' registers spread over 178.3 ps at SS and 105.7 ps
at FF from the root. Every tile passes at both corners. The recovery keeps
every clock cell, so these are the figures of the routed top.

.. list-table::
   :header-rows: 1

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS (ps)
     - +25.2
     - +10.2
     - +15.0
     - +10.9
     - +6.8
     - +2.0
     - +8.3
     - +5.4
   * - FF (ps)
     - −18.5
     - −7.9
     - −12.7
     - −8.9
     - −7.5
     - −7.4
     - −8.1
     - −7.1

Flat timing of the recovered top with every tile's netlist and parasitics
keeps 0 unannotated drivers and 0 constraint gaps in every session.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - setup WNS
     - hold WNS
   * - func, SS
     - +12.35 ps, inside every tile (softcap exponent)
     - +23.33 ps
   * - func, FF
     - +234.78 ps
     - +7.81 ps
   * - shift, SS
     - +478.20 ps
     - +23.33 ps
   * - shift, FF
     - +698.89 ps
     - +7.81 ps

Flat timing reads the top's core_clk input paths about 19 ps worse than
the sign-off, because the ports' reference, the mean clock arrival at the
registers, moves later once the tiles' registers count. The top's first
leakage recovery spent that margin on a scan input path, which only this
check caught (*Leakage recovery at both levels*, paths that only flat
timing saw).

Hand-off read-back
------------------

``make handoff-check`` (``flow/checks/handoff_check.py``) reads the
hand-off views back with the tools that consume them. The router reads
each level's LEF, whose size, pins and layers must match the GDS top cell
and the netlist's ports. The timer reads each netlist with its SPEF, each
mode's constraints and the Liberty of SS and FF, and the worst setup and
hold must come within 10 ps (setup within 1% of the period) of the
level's whole sign-off on the same layout. Each timing model's port
slacks must come within 10 ps of its netlist's, and the manifest's
checksums must hold. A level that cannot be compared with a whole
sign-off of the same layout fails. ``make handoff-selftest`` runs it on
seven bad views from ``tests/cases/handoff`` (*Hand-off views and their
read-back*, in ``runs/``).

Routed-flow gate
----------------

CI holds each routed level to the requirements' list of faults with
``make tile-route-gate`` and ``make top-route-gate``, and the routed levels
of the later releases with ``eco-tile-route-gate``, ``eco-top-route-gate``
(release 1.2) and ``top13-route-gate`` (release 1.3), all against the same
rows.
``flow/common/route_report.tcl`` reads the routed database in the router,
with the constraints and extracted wires, and writes one line for each item
of every class. The router's markers are counted by type and by place:
at notch pins (a port's pin clear of the die's bounding box, which on the
top puts it on an inner edge of the notch), at other port pins, or away
from the pins. ``flow/check_routed.py`` then fails on any class that is
not clean, unless ``signoff/pending`` has a row ``route_CLASS_LEVEL``
(``LEVEL`` is ``tile`` or ``top``) whose reason begins with the figures it
covers, and every failing item stays within them. A figure is a value and
an item of the class, or for the router a count, a marker type and a
place, as in::

    route_drc_top    covers 263 Lef58SpacingEndOfLine at notch pins and 263 Short at notch pins; ...
    route_hold_top   covers -0.004 fast_slack_ns and -0.010 fast_tns_ns; ...

A count of faults or markers may not rise above its figure, and a slack or
TNS may not fall below it. A failing item with no figure, a row with no
figures, and a report whose marker lines do not add up to its total fail
the gate. A report that is missing, empty, lacks a class or holds a line
it cannot parse fails whatever the pending list says.

``make gate-selftest`` runs the check on the cases in
``tests/cases/gate``. It must fail on twelve of them: eight bad reports,
the top's report with the markers that ``signoff/pending`` lists and one
more, a setup miss beyond its row's figure, a row with no figures and a
row whose figure names no marker type and place. It must pass on three
whose rows cover their faults exactly, one of them the top's report held
to ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Class
     - Fails when
   * - ``route_sdc``
     - any warning while the constraints are read
   * - ``route_unconstrained``
     - any count of ``check_setup`` is not zero
   * - ``route_macros``
     - a macro is not fixed, leaves the die, is off the grid or overlaps another
   * - ``route_supply``
     - a supply pin is on no net or the wrong one, or a macro pin touches no grid wire
   * - ``route_unrouted``
     - a net of two or more pins has no wire or misses a pin
   * - ``route_drc``
     - the router's report holds a marker, counted by type and place
   * - ``route_parasitics``
     - extraction is refused
   * - ``route_setup``, ``route_hold``
     - slack or TNS is negative at the slow or fast corner

Only functional mode is timed here, and the open-net test reads wire shapes
without the router's patches.

``make gate-cut-selftest`` also runs the gate on two copies of the routed
tile that ``tests/cases/gate/cut_net.tcl`` writes, each with one segment
taken out of one signal net's wire. In the first the net's pins fall into
two groups, and the gate must fail with that net named as in two pieces.
In the second the two pieces still meet on a pin, and the tile must pass.

Release 1.2
-----------

Every check above runs on the ECO'd layouts too, as a target of
``flow/eco_checks.mk`` that points the base check at the ECO's files:
``eco-vt-mix-tile``, ``eco-utilization-top``, ``eco-tile-clock-ports``,
``eco-flat-timing``, ``eco-scan-tile``, ``eco-xcheck-top``,
``eco-tile-route-gate``, ``eco-handoff-check`` and so on. Two checks are
new.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
   * - ``eco-scan-links``
     - hold buffers on scan links standing in each ECO'd DEF, against the
       recovered DEF of release 1.1, both by ``flow/common/cell_growth.py``
     - at most one more for each new flop, since each makes one link
   * - ``eco-tile-equivalence-selftest``
     - the ECO'd tile's equivalence run against the patched sources, on a
       copy whose window test reads window bit 1 for bit 0
       (``tests/cases/eco/wrong_window.py``)
     - must end NOT equivalent

``eco-scan-links`` fails when a count cannot be read, and was seen to fail
with a scan-stage DEF as its base. The equivalence self-test passes only on
the checker's own NOT equivalent verdict, so a crash or an undecided run
fails it.
