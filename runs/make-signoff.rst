Make signoff from a clean clone
===============================

``make signoff THREADS=6`` ran twice on clones of the repository under
``/var/cache``, each with ``build/`` linked to an empty folder of its own
and an empty HOME. The sign-off's lock check finds no locked limits beside
such a clone and prints N/A.

First run
---------

The clone was made at commit c133800. Before its top reached the route
stage, the clone took commit 78470af, which only changes the route stage's
ECO rounds, so the top's route ran with them. The flows of both levels from
synthesis to GDS took about 19 minutes, the tile's whole sign-off about 20
and the top's 73, most of that in drc (3,649 s).

.. code-block:: text

    signoff: kab_tile: SIGNOFF PASS kab_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    signoff: kamsack_abe: SIGNOFF FAIL kamsack_abe (not signed off): 24 passed; failed: gatesim, drc, lvs, record
    signoff: scan-tile: pass
    signoff: scan-top: pass
    signoff: xcheck-tile: pass
    signoff: xcheck-top: pass
    signoff: vt-mix-tile: pass
    signoff: vt-mix-top: pass
    signoff: utilization-tile: pass
    signoff: utilization-top: pass
    signoff: tile-clock-ports: FAIL
    signoff: flat-timing: FAIL

The top's failures, by class:

``lvs`` and ``drc`` ``gds/cells``
    ``g_tile[0].u_tile (kab_tile) is not at its place in the GDS``, for all
    eight tiles. The GDS merge took the tile's abstract by a relative path,
    which the reader resolves from the DEF's folder, so it placed empty
    dummies of no size, and the flipped tiles landed elsewhere. Fixed in
    57355e8 with absolute LEF paths.

``gatesim``
    Every run failed at time 0 on the tile's assertions
    (``kab_tile.sv:241: swap_on_first_slice``), on both netlists. At the
    top the tile's reset comes from registers that power up at random, and
    the assertions were armed on the random state. Starting them at the
    first reset (fe6a5ca) fixed the synthesized netlist. Two random starts
    of the final netlist still failed at 2 ns, where a short low pulse from
    the reset pipeline cleared a tile while the spine sent random slices,
    so the assertions now wait for a reset of eight cycles (e89aaa3). With
    that, ``gatesim`` passes 20 of 20 items on the same layout
    (``--only gatesim``).

``drc`` rules
    .. code-block:: text

        fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (1.44, 448.79), (1.44, 451.19); stock blocks have none
        fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (1.44, 271.74); stock blocks have none

    All four lie 1.44 um inside the left edge, beside the channel pins
    there. The router's own check and the sign-off's routing check find
    nothing at those places. They stay listed in ``signoff/pending``.

``record``
    The top had no row in ``runs/signoff.csv``. It was recorded in d02079f
    from a run of the figures' checks on the same layout.

The levels check printed N/A, because the tile's entry named its netlist
and no GDS, which makes it no hardened block to the sign-off. With the GDS
in its place (commit 753884a) ``--only levels`` passed 1 of 1 on this
run's tile sign-off.

The project's checks: the clock-port check fails on two tiles (tile 1
+39.4 ps and tile 2 +30.0 ps at SS, against 27), and flat timing meets
setup and hold everywhere but fails on one constraint gap in each session,
the two reset synchronizers' first stages.

========================  ==========  ==========  ==========  ==========
flat timing (ps)          func SS     func FF     shift SS    shift FF
========================  ==========  ==========  ==========  ==========
setup WNS                 +12.35      +262.88     +459.18     +691.54
hold WNS                  +23.54      +7.81       +23.54      +7.81
========================  ==========  ==========  ==========  ==========

Top figures from this run's sign-off: setup +43.8 ps at SS (func), hold
+0.06 ps at FF from ``scan_in[22]`` into ``g_tile[2].u_tile/scan_in[6]``,
TNS 0, power 168.3 mW with the tiles' own 13.45 mW each, IR drop 1.35%
(9.4 mV) against 1.7%, clock latency 710 ps and skew 69 ps at the
registers, router violations 0 in the sign-off's check, utilization 46.5%
as the sign-off counts it (cells, taps and macros over the core), and
mutants passed both draws.

Second run
----------

A second clone at commit b1bdc6f started from a copy of the first run's
layout stages and rebuilt by content. Only the tile's synthesis (which gave
the same netlist), both GDS merges and the sign-off runs ran again. Midway
the clone took d02079f, which adds the top's row to ``runs/signoff.csv``.
The tile's sign-off took about 20 minutes and the top's 67, of which drc
took 3,411 s.

.. code-block:: text

    signoff: kab_tile: SIGNOFF PASS kab_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    signoff: kamsack_abe: SIGNOFF FAIL kamsack_abe (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: tile-clock-ports: FAIL
    signoff: flat-timing: FAIL

Every other project check passed, as in the first run. The top now passes
lvs (7 of 7), gatesim (20 of 20) and drc (3 of 3). The four drc markers of
the first run are gone with the tiles placed right in the GDS. The one
failure left is ``record``::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The partial run that recorded the top's row had left out the check that
gives ``timed_endpoints``. That figure was then recorded by
``--only constrained --record`` on the same layout. The tile's sign-off
figures match the first run's: setup +25.2 ps, hold +7.75 ps and power
13.46 mW. The top's figures match too: setup +43.8 ps, hold +0.06 ps, power
168.3 mW and IR drop 1.35%. Flat timing and the clock-port check also
repeat the first run's figures.

The levels check was still N/A, since this clone's configuration predates
commit 753884a.

Third run
---------

A clean clone at commit 8b66c15, the first with the clock trunk, ran
``make signoff`` at 4 threads from an empty build folder, beside a CI run
and other work. The tile's flow and sign-off repeat the earlier figures.
The top's sign-off took about 95 minutes, drc 4,859 s of it.

.. code-block:: text

    signoff: kab_tile: SIGNOFF PASS kab_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    signoff: kamsack_abe: SIGNOFF FAIL kamsack_abe (not signed off): 26 passed; failed: routing, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

Every project check passed: scan and four-state runs at both levels, Vt
mix, utilization, the clock-port check (all eight tiles at both corners)
and flat timing (func: setup +12.35 ps at SS, hold +7.76 ps at FF; shift:
setup +470.49 ps, hold +7.76 ps), which no longer counts the reset
synchronizers as unconstrained. The levels check was judged and passed.
The top failed three checks::

    fail slew/func/SS: 14 pins over; worst g_spine[4].u_stage.bc_v_out[14]$_DFF_P_/D 0.4257 ns (at most 0.32), hold103752/Y 0.4189 ns (at most 0.32)
    fail rules/Metal_Spacing/M5: 2 in .../routing/violations.txt: obstruction: and ... s_axis_tdata[186] at 154.236 202.140 um
    fail setup_slack_ns: 0.014142, recorded as 0.043755 (within 0.018)

The slew misses came from an HB1xp67 hold cell driving 80 um and from
repair buffers that design repair had left at the limit on placement
estimates. The routing markers came from the notch windows of the route
stage, where the router drew M5 wire 0.036 um from the notch. The record
held the stock tree's figures. Commit a0030dd answers all three (*Top clock
trunk*, final layout), and bbfa96c records the new layout's figures. Other
figures of this run: setup +14.1 ps, hold +9.6 ps at FF, power 172.8 mW,
IR drop 1.67%, register clock latency 664 ps at SS, skew at the registers
92 ps.

Fourth run
----------

A clean clone at commit a0030dd ran ``make signoff`` at 4 threads from an
empty build folder. Before the top's sign-off reached its record check, the
clone took bbfa96c, which records this layout's figures in
``runs/signoff.csv`` from a partial run on the same layout built in the
main checkout. The tile's sign-off took about 20 minutes and the top's
about 80, drc 4,369 s of it. Both levels pass, and so does every project
check.

.. code-block:: text

    signoff: kab_tile: SIGNOFF PASS kab_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    signoff: kamsack_abe: SIGNOFF PASS kamsack_abe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: scan-tile: pass
    signoff: scan-top: pass
    signoff: xcheck-tile: pass
    signoff: xcheck-top: pass
    signoff: vt-mix-tile: pass
    signoff: vt-mix-top: pass
    signoff: utilization-tile: pass
    signoff: utilization-top: pass
    signoff: tile-clock-ports: pass
    signoff: flat-timing: pass
    signoff: every level and check passed

The levels check was judged and passed (1 of 1), and the record check
compared 17 figures. The lock check is N/A here, since the clone had no
locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - kab_tile
     - kamsack_abe
   * - setup WNS, func at SS
     - +25.2 ps
     - +34.9 ps
   * - worst hold at FF, func and shift
     - +7.75 ps
     - +12.5 ps
   * - setup WNS, shift at SS
     - +5,703 ps
     - +486.4 ps
   * - flat timing, func (setup at SS, hold at FF)
     - −
     - +12.35 ps, +7.81 ps
   * - flat timing, shift (setup at SS, hold at FF)
     - −
     - +478.20 ps, +7.81 ps
   * - clock latency and skew at the registers, SS
     - 239.5 ps, 24.3 ps
     - 665.7 ps, 107.1 ps
   * - port skew
     - 9.5 ps
     - 31.2 ps
   * - cells, sign-off's count (synthesis, placed)
     - 42,074, 48,586
     - 19,745, 46,308
   * - power at the workload (TT)
     - 13.46 mW
     - 173.4 mW
   * - static IR drop
     - 0.17%
     - 1.55%
   * - router and drc markers
     - 0 and 0
     - 0 and 0 in the sign-off; the router's own report keeps 526 at the notch

The tiles' clock ports stand at +2.0 to +25.2 ps from their partners at SS
and −18.5 to −7.2 ps at FF. The top's hold kept 12.5 ps against 8.28 ps at
the route stage of the stock tree, and 0.06 ps in the second run. Flat
timing keeps 0 constraint gaps in every session.

The testbench took two commits after this run (08b1786, 7625364), which add
stimulus for three surviving control mutants. On this layout the new bench
passed gatesim (20 of 20) and bench (14 of 14) in a partial run, and the
mutant check with it gave 29 of 30 and 20 of 20.

Fifth run, with the release bars
--------------------------------

A clean clone at commit d22c9a8, the first with the top's leakage recovery
in the flow, ran ``make signoff SIGNOFF_FLAGS=--release`` at 4 threads, so
that each level's sign-off ran whole against the release bars
(``signoff run --release``). The recovered DEFs of both levels were the
same files as in the checkout. Both levels gave SIGNOFF PASS with the
release bars, the top with its levels judged and 17 figures within the
record, and the top's drc took 4,251 s. The project's checks passed but
one::

    signoff: kab_tile: SIGNOFF PASS kab_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    signoff: kamsack_abe: SIGNOFF PASS kamsack_abe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: flat-timing: FAIL
    FAIL  flat timing func SS setup WNS -14.28 TNS -14.28, hold WNS 23.33 TNS 0.00 (ps), 8 blocks, 0 drivers unannotated, 0 constraint gaps

Flat timing failed on one path in functional mode, from ``scan_in[43]``
through the top's input buffer, three slew buffers and a rebuffer into the
scan input of ``load_data[41]`` in tile 5. Before the top's recovery the
path was not among the worst ten, which ended at +13.34 ps. The recovery had
moved the three slew buffers to RVT, judged on the tile's view, where the
path kept +21.3 ps (the sign-off's own worst setup). Flat timing reads it
35.6 ps worse, for two reasons that the flat reports show:

* The scan inputs' budget is taken from the mean clock arrival of the
  registers. With the tiles flat, their registers count too, and the
  reference pin moves from a top register at 709.0 ps to one inside tile 1
  at 728.2 ps, so every core_clk input path loses 19.2 ps.
* The tile's view reads this scan input 16.4 ps early. Inside the tile the
  pin drives a hold buffer (HB1xp67, 113 ps at SS) into the flop's scan
  input, behind the load registers' clock gate.

The out_ready path into the collector's clock gate lost the same 19.2 ps
and read +8.77 ps flat. Every other path kept at least +12.35 ps, and hold
was unchanged at +7.81 ps.

The fix is in the top's recovery stage (commit d4ebbd6), since the design
must hold what flat timing reads: cells on paths from the data input ports
now keep their flavor (157 cells), and flat timing on the new recovered top
gives +12.35 ps setup and +7.81 ps hold again (*Leakage recovery at both
levels*). This run's figures were:

.. list-table::
   :header-rows: 1

   * - Figure
     - kab_tile
     - kamsack_abe
   * - setup WNS, func at SS
     - +25.2 ps
     - +21.3 ps (was +34.9)
   * - worst hold at FF, func and shift
     - +7.75 ps
     - +12.5 ps
   * - flat timing, func (setup at SS, hold at FF)
     - −
     - −14.28 ps, +7.81 ps
   * - power at the workload (TT)
     - 13.46 mW
     - 173.3 mW
   * - static IR drop
     - 0.17%
     - 1.54%
   * - coverage (lines, branches)
     - 99.5%, 98.6%
     - 99.0%, 97.2%
   * - mutants (all, control)
     - 26 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - Vt mix (RVT, LVT, SLVT)
     - 87.6%, 6.6%, 5.8%
     - 96.9%, 0.2%, 2.9%

Sixth run, the release
----------------------

A clean clone of commit d4ebbd6, with the top's recovery keeping the input
paths, ran ``make signoff SIGNOFF_FLAGS=--release`` at 4 threads. The clone
stood beside the specification's locked limits, so the lock check ran
too. The run built both levels and the hand-off views, signed off both
levels whole against the release bars, and ran every project check, the
views' read-back last. The top's drc took 4,616 s::

    signoff: kab_tile: SIGNOFF PASS kab_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff: kamsack_abe: SIGNOFF PASS kamsack_abe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: scan-tile: pass
    signoff: scan-top: pass
    signoff: xcheck-tile: pass
    signoff: xcheck-top: pass
    signoff: vt-mix-tile: pass
    signoff: vt-mix-top: pass
    signoff: utilization-tile: pass
    signoff: utilization-top: pass
    signoff: tile-clock-ports: pass
    signoff: flat-timing: pass
    signoff: handoff-check: pass
    signoff: every level and check passed

The levels check judged the top against the tile's PASS, and the record
check compared 17 figures of the top and 15 of the tile within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - kab_tile
     - kamsack_abe
   * - setup WNS, func at SS
     - +25.2 ps
     - +27.5 ps
   * - worst hold at FF, func and shift
     - +7.75 ps
     - +12.5 ps
   * - setup WNS, shift at SS
     - +5,703 ps
     - +486.3 ps
   * - flat timing, func (setup at SS, hold at FF)
     - −
     - +12.35 ps, +7.81 ps
   * - flat timing, shift (setup at SS, hold at FF)
     - −
     - +478.20 ps, +7.81 ps
   * - clock latency and skew at the registers, SS
     - 239.5 ps, 24.3 ps
     - 665.7 ps, 107.1 ps
   * - cells, sign-off's count (synthesis, placed)
     - 42,074, 48,586
     - 19,745, 46,308
   * - Vt mix of the final netlist (RVT, LVT, SLVT)
     - 87.6%, 6.6%, 5.8%
     - 96.5%, 0.4%, 3.0%
   * - power at the workload (TT)
     - 13.46 mW
     - 173.3 mW
   * - static IR drop
     - 0.17%
     - 1.54%
   * - sustained workload
     - latency_cycles 24
     - pair_rate_milli 1000, and 1001 at two groups a pass
   * - coverage (lines, branches)
     - 99.5%, 98.6%
     - 99.0%, 97.2%
   * - mutants (all, control)
     - 26 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - router and drc markers
     - 0 and 0
     - 0 and 0 in the sign-off; the router's own report keeps 526 at the notch

The hand-off read-back compared each level with this run's sign-off:

=============  ===============  =========  ===========
Level          Figure           Read-back  Sign-off
=============  ===============  =========  ===========
kab_tile       func setup, SS   +20.21 ps  +25.16 ps
kab_tile       func hold, FF    +8.18 ps   +7.75 ps
kamsack_abe    func setup, SS   +19.98 ps  +27.49 ps
kamsack_abe    func hold, FF    +11.02 ps  +12.47 ps
kamsack_abe    shift setup, SS  +473.7 ps  +486.3 ps
kamsack_abe    shift hold, FF   +12.38 ps  +12.47 ps
=============  ===============  =========  ===========

Every port slack of both levels' timing models came within 10 ps of its
netlist at SS, TT and FF (798 in the tile, 940 in the top), but the reset
pins' setup, which the models cannot carry. The manifest of the views,
written at d4ebbd6 on a clean tree:

.. code-block:: text

   kab_tile/kab_tile.gds              kab_tile     gds      -            67797936  e2f42e655e6f0f5b97b6ec9cfe2abc8f6ee7f58187c22da6e59028f9626008cd
   kab_tile/kab_tile.lef              kab_tile     lef      -               59386  cd5adc76c5d6f3a2247f74107ad1481054fd61a2cf25be3c17a389fedca304b0
   kab_tile/kab_tile_SS.lib           kab_tile     liberty  SS            1065783  f6e90daf7558b958da0d8e4545e390ccfd4839e512bbd6d20b743c3b0bf782db
   kab_tile/kab_tile_TT.lib           kab_tile     liberty  TT            1047465  1702510cfb8719ea83acab9fcdd6d3567fb2e938b30070ef4b4c0a703bf0d18e
   kab_tile/kab_tile_FF.lib           kab_tile     liberty  FF            1038973  23a0ac2abc7193f6250b52511650832ba485b9f441e1d2f7acab8e3c98d886c0
   kab_tile/kab_tile.v                kab_tile     netlist  -            14200266  2d2d3c43ab41bfa1e16204657dfc697873eba63e7d414a638042af1451518362
   kab_tile/kab_tile.spef             kab_tile     spef     SS,TT,FF     41088340  08fb117729792b088bced8306c073621ece762eeb892a16b0c4e63905d7b4057
   kab_tile/kab_tile_func.sdc         kab_tile     sdc      func             2103  ca1187bdfb47fffac5d0903804b135f08f05564945aed351ae0103629ac520d2
   kab_tile/kab_tile_shift.sdc        kab_tile     sdc      shift            1604  e360b49ff45100c24859f5c3fb08f88f59f753d1058e521c8d121ab5db175cb7
   kab_tile/kab_tile_views.sdc        kab_tile     sdc      views            2124  0de4281a268fafb57ac93a9b9bada62d6e583239d841a869282ae61bfd148874
   kamsack_abe/kamsack_abe.gds        kamsack_abe  gds      -           202612582  693c44f0fc3947dc18fa63c460c0459e783bc89edb5263b082ab7f1af776b031
   kamsack_abe/kamsack_abe.lef        kamsack_abe  lef      -               90222  c91a854234bffbfe168b76f0871a21324331264984c9962e2b8dd1c8c1a31760
   kamsack_abe/kamsack_abe_SS.lib     kamsack_abe  liberty  SS            1212465  37c4bc2bf39d647fa90fab25c2a69fa3947e39fb33ef9d7d00155e24e6ccb144
   kamsack_abe/kamsack_abe_TT.lib     kamsack_abe  liberty  TT            1210354  b9638014f369b4d40f4489366371ec31cf9744b60d597431a76d5b4c12c38191
   kamsack_abe/kamsack_abe_FF.lib     kamsack_abe  liberty  FF            1204962  95d5aff766c1c70e186103fa7bad9b45f83ef23bbd68d54a15abe7d1ff792d89
   kamsack_abe/kamsack_abe.v          kamsack_abe  netlist  -            37036543  77e8243227d69239ec4f989c11e324191003c319effd1bb9391a9bf62a856559
   kamsack_abe/kamsack_abe.spef       kamsack_abe  spef     SS,TT,FF    106761584  0e785bae93a28eb8b3cb57296850b37011bfd72723d982fb365e9666019ad109
   kamsack_abe/kamsack_abe_func.sdc   kamsack_abe  sdc      func             5947  b64b5b9bd646c52731d895a72130beadfdc50a2f699dd902e019ba88ca96b469
   kamsack_abe/kamsack_abe_shift.sdc  kamsack_abe  sdc      shift            5415  8fb6b745eeea8eef2b9f77d890eb7a91e268439dfee1221c9974cfbda5bc8d4d
   kamsack_abe/kamsack_abe_views.sdc  kamsack_abe  sdc      views            5974  a916ee1cbbd4dc86f0b087face298e6bcaeb8f7ad24a9883c9a67a507f99ef1d

The GDS files carry the time of writing in their headers, so their
checksums change from build to build, while the other views repeat.

After the run, a partial run of slack and power with ``--record`` on this
build renewed the top's setup (+27.5 ps) and power (173.33 mW) in
``runs/signoff.csv`` (commit 6c3ceed), which had held the unrecovered
top's.

Seventh run, release 1.1
------------------------

A clean clone of commit b31ff58, beside the specification's locked limits
and testbench, started ``make signoff SIGNOFF_FLAGS=--release`` at 4
threads from an empty build folder. Flat timing in the main checkout then
failed that layout (the top's hold margin of 10 ps, *Scan chains in
clock-leaf order*), so the run was stopped in the top's clock stage, the
clone took 847728d, and ``make signoff`` started again in the same folder,
which reran every stage whose inputs had changed and kept the tile's
(their stamps are content hashes). Before the tile's record check, the
clone took a1d7942, which only renews ``runs/signoff.csv`` from partial
runs with ``--record`` on the same layout built in the main checkout (the
recovered DEFs of both levels were byte for byte the clone's).

That run failed the tile's whole sign-off on two checks of one cause. The
scan port buffers that the tile's stitching adds came in after the power
grid, and nothing joined their supply pins::

    FAIL  grid         6 of 7 items passed, 193 s
            fail pins: 32 supply pins are on no net of their kind (global_connect ties cells that were added late): input_scan_in_0/VDD, input_scan_in_0/VSS, ...
    ERROR ir           0 of 1 items passed, 697 s
            error run: the current of input_scan_in_0, input_scan_in_1, input_scan_in_2 and 13 more cannot be counted, since their supply pins are on no supply net
    SIGNOFF FAIL kab_tile (not signed off): 26 passed; failed: grid, ir

CI's routed-flow gate on a clean clone of 4185633 failed on the same pins.
The top's sign-off was stopped, since its levels check needs the tile's
pass. Commit 81aa067 joins the pins in the tile's clock stage, and
``make signoff`` started a third time in the clone, with the sign-off
command at 8 threads (``SIGNOFF="signoff run -j 8"``) and the flow still
at 4.

That third start, at 81aa067, rebuilt the tile from its clock stage,
found every stage of the top up to date (the tile's views came out byte
for byte as before), wrote the hand-off views, signed off both levels
whole against the release bars and ran every project check. The top's drc
took 2,240 s at 8 threads::

    signoff: kab_tile: SIGNOFF PASS kab_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff: kamsack_abe: SIGNOFF PASS kamsack_abe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: scan-tile: pass
    signoff: scan-top: pass
    signoff: xcheck-tile: pass
    signoff: xcheck-top: pass
    signoff: vt-mix-tile: pass
    signoff: vt-mix-top: pass
    signoff: utilization-tile: pass
    signoff: utilization-top: pass
    signoff: tile-clock-ports: pass
    signoff: flat-timing: pass
    signoff: handoff-check: pass
    signoff: every level and check passed

The lock check compared the locked limits and testbench (0 of 8 locked
files changed), the top's levels check read the tile's PASS, and the
record check compared 15 figures of the tile and 17 of the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - kab_tile
     - kamsack_abe
   * - setup WNS, func at SS
     - +16.7 ps
     - +17.1 ps
   * - worst hold at FF, func and shift
     - +10.4 ps
     - +3.6 ps
   * - setup WNS, shift at SS
     - +5,755 ps
     - +475.3 ps
   * - flat timing, func (setup at SS, hold at FF)
     - −
     - +5.99 ps, +3.67 ps
   * - flat timing, shift (setup at SS, hold at FF)
     - −
     - +466.91 ps, +3.67 ps
   * - clock latency and skew at the registers, SS
     - 242.1 ps, 36.6 ps
     - 706.6 ps, 91.0 ps
   * - port skew
     - 18.6 ps
     - 19.4 ps
   * - cells, sign-off's count (synthesis, placed)
     - 42,074, 46,385
     - 19,745, 35,304
   * - power at the workload (TT)
     - 13.26 mW
     - 172.39 mW, the block
   * - static IR drop, worst rail
     - 0.22% (VDD)
     - 1.49% (VSS)
   * - coverage, lines and branches
     - 99.5%, 98.6%
     - 99.0%, 97.2%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 29 of 30, 20 of 20

The hand-off manifest names commit 81aa067 on a clean tree. Both GDS files
carry that commit's time in their headers::

   kab_tile/kab_tile.gds              kab_tile     gds      -            67785310  2405cc29e93666c0b57287b190a1ea67b4e8644baa625d7f8609b524f0f4aba1
   kamsack_abe/kamsack_abe.gds        kamsack_abe  gds      -           194112604  68414bf8e25be6bff3c7854349a8d5d8463346094f1e0f7ee335f24d2999409f

The whole manifest is ``build/handoff/manifest.txt`` of such a run. Two
builds of the GDS from one commit were compared only in the hand-off
record, on the release 1.0 layout; the clean-clone rebuild of 81aa067 was
not repeated.

Eighth run, release 1.2
-----------------------

A clean clone of commit 19cd6ba, beside the specification's locked limits
and testbench, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF="signoff run -j 6"`` from an empty build folder, with the flow at
4 threads. It built release 1.1's databases and release 1.2's ECO'd
layouts and both hand-off sets in one make (34 minutes), then signed off
the base tile and top beside the ECO'd tile and top, each level's tile
first, and ran both releases' project checks. It took 101 minutes in all,
on that one commit, and ended::

    signoff-base: kab_tile: SIGNOFF PASS kab_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff-base: kamsack_abe: SIGNOFF PASS kamsack_abe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-base: scan-tile: pass
    signoff-base: scan-top: pass
    signoff-base: xcheck-tile: pass
    signoff-base: xcheck-top: pass
    signoff-base: vt-mix-tile: pass
    signoff-base: vt-mix-top: pass
    signoff-base: utilization-tile: pass
    signoff-base: utilization-top: pass
    signoff-base: tile-clock-ports: pass
    signoff-base: flat-timing: pass
    signoff-base: handoff-check: pass
    signoff-eco: kab_tile_eco: SIGNOFF PASS kab_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff-eco: kamsack_abe_eco: SIGNOFF PASS kamsack_abe_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-eco: eco-scan-tile: pass
    signoff-eco: eco-scan-top: pass
    signoff-eco: eco-xcheck-tile: pass
    signoff-eco: eco-xcheck-top: pass
    signoff-eco: eco-vt-mix-tile: pass
    signoff-eco: eco-vt-mix-top: pass
    signoff-eco: eco-utilization-tile: pass
    signoff-eco: eco-utilization-top: pass
    signoff-eco: eco-scan-links: pass
    signoff-eco: eco-tile-clock-ports: pass
    signoff-eco: eco-flat-timing: pass
    signoff-eco: eco-handoff-check: pass
    signoff: both releases passed

An earlier start on 70df890 was stopped in its sign-off phase, since that
commit lacked the ECO'd top's row in ``runs/signoff.csv`` and its record
check would have failed. 19cd6ba adds the row and nothing else.

The lock check compared the locked files (0 of 8 changed) in all four
runs, the ECO'd top's levels check read the ECO'd tile's PASS, and the
record check compared 13 figures of the ECO'd tile and 15 of the ECO'd
top, each equal to the main checkout's runs. The frozen check found no
change of ports, pins, pin order, outline, placement or clock tree beyond
the listed swept gates and new flops, and the goals held: cells added 193
(at most 233) and 478 (522), nets routed again 388 (621) and 1,277
(1,321), no cell moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - kab_tile_eco
     - kamsack_abe_eco
   * - setup WNS at SS, func and shift
     - +16.67 ps, +5,755.6 ps
     - +17.29 ps, +475.29 ps
   * - worst hold at FF, func and shift
     - +10.39 ps
     - +3.62 ps
   * - flat timing (setup at SS, hold at FF)
     - −
     - func +4.39, +3.67 ps; shift +466.91, +3.67 ps
   * - tile clock ports, worst
     - −
     - tile 0 −22.8 ps at FF, +16.3 ps at SS (within 27)
   * - hold buffers on scan links
     - 314 (310 in 1.1, 45 new links)
     - 1,074 (1,070 in 1.1, 30 new links)
   * - power at the workload, TT; worst drop
     - 13.27 mW; 0.22%
     - 170.98 mW for the block; 1.49%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

A second clean clone of 19cd6ba built ``make handoff eco-handoff`` alone
(31 minutes at 4 threads). Its release 1.2 manifest lists the same 32
files with the same sha256 as the release run's, the two GDS files
included (``kab_tile.gds`` 944644f2, ``kamsack_abe.gds`` 2d9e089f, SS views
9d15adf5 and 04655ae8), and only the time of writing differs. Its release
1.1 manifest equals the release run's as well, and against release 1.1's
own manifest (commit 81aa067) only the two GDS files differ, whose headers
carry the commit's time.

Ninth run, release 1.3, stopped
-------------------------------

A clean clone of 0c34a57 ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF="signoff run -j 5"``, with the three releases' sign-off runs side
by side and a second clean build of the hand-off views beside it. The
build took 37 minutes, and both tiles' sign-off passed::

    signoff-base: kab_tile: SIGNOFF PASS kab_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff-eco: kab_tile_eco: SIGNOFF PASS kab_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

With three top-level runs at once, each sign-off process holding 9 to
10 GB, the machine ran out of memory and the kernel killed the ECO'd
top's run after its placement check::

    Out of memory: Killed process 6055 (python3) total-vm:15305296kB, anon-rss:10980676kB
    signoff-eco: kamsack_abe_eco: PASS  placement    4 of 4 items passed, 347 s

The run was stopped. ``make signoff`` now runs release 1.3's sign-off
after release 1.2's, beside release 1.1's (b63a864), so that no more than
two top-level runs share the machine.

Tenth run, release 1.3
----------------------

A clean clone of b63a864, beside the specification's locked limits and
testbench, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF="signoff
run -j 7"`` from an empty build folder, release 1.3's sign-off following
release 1.2's beside release 1.1's. It took 166 minutes on that one
commit and ended::

    signoff-base: kab_tile: SIGNOFF PASS kab_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff-base: kamsack_abe: SIGNOFF PASS kamsack_abe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-base: scan-tile: pass
    signoff-base: scan-top: pass
    signoff-base: xcheck-tile: pass
    signoff-base: xcheck-top: pass
    signoff-base: vt-mix-tile: pass
    signoff-base: vt-mix-top: pass
    signoff-base: utilization-tile: pass
    signoff-base: utilization-top: pass
    signoff-base: tile-clock-ports: pass
    signoff-base: flat-timing: pass
    signoff-base: handoff-check: pass
    signoff-eco: kab_tile_eco: SIGNOFF PASS kab_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff-eco: kamsack_abe_eco: SIGNOFF PASS kamsack_abe_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-eco: eco-scan-tile: pass
    signoff-eco: eco-scan-top: pass
    signoff-eco: eco-xcheck-tile: pass
    signoff-eco: eco-xcheck-top: pass
    signoff-eco: eco-vt-mix-tile: pass
    signoff-eco: eco-vt-mix-top: pass
    signoff-eco: eco-utilization-tile: pass
    signoff-eco: eco-utilization-top: pass
    signoff-eco: eco-scan-links: pass
    signoff-eco: eco-tile-clock-ports: pass
    signoff-eco: eco-flat-timing: pass
    signoff-eco: eco-handoff-check: pass
    signoff-13: kamsack_abe_13: SIGNOFF FAIL kamsack_abe_13 (not signed off): 30 passed; failed: clocks; not applicable: antenna, rebuilt, faults
    signoff-13: top13-scan-shift: pass
    signoff-13: top13-xcheck: pass
    signoff-13: top13-vt-mix: pass
    signoff-13: top13-utilization: pass
    signoff-13: top13-scan-links: pass
    signoff-13: top13-tile-clock-ports: pass
    signoff-13: top13-flat-timing: FAIL
    signoff-13: top13-handoff-check: FAIL
    signoff-13: top13-targets: FAIL
    signoff-13: top13-uncommon: pass
    signoff-13: top13-pins: pass
    signoff: not signed off: 1.3

Releases 1.1 and 1.2 passed every level and check again. The 1.3 top
failed the sign-off's clocks check on port skew (46.0 ps against 45.0,
the collector's port registers, listed open), and three project checks:
flat timing (functional setup at SS −0.14 ps, scan_in[63] into tile 7),
the read-back of its views (s_axis_tvalid setup in the SS model 14.5 ps
from the netlist's) and its own targets (4,671 functional hold buffers
against 3,955). Each stands in ``signoff/pending``. A second clean build
of b63a864 (``make tile-views top13-handoff``) gave the same sha256 for
all 32 files of the 1.3 hand-off set, the two GDS files included
(``kab_tile.gds`` de1df3e8, ``kamsack_abe.gds`` f97a9b40). The release
run's release 1.2 set equals release 1.2's own manifest in 30 of 32
files; the two GDS files differ in their headers, which carry the
commit's time.

Release 1.3, a run stopped for a later fix
------------------------------------------

A clean clone of 4febaa3 (the port register trim) started ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF="signoff run -j 7"`` and was stopped
after about ten minutes, in the tile's flow, when flat timing of the
trimmed layout showed the out_data paths below zero against a reference
off the corner's branch (*Release 1.3 core clock trials*, *Port register
trim and port budgets*). The fix went into c085bf8.

Eleventh run, release 1.3
-------------------------

A clean clone of c085bf8, beside the specification's locked limits and
testbench, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF="signoff
run -j 7"`` from an empty build folder. It took 152 minutes on that one
commit and ended::

    signoff-base: kab_tile: SIGNOFF PASS kab_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff-base: kamsack_abe: SIGNOFF PASS kamsack_abe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-base: scan-tile: pass
    signoff-base: scan-top: pass
    signoff-base: xcheck-tile: pass
    signoff-base: xcheck-top: pass
    signoff-base: vt-mix-tile: pass
    signoff-base: vt-mix-top: pass
    signoff-base: utilization-tile: pass
    signoff-base: utilization-top: pass
    signoff-base: tile-clock-ports: pass
    signoff-base: flat-timing: pass
    signoff-base: handoff-check: pass
    signoff-eco: kab_tile_eco: SIGNOFF PASS kab_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff-eco: kamsack_abe_eco: SIGNOFF PASS kamsack_abe_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-eco: eco-scan-tile: pass
    signoff-eco: eco-scan-top: pass
    signoff-eco: eco-xcheck-tile: pass
    signoff-eco: eco-xcheck-top: pass
    signoff-eco: eco-vt-mix-tile: pass
    signoff-eco: eco-vt-mix-top: pass
    signoff-eco: eco-utilization-tile: pass
    signoff-eco: eco-utilization-top: pass
    signoff-eco: eco-scan-links: pass
    signoff-eco: eco-tile-clock-ports: pass
    signoff-eco: eco-flat-timing: pass
    signoff-eco: eco-handoff-check: pass
    signoff-13: kamsack_abe_13: SIGNOFF PASS kamsack_abe_13: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-13: top13-scan-shift: pass
    signoff-13: top13-xcheck: pass
    signoff-13: top13-vt-mix: pass
    signoff-13: top13-utilization: pass
    signoff-13: top13-scan-links: pass
    signoff-13: top13-tile-clock-ports: pass
    signoff-13: top13-flat-timing: pass
    signoff-13: top13-handoff-check: FAIL
    signoff-13: top13-targets: FAIL
    signoff-13: top13-uncommon: pass
    signoff-13: top13-pins: pass
    signoff: not signed off: 1.3 

Releases 1.1 and 1.2 passed every level and check again. The 1.3 top
gave SIGNOFF PASS against the release bars, with its level (the ECO'd
tile's PASS), its frozen table, its goals and the locked limits and
testbench judged; the record check compared its figures with
``runs/signoff.csv``. Of its project checks, flat timing passed, now with
the port budgets counted from a top register (functional setup +9.43 ps
at SS, hold +7.68 ps at FF; shift +466.65 and +7.63 ps), and two failed,
both listed in ``signoff/pending``: the read-back of its views (one port
of the SS model, s_axis_tvalid, 14.5 ps from the netlist, through an arc
that the model writer leaves out) and its own targets (4,671 functional
hold buffers against release 1.2's 3,955).

.. list-table::
   :header-rows: 1

   * - Figure, kamsack_abe_13
     - Release run of c085bf8
     - Release run of b63a864
   * - setup at SS, func and shift
     - +27.03 ps, +475.29 ps
     - +28.31 ps, +475.29 ps
   * - hold at FF, func and shift
     - +7.69 ps
     - +7.69 ps
   * - port skew at SS, TT and FF (limit 45.0)
     - 37.6, 33.9, 31.7 ps
     - 46.0 (failed), 39.2, 35.3 ps
   * - mean core_clk arrival, SS and FF
     - 699.7, 401.6 ps
     - 699.6, 401.6 ps
   * - top register skew
     - 170.3 ps
     - 170.3 ps
   * - power at the workload, TT; clock network
     - 167.78 mW; 5.63 mW
     - 167.79 mW; 5.64 mW
   * - top's own leakage at TT (sign-off)
     - 28.5 uW
     - 28.6 uW
   * - worst static drop
     - 1.44% (VSS), 1.33% (VDD)
     - 1.44%
   * - mutants, all and control; line and branch coverage
     - 29 of 30, 20 of 20; 99.22%, 97.52%
     - 29 of 30, 20 of 20; 99.2%, 97.5%

A second clean clone of c085bf8 built ``make top13-handoff`` alone
(1,057 s at 4 threads, beside the release run). Its 1.3 manifest lists the
same 32 files with the same sha256 as the release run's, the two GDS
files included (``kab_tile.gds`` b24158d7, ``kamsack_abe.gds`` 49210913;
SS views 9d15adf5 and fd7c4f72). The release run's release 1.2 set equals
the main checkout's release 1.2 set in 30 of 32 files; the two GDS files
differ in their headers, which carry the commit's time, and the tile's SS
view keeps release 1.2's checksum (9d15adf5).

Twelfth run, release 1.3
------------------------

A clean clone of 7ec7bfe, beside the specification's locked limits and
testbench, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF="signoff
run -j 7"`` from an empty build folder. It took 182 minutes on that one
commit, beside a CI run, a second clean build, five clock-stage trials
and a power run on the same 15 cores (the eleventh run took 152 minutes
beside less), and ended::

    signoff-base: kab_tile: SIGNOFF PASS kab_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff-base: kamsack_abe: SIGNOFF PASS kamsack_abe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-base: scan-tile: pass
    signoff-base: scan-top: pass
    signoff-base: xcheck-tile: pass
    signoff-base: xcheck-top: pass
    signoff-base: vt-mix-tile: pass
    signoff-base: vt-mix-top: pass
    signoff-base: utilization-tile: pass
    signoff-base: utilization-top: pass
    signoff-base: tile-clock-ports: pass
    signoff-base: flat-timing: pass
    signoff-base: handoff-check: pass
    signoff-eco: kab_tile_eco: SIGNOFF PASS kab_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff-eco: kamsack_abe_eco: SIGNOFF PASS kamsack_abe_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-eco: eco-scan-tile: pass
    signoff-eco: eco-scan-top: pass
    signoff-eco: eco-xcheck-tile: pass
    signoff-eco: eco-xcheck-top: pass
    signoff-eco: eco-vt-mix-tile: pass
    signoff-eco: eco-vt-mix-top: pass
    signoff-eco: eco-utilization-tile: pass
    signoff-eco: eco-utilization-top: pass
    signoff-eco: eco-scan-links: pass
    signoff-eco: eco-tile-clock-ports: pass
    signoff-eco: eco-flat-timing: pass
    signoff-eco: eco-handoff-check: pass
    signoff-13: kamsack_abe_13: SIGNOFF PASS kamsack_abe_13: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-13: top13-scan-shift: pass
    signoff-13: top13-xcheck: pass
    signoff-13: top13-vt-mix: pass
    signoff-13: top13-utilization: pass
    signoff-13: top13-scan-links: pass
    signoff-13: top13-tile-clock-ports: pass
    signoff-13: top13-flat-timing: pass
    signoff-13: top13-handoff-check: pass
    signoff-13: top13-targets: FAIL
    signoff-13: top13-uncommon: pass
    signoff-13: top13-pins: pass
    signoff: not signed off: 1.3 

Against the eleventh run, the repair stage now gives each core_clk port
its own reference register for the leakage recovery (specification,
*Port budgets and their reference register*), and the 1.3 views stage
adds to the model's constraints what the arcs from output pins take
(*Hand-off model of s_axis_tvalid*). The clock tree and the routing are
c085bf8's, and the sign-off's figures of the 1.3 top are the same to the
last digit: setup at SS +27.03 ps (functional) and +475.29 ps (shift),
hold at FF +7.69 ps, mean core_clk arrival 699.7 ps at SS and 401.6 ps
at FF, port skew 37.6 ps, power at the workload 167.78 mW with 5.63 mW in
the clock network, the top's own leakage 28.6 uW at TT, static drop
1.44%, 36,085 cells placed.

The read-back of the views now passes, the top's models at all three
corners included::

    PASS  kamsack_abe func SS worst setup +19.92 ps, sign-off +27.03 ps (within 10 ps)
    PASS  kamsack_abe model SS: 940 port slacks of the model within 10 ps of the netlist's, 0 apart, 0 timed on one side only
    PASS  kamsack_abe model TT: 940 port slacks of the model within 10 ps of the netlist's, 0 apart, 0 timed on one side only
    PASS  kamsack_abe model FF: 940 port slacks of the model within 10 ps of the netlist's, 0 apart, 0 timed on one side only
    handoff check: 0 failed, 0 not compared

Flat timing with the port budgets counted from a top register passed at
+16.15 ps setup at SS, now on a path inside each tile
(u_softcap.u_exp.base_y[1] to lookup_square[10]), and +7.68 ps hold at
FF (eleventh run +9.43 ps, on tile 5 to scan_out[46]; release 1.2 by the
same method +15.52 ps). With the helper on the flat netlist, release 1.2's
own reading (``make top13-flat-timing-helper`` in the same clone), 1.3
still reads −1.14 ps on scan_in[63] into tile 7 against a tile 5
reference. The one project check that failed is the release's own
targets::

    PASS  own leakage 246.5 uW at SS (28.2 at TT), at most 662.7
    PASS  clock buffers 1111 against release 1.2's 1349
    FAIL  hold buffers, other: 4671 against release 1.2's 3955
    PASS  hold buffers on scan links: 957 against release 1.2's 1074

Three attempts at that target are recorded in *Release 1.3 core clock
trials*, and the miss stands in ``signoff/pending`` as
hold_buffers_top13. A second clean clone of 7ec7bfe built ``make
top13-handoff`` alone, beside the release run; its 1.3 manifest equals
the release run's in all 32 files, the GDS included (``kab_tile.gds``
5c8b657c, ``kamsack_abe.gds`` bf2a1ccf, SS views 9d15adf5 and 76c7a483).
The GDS headers carry the commit's time, so both GDS files differ from
c085bf8's, while the tile's views keep their checksums.

Thirteenth run, a new machine
-----------------------------

The build folder and every earlier database were gone with the machine,
so a clean clone of f917b4c (release 1.3's sources and layouts as in
7ec7bfe, with the route gate held to its rows' figures) ran ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF="signoff run -j 7"`` from an
empty build folder beside the locked limits and testbench. It took 190
minutes, beside a CI run of the same commit, and ended as the twelfth
run did::

    signoff-base: kab_tile: SIGNOFF PASS kab_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff-base: kamsack_abe: SIGNOFF PASS kamsack_abe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-eco: kab_tile_eco: SIGNOFF PASS kab_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff-eco: kamsack_abe_eco: SIGNOFF PASS kamsack_abe_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-13: kamsack_abe_13: SIGNOFF PASS kamsack_abe_13: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-13: top13-targets: FAIL
    signoff: not signed off: 1.3

Every other project check of the three releases passed, 33 in all. The
1.3 top's sign-off figures equal the twelfth run's to the last digit:
setup at SS +27.03 ps (functional) and +475.29 ps (shift), hold at FF
+7.69 ps, mean core_clk arrival 699.7 ps at SS, power at the workload
167.78 mW with 5.63 mW in the clock network, leakage 28.6 uW at TT,
static drop 1.44%, 36,085 cells placed. Flat timing gave +16.15 ps setup
and +7.68 ps hold again, the views' read-back passed at all three
corners, and the targets check failed on the hold buffers alone::

    PASS  own leakage 246.5 uW at SS (28.2 at TT), at most 662.7
    PASS  clock buffers 1111 against release 1.2's 1349
    FAIL  hold buffers, other: 4671 against release 1.2's 3955
    PASS  hold buffers on scan links: 957 against release 1.2's 1074

The 1.3 manifest keeps the twelfth run's checksums for the views that it
recorded (SS views 9d15adf5 and 76c7a483), and the top's LEF keeps
c91a8542. The GDS files differ only by the commit's time in their
headers. The layout is the one in ``runs/images/top13_small.png``, which
was not drawn again. The route gate is not part of this run; CI ran it on
the same commit (*CI from a clean clone*).
