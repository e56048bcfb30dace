CI from a clean clone
=====================

``.ci/run`` on a fresh clone of commit 377dd09 with an empty build folder
and an empty HOME, four threads, took 24 minutes 45 seconds and at most
4.1 GB of memory. It ended with ``13 passed, 1 failed``.

.. code-block:: text

    ci: failed: top-signoff-function
    FAIL  mutants      1 of 2 items passed, 940 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  bench        14 of 14 items passed, 26 s
    figures: bench_pair_rate_milli=1000 bench_pair_rate_two_groups_milli=1001

The tile's lock, design, bench and mutants passed, with latency_cycles 24.
The tile flow ran through routing and the GDS merge with no router
violation, and the top flow through global route with no overflow. Every
figure of the layout came out equal to the runs in the working build
folder (tile placed +31.2 ps, routed estimate +14.2 ps, top +57.0 ps at
global route, hold +2.85 ps), so the flow rebuilds from committed files
alone. Early sign-off passed at both levels, the equivalence checker proved
the tile's routed netlist and the top's placed netlist equal to their RTL,
the floorplan check passed at both levels, the scan shift simulation found
8 tile chains of 1,216 and 1,217 flops and the top's seven chains of 1,360,
1,361 and 851, and the four-state check found no unknown control output.

The lock check had nothing to compare in the clone, since the
specification's limits are compared from the project's own checkout.

The one failure is the top's mutant bar, 25 of 30 against 26. The
survivors lie in the soft-cap gradient and slope, a scale delay bit, the
divider's divisor bit 0 and a Q/dO macro clock pin. Two new jobs in the
top's jobs run (commit 1b3f1ee) then caught four of them, and the top's
mutants reached 29 of 30 and 17 of 20 in a sign-off run with ``--only
bench,mutants``. The Q/dO clock pin survivor is still uncaught. The top's mutants take
940 s of the 25 minutes, which keeps CI near its 30-minute aim.

Routed at both levels
---------------------

A later clean clone at commit 39a9ea0 ran ``.ci/run`` with an empty HOME
and four threads. It now carries both levels through detailed routing and
GDS, with the routed-flow gates, coverage and the self-tests of the
project's checks, and passed all 18 steps in 35 minutes::

    gate-selftest: listed passed with its row
    18 passed, 0 failed

The top's gate passed with two classes listed in ``signoff/pending``: the
router's 526 markers at the notch (``route_drc_top``) and the reset
synchronizers' count in ``check_setup`` (``route_unconstrained_top``).

Release 1.1
-----------

A clean clone of commit 4185633 ran ``.ci/run`` with an empty HOME, beside
the seventh make signoff run of the release, and took 25 min 11 s. It
failed the routed-flow gates of both levels and passed the other 19 steps::

    layout: tile-route-gate failed in 0m09s
    layout: top-route-gate failed in 0m14s
    19 passed, 2 failed

The tile's gate found the supply pins of the scan port buffers that the
tile's stitching adds on no net (``input_scan_in_3/VDD is on no net`` and
so on), which commit 81aa067 mends. The top's gate read the ``scan_en``
branch ``net84520`` as two pieces, which meet only on a flop's SE pin, and
the sign-off's routing check passes the net. Commit 21423ad has the gate
join pieces that meet on one pin. On the rebuilt layouts in the main
checkout both gates then passed (``route gate: tile passed``, ``route
gate: top passed, 1 listed as pending``). A clean clone of commit 1da19bf,
which holds both, then ran ``.ci/run`` with an empty HOME on an otherwise
idle machine and passed every step in 22 min 4 s::

    ci: every lane done after 22m03s, times in build/ci/times.txt
    21 passed, 0 failed

Commit 4205666 only reorders the gate's loops, and both gates passed on it
in the main checkout. The gate's pin joining was not tried on a net cut on
purpose.

The steps' times, with the sign-off run taking four to eight threads
beside them:

=======================  =======
Step                     Minutes
=======================  =======
top-signoff-function     10.2
tile-flow                6.1
handoff                  5.2
top-flow                 5.1
handoff-selftest         3.4
tile-signoff-function    3.1
tile-early, top-early    3.7
the other 14 steps       1.6
=======================  =======

Release 1.2, three lanes
------------------------

A clean clone of 8980549, with an empty HOME, ran ``.ci/run`` with the
ECO's steps in a third lane, while a whole sign-off of the ECO'd top ran
at 8 threads in the main checkout for most of its time. All 43 steps
passed, but the run took 44 min 24 s::

    ci: function lane done after 33m21s
    ci: layout lane done after 41m40s
    ci: eco lane done after 44m24s
    43 passed, 0 failed

The base steps ran 1.6 to 1.8 times slower than in release 1.1's quiet run
(``tile-flow`` 11.0 against 6.1 minutes). The longest chain was the base
tile and top flows, the ECO'd top's flow (9.0 minutes) and the ECO's
checks, among them the equivalence self-test (7.6 minutes), and the
function lane held the sign-off of three sets of sources (33.3 minutes).
The lanes were then made four: the two releases' sources each get a lane,
the equivalence self-test moves behind the tile's sign-off of the sources,
and the hand-off views behind the ECO's. That layout was then timed on a
quiet machine, below.

=============================  =======
Step (three lanes, loaded)     Minutes
=============================  =======
top-signoff-function           15.8
eco-top-signoff-function       13.7
tile-flow                      11.0
top-flow                       9.7
eco-top-flow                   9.0
eco-tile-flow                  8.5
eco-tile-equivalence-selftest  7.6
handoff                        6.5
handoff-selftest               4.2
the other 34 steps             about 25 in all
=============================  =======

Release 1.2, four lanes
-----------------------

A clean clone of 3296dda (release 19cd6ba's CI and flow, with later
documents), with an empty HOME and nothing else running on the machine,
ran ``.ci/run`` in the four lanes. All 43 steps passed in 19 min 14 s,
within the 30-minute aim::

    ci: eco lane done after 18m29s
    ci: function lane done after 18m36s
    ci: layout lane done after 18m38s
    ci: eco-function lane done after 19m12s
    43 passed, 0 failed

=============================  ============  =======
Step                           Lane          Minutes
=============================  ============  =======
eco-top-signoff-function       eco-function  9.7
top-signoff-function           function      9.3
eco-tile-equivalence-selftest  function      6.0
eco-top-flow                   eco           5.1
tile-flow                      layout        5.1
handoff                        eco-function  4.3
top-flow                       layout        4.2
eco-tile-flow                  eco           4.1
handoff-selftest               eco-function  3.4
eco-top-early                  layout        3.0
tile-signoff-function          function      2.8
=============================  ============  =======

Release 1.3, five lanes
-----------------------

The CI run on record for 024acdb failed 13 steps after 899 s with "No
space left on device": the machine's disk then had 9.5 GB free. With the
space freed, a clean clone of 024acdb ran ``.ci/run`` with an empty HOME
and a bare environment (PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE alone;
a first try without FLOW_HOME failed in synthesis, so the flow now
defaults it). All 47 steps passed in 1,123 s (18 min 43 s for the lanes),
within the 30-minute aim, and the clone's ``build/`` held 11 GB at the
end. Other work ran beside it at four threads::

    ci: function lane done after 18m16s
    ci: eco-function lane done after 18m41s
    ci: every lane done after 18m42s, times in build/ci/times.txt
    47 passed, 0 failed

=============================  ============  =======
Step                           Lane          Minutes
=============================  ============  =======
eco-top-signoff-function       eco-function  9.5
top-signoff-function           function      9.3
top13-flow                     top13         6.2
eco-tile-equivalence-selftest  function      6.0
eco-top-flow                   eco           5.2
handoff                        eco-function  4.5
tile-flow                      layout        4.4
eco-tile-flow                  eco           3.8
top-flow                       layout        3.6
handoff-selftest               eco-function  3.3
eco-top-early                  layout        2.9
top13-early                    top13         2.8
=============================  ============  =======

``.ci/run`` now stops before make when the checkout's file system has
less than 20 GB free, with the reason; a copy that asked for 20,000 GB
stopped so ("ci: only 40 GB free ..., not started"). The repair stage of
the 1.3 flow changed after this run (c085bf8), which adds well under a
minute to the top13 lane.

Release 1.3 after the release run
---------------------------------

A clean clone of 7eeb480 (the release commit c085bf8 with its records)
ran ``.ci/run`` the same way, beside other work. 46 of 47 steps passed in
1,389 s (23 min 8 s for the lanes, top13-flow 7 min 10 s); the 1.3 top's
routed-flow gate failed setup::

    route gate: setup failed; a row route_setup_top in signoff/pending would list it
        setup slow_slack_ns -0.0257
        setup slow_tns_ns -0.0931
    46 passed, 1 failed

The gate reads the constraints before parasitics with two corners, so
its port reference is a corner register, against which the paths from
tile 5 to scan_out[41] to scan_out[47] miss by up to 25.7 ps in the
router's reading, since the leakage recovery of c085bf8 counted their
budget from a node 5 register (specification, release 1.3, *Port budgets
and their reference register*). The sign-off passes them. The miss
stands in ``signoff/pending`` as route_setup_top, and the gate then
passes with it listed (main checkout).

A clean clone of 44dc886, which lists that miss, ran ``.ci/run`` again
with an empty HOME and FLOW_HOME unset, so that the flow took its
default: all 47 steps passed in 1,153 s (19 min 12 s for the lanes),
the 1.3 route gate with its two listed rows::

    route gate: setup failed, listed in signoff/pending as route_setup_top
    route gate: top passed, 2 listed as pending
    47 passed, 0 failed

Per-port budgets (7ec7bfe)
--------------------------

A clean clone of 7ec7bfe, whose repair stage gives each core_clk port a
reference register off its own registers' clock branches, ran
``.ci/run`` with an empty HOME beside the release run of the same commit
and two trial flows (15 cores shared). All 47 steps passed in 29 min
41 s, within the 30-minute aim but near it because of the other work;
top13-flow took 9 min 33 s. The 1.3 route gate now reads setup clean,
and route_setup_top has left ``signoff/pending``::

    route gate: setup clean
    route gate: hold clean
    route gate: top passed, 1 listed as pending
    47 passed, 0 failed

A clean clone of 6d5d6b4 (the release commit 7ec7bfe with its records
and the hold-buffer report) then ran ``.ci/run`` alone with an empty
HOME: all 47 steps passed in 16 min 55 s, the 1.3 route gate with setup
clean.

Route gate with figures (f917b4c)
---------------------------------

A clean clone of f917b4c, whose route gate holds each pending row to the
figures it states (*Route gate held to its rows' figures*), ran
``.ci/run`` with an empty HOME beside the thirteenth release run (15
cores shared). All 47 steps passed in 1,472 s (24 min 30 s for the
lanes, top13-flow 7 min 56 s). The gates of the three routed tops each
read 526 markers at notch pins within ``route_drc_top``, the tiles none,
and the gate's self-test failed its twelve bad cases and passed its three
listed ones::

    route gate: drc failed within the row route_drc_top of signoff/pending
    route gate: top passed, 1 listed as pending
    gate-selftest: notch-extra failed as it should
    gate-selftest: notch passed with its row
    47 passed, 0 failed
