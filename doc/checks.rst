Kamsack-ABE project checks
==========================

The sign-off command judges timing, layout and function level by level, but
four of the project's targets lie outside it: the Vt mix of each level, the
utilization of each level, the clock arrival at the tiles seen from the
top, and timing across the hierarchy with the tiles' real netlists. Each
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
targets take its routed views once ``build/top/route`` holds them and its
placed or clock-tree views until then.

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

Results
-------

These come from the scripts at commit 825a25c. The tile is the routed tile
of commit 9235744 with its whole sign-off run, and the top is its latest
routed database, which has no sign-off run yet.

.. list-table::
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - SLVT
     - cells
     - left out
   * - tile (``make vt-mix-tile``)
     - 33,964 (69.9%)
     - 9,645 (19.9%)
     - 4,977 (10.2%)
     - 48,586
     - 109,600 taps and fill
   * - top (``make vt-mix-top``)
     - 40,039 (92.2%)
     - 2,197 (5.1%)
     - 1,199 (2.8%)
     - 43,435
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
     - 6,562.6 um2
     - 33,080.8 um2
     - 19.8%

The tile's insertion from ``make tile-clock-ports`` is below. The views miss
by up to 54 ps, because they were timed without the routed wires.

.. list-table::
   :header-rows: 1

   * - Corner
     - all registers
     - port registers, mean
     - view
   * - SS
     - 189.2 to 247.5 ps
     - 214.2 ps
     - 140.3 to 193.7 ps (fails)
   * - FF
     - 101.4 to 136.4 ps
     - 116.6 ps
     - 76.2 to 102.8 ps (max fails)

On the routed top of commit a0030dd (*Top clock trunk* in ``runs/``) the
tiles' port registers stand from their partners as below, and all tiles'
registers spread over 178.3 ps at SS and 105.7 ps at FF from the root. Every
tile passes at both corners.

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
     - −7.2

The flat timing of the routed tile alone, with the netlist and parasitics
of its whole sign-off run as the top, agrees with the sign-off's figures
within 0.6 ps at every corner in func mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - flat timing
     - sign-off
   * - setup, func SS
     - 30.05 ps
     - 30.07 ps
   * - hold, func SS
     - 16.33 ps
     - 15.71 ps
   * - setup, func FF
     - 194.79 ps
     - 195.29 ps
   * - hold, func FF
     - 7.81 ps
     - 7.75 ps

The top has no whole sign-off run, so ``make flat-timing`` cannot run on
its defaults and fails. On the latest routed top, extracted in the router
and with the tile's sign-off run under each instance, setup is met (+30.05
ps at SS, inside a tile) and hold misses by 2.88 ps at FF, from
``scan_in[7]`` into the first scan flop of tile 0. The first synchronizer
stages of both reset pins show as unconstrained endpoints in every
session. These figures are estimates until the top's own sign-off run
gives its netlist and parasitics.

Routed-flow gate
----------------

CI holds each routed level to the requirements' list of faults with
``make tile-route-gate`` and ``make top-route-gate``.
``flow/common/route_report.tcl`` reads the routed database in the router,
with the constraints and extracted wires, and writes one line for each item
of every class. ``flow/check_routed.py`` then fails on any class that is
not clean, unless ``signoff/pending`` lists its key ``route_CLASS_LEVEL``
(``LEVEL`` is ``tile`` or ``top``). A report that is missing, empty, lacks
a class or holds a line it cannot parse fails whatever the pending list
says. ``make gate-selftest`` runs the check on seven bad reports in
``tests/cases/gate`` and passes only if each fails.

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
     - the router's report holds a marker
   * - ``route_parasitics``
     - extraction is refused
   * - ``route_setup``, ``route_hold``
     - slack or TNS is negative at the slow or fast corner

Only functional mode is timed here, and the open-net test reads wire shapes
without the router's patches.
