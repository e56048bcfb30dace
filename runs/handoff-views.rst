Hand-off views and their read-back
==================================

The core integrator gets both levels as views: for the tile and for the
top, the GDS, the LEF abstract, Liberty models at SS, TT and FF, the
recovered netlist, the SPEF and the constraints of each mode. ``make
handoff`` (``flow/handoff.mk``) builds them from the recovered databases
and collects them in ``build/handoff``, one folder a level, with
``manifest.json`` and ``manifest.txt`` giving each file's level, kind,
corner or mode, size and sha256, and the commit with the state of the
tree. ``make handoff-check`` then reads every view back with the tool that
will consume it. Both ran at commit d054cd7 on a clean tree, four threads,
on the recovered tile and top of the layout of commit a0030dd (recovery
stages of a3dfd60). Every stage goes through ``flow/common/stage.py``, so
only the collection reran once the commit changed.

New stages
----------

The tile's views were already written by ``make tile-views``. The top
gets the same treatment in stages of its own. Its abstract
(``flow/top/abstract.tcl``) is written from the recovered top, and its
timing models (``flow/top/timing_model.tcl``) one corner a session, each
with the standard cells and the tile model of that corner and the SRAMs'
typical views, from the functional constraints without
``set_driving_cell``. Each level is extracted once with the platform's
rules (``flow/common/extract.tcl``), and that SPEF serves all three
corners. The kit has one set of rules, and the three extractions that the
tile's views make in their own sessions differ only in node order and in
the last digit of a few values.

The router's abstract blocks every layer over the die's bounding box. For
the L that also blocked the notch, where the core's network router sits,
on every layer from the wells to Pad. ``flow/common/abstract_outline.py``
now clips each of the 20 obstructions to the two bands of the L read from
the recovered DEF, for example on M1:

=========  ==========================================================
abstract   M1 obstruction
=========  ==========================================================
router's   0 0 482.112 577.152
clipped    0 0 482.112 202.176 and 0 202.176 139.968 577.152
=========  ==========================================================

The SIZE line stays at the bounding box (482.112 x 577.152 um), as LEF
allows no other outline.

Read-back
---------

The router reads each LEF with the technology LEF. The macro's size must
equal the GDS top cell's box, every pin needs a label of its own name on
one of its LEF layers and inside its LEF shape, every signal pin shape
must be drawn as a pin shape on the same layer of the GDS (read with
KLayout), and the signal pins must equal the netlist's ports in name and
direction. Both levels passed: the tile with 402 pins (400 signal ports)
and the top with 476 pins (474 ports).

The timer reads each netlist with its SPEF, the Liberty of the corner and
each mode's constraints, and gives the worst setup at SS and hold at FF.
We first used the router's timer for this, as for every other step. On
the recovered tile it read setup at SS +6.04 ps where the tile's last
whole sign-off (the fourth ``make signoff`` run, on the same recovered
DEF) gave +25.16 ps. With the sign-off's own SPEF it still read
+12.35 ps, while OpenSTA read exactly the sign-off's +25.16 ps setup and
+16.24 ps hold at SS. The functional mode and the models are therefore timed with OpenSTA
(``$(TIMER)``). OpenSTA in turn passes no clock edge through a clock gate
whose test enable is held at 1, and in shift it left 17,886 of the tile's
endpoints untimed, so shift is timed by the router, which times them.

The remaining gap on the tile's setup comes from the extraction. OpenSTA
reads +20.21 ps with the hand-off SPEF and +25.16 ps with the sign-off's,
because the sign-off sets resistances on the via layers before it
extracts, and the flow's extraction (which the SPEF repeats) does not. A setup figure must
come within 10 ps of the sign-off's, or 1% of the mode's shortest period
if that is more (100 ps in shift), and a hold figure within 10 ps.

The last whole sign-off of the top ran on the routed top before recovery,
so the check does not compare it and says so. A partial sign-off run of
the recovered top (timing checks only, same DEF checksum) is given in the
table for reference.

==========================  ==========  ==========  =================  ==============
figure (ps)                 read-back   router      sign-off           partial
                                                                       sign-off
==========================  ==========  ==========  =================  ==============
tile func setup, SS         +20.21      +6.04       +25.16             −
tile func hold, FF          +8.18       +8.22       +7.75              −
tile shift setup, SS        +5,673.66   +5,673.66   +5,703.07          −
tile shift hold, FF         +8.22       +8.22       +7.75              −
top func setup, SS          +19.98      +4.69       +34.85 (routed)    +21.34
top func hold, FF           +11.02      +12.38      +12.47 (routed)    +12.47
top shift setup, SS         +473.73     +473.73     +486.35 (routed)   +486.35
top shift hold, FF          +12.38      +12.38      +12.47 (routed)    +12.47
==========================  ==========  ==========  =================  ==============

The read-back column is what ``make handoff-check`` uses (OpenSTA in
func, the router in shift). No session had a driver without parasitics or
an unconstrained endpoint. The whole check took 5.6 minutes, most of it in
OpenSTA's sessions on the top.

Timing models against the netlists
----------------------------------

Each level's models are checked port by port. The netlist with its SPEF
is timed under the views constraints with every port delay set to zero
against every clock, and a wrapper holding only the model is timed under
the same clocks, loads, case analysis and global derates. Every port's
worst setup and hold slack must agree within 10 ps.

A first try left the derates out of the model's session. The tile's
inputs then agreed within 0.2 ps, but every output read 19 ps better at SS
and 9 ps at FF on both setup and hold. The models fold the 5% OCV into
their setup and hold checks and give clock-to-output at nominal, for the
reader's timer to derate, as the top's constraints do. The manifest now
says so.

===========  ======  ============  ==========================================
level        corner  port slacks   largest difference
===========  ======  ============  ==========================================
kab_tile     SS      798           0.41 ps, ``scan_out[4]`` hold
kab_tile     TT      798           0.47 ps, ``scan_out[7]`` setup
kab_tile     FF      798           0.17 ps, ``scan_out[6]`` setup
kamsack_abe  SS      940           8.57 ps, ``s_axis_tvalid`` hold
kamsack_abe  TT      940           5.42 ps, ``s_axis_tvalid`` hold
kamsack_abe  FF      940           3.69 ps, ``s_axis_tvalid`` hold
===========  ======  ============  ==========================================

``s_axis_tvalid`` passes an input buffer and two gates before the
unpacker's ``port_open`` register, and the model asks 8.6 ps more hold than
the netlist at SS, the safe side. The reset pins' setup is left out of the
comparison. Their constraint is ``set_max_delay -ignore_clock_latency``,
which a Liberty arc cannot hold, so the models give them an ordinary setup
check against the clock, 300 to 575 ps looser (``core_rst_n`` +775.6 ps in
the netlist against +1,350.7 ps in the model at SS). The integrator must
take that bound from the constraints.

Self-test
---------

``make handoff-selftest`` edits one view of a copy of the hand-off with a
sed script from ``tests/cases/handoff`` and checks the tile in the part
that must catch it, in 3.1 minutes. All seven cases failed as they should,
each with its own verdict line: a LEF without ``res_valid``, ``res_valid``
moved to M4, a wrong checksum in the manifest, a missing netlist,
functional constraints at a 600 ps period (setup −280.69 ps), constraints
with an open bracket (no figures) and an SS model with ``res_valid`` on
the falling clock edge.

Manifest
--------

``build/handoff/manifest.txt`` of the run, commit d054cd7, clean:

.. code-block:: text

   file                               level        kind     corner          bytes  sha256
   kab_tile/kab_tile.gds              kab_tile     gds      -            67797936  ce8a3afb2d7e3e1c2b821a879f5b1dcbcc3d3d7b4c14ef72fcab995eff96229c
   kab_tile/kab_tile.lef              kab_tile     lef      -               59386  cd5adc76c5d6f3a2247f74107ad1481054fd61a2cf25be3c17a389fedca304b0
   kab_tile/kab_tile_SS.lib           kab_tile     liberty  SS            1065783  f6e90daf7558b958da0d8e4545e390ccfd4839e512bbd6d20b743c3b0bf782db
   kab_tile/kab_tile_TT.lib           kab_tile     liberty  TT            1047465  1702510cfb8719ea83acab9fcdd6d3567fb2e938b30070ef4b4c0a703bf0d18e
   kab_tile/kab_tile_FF.lib           kab_tile     liberty  FF            1038973  23a0ac2abc7193f6250b52511650832ba485b9f441e1d2f7acab8e3c98d886c0
   kab_tile/kab_tile.v                kab_tile     netlist  -            14200266  2d2d3c43ab41bfa1e16204657dfc697873eba63e7d414a638042af1451518362
   kab_tile/kab_tile.spef             kab_tile     spef     SS,TT,FF     41088340  08fb117729792b088bced8306c073621ece762eeb892a16b0c4e63905d7b4057
   kab_tile/kab_tile_func.sdc         kab_tile     sdc      func             2103  ca1187bdfb47fffac5d0903804b135f08f05564945aed351ae0103629ac520d2
   kab_tile/kab_tile_shift.sdc        kab_tile     sdc      shift            1604  e360b49ff45100c24859f5c3fb08f88f59f753d1058e521c8d121ab5db175cb7
   kab_tile/kab_tile_views.sdc        kab_tile     sdc      views            2124  0de4281a268fafb57ac93a9b9bada62d6e583239d841a869282ae61bfd148874
   kamsack_abe/kamsack_abe.gds        kamsack_abe  gds      -           202584462  c26f69ca6b9097c9a5024dd04713154f932d4c0d7caa7d2a7ce587dbb368ef63
   kamsack_abe/kamsack_abe.lef        kamsack_abe  lef      -               90222  c91a854234bffbfe168b76f0871a21324331264984c9962e2b8dd1c8c1a31760
   kamsack_abe/kamsack_abe_SS.lib     kamsack_abe  liberty  SS            1213185  33f2cf36b0edb297ba5882d8dc08da811f01c3cfb171a623b4828f357a3650af
   kamsack_abe/kamsack_abe_TT.lib     kamsack_abe  liberty  TT            1210102  7c830dc5f7284175b3fe83fb27ccae1f78086bdeecf838b1b99f5f95f04ec3bd
   kamsack_abe/kamsack_abe_FF.lib     kamsack_abe  liberty  FF            1204915  9c88722a3b6fd7031a27b77acf5b40b9f6db27ef872232d469239b7ac97e9a1d
   kamsack_abe/kamsack_abe.v          kamsack_abe  netlist  -            37036515  a5915a3465b90218ff3d47789d1d341e6b931a57b9e1ed5c40b1c500dc2afb3b
   kamsack_abe/kamsack_abe.spef       kamsack_abe  spef     SS,TT,FF    106761524  8ac4c9d6b662958e9722594fc822857a09957f0433dae605b0aac9d6f8f00a0a
   kamsack_abe/kamsack_abe_func.sdc   kamsack_abe  sdc      func             5947  b64b5b9bd646c52731d895a72130beadfdc50a2f699dd902e019ba88ca96b469
   kamsack_abe/kamsack_abe_shift.sdc  kamsack_abe  sdc      shift            5415  8fb6b745eeea8eef2b9f77d890eb7a91e268439dfee1221c9974cfbda5bc8d4d
   kamsack_abe/kamsack_abe_views.sdc  kamsack_abe  sdc      views            5974  a916ee1cbbd4dc86f0b087face298e6bcaeb8f7ad24a9883c9a67a507f99ef1d

At this run a GDS checksum changed with every rebuild, since its cells
carried the time of writing. They now carry the commit's time.

What was not checked
--------------------

- At the time of this run the top's timing was not compared with a whole
  sign-off of the recovered layout, since none had run. Against the
  partial run it agreed within 1.5 ps in func and 12.6 ps in shift setup.
  The sixth make signoff run later compared both levels with their whole
  sign-off and passed (*Make signoff from a clean clone*, sixth run).
- The read-back times SS setup and FF hold only. TT is covered by the
  model comparison alone.
- The router's own reading of the top's views constraints at TT gave a
  worst hold of −6.12 ps when the TT model was written, where OpenSTA
  reads +9.77 ps on the same netlist, SPEF and constraints and the partial
  sign-off +14.85 ps (func, TT). The model is not affected, and we did not
  trace the difference.
- The GDS is read for its top cell, box, labels and pin shapes only. DRC
  and LVS stay with the sign-off, and the SRAMs remain empty cells.
- Neither abstract carries antenna data, and the top's SIZE covers the
  notch, so a placer that checks bounding boxes will see the network
  router overlap the block.
- The mode constraints sourced the sign-off's helper (``/opt/signoff/sdc.tcl``)
  for ``at_mean_arrival``. The hand-off now carries stand-alone copies
  (*Stand-alone constraints, GDS dates and the open points of 1.0*).

Stand-alone constraints, GDS dates and the open points of 1.0
-------------------------------------------------------------

All figures in this section were read on the release 1.0 layout (commit
d4ebbd6, the layout of the sixth make signoff run), rebuilt in a worktree
at commit 3e73eb2 with ``make handoff``, ``make handoff-check`` and
``make handoff-selftest`` (THREADS=4).

The mode constraints source the sign-off's helper for ``at_mean_arrival``,
which no integrator has. ``make handoff`` now writes one stand-alone file
a level, mode and corner (``flow/common/handoff_sdc.tcl``): a timer session
on the extracted layout at that corner lets the helper pick the reference
register, and the copy names that register's clock pin with
``-reference_pin``, so any timer counts the budget from that pin's arrival
at its own corner. Each file says that it is generated and by what, and
lists its picks with the mean register clock arrival, for example::

   # kab_tile_func constraints at SS, generated from constraints/kab_tile_func.sdc by flow/common/handoff_sdc.tcl
   #   clk u_softcap.u_constant_delay.g_stage[4].held[37]$_DFF_P_/CLK (mean register clock arrival 241.74 ps)

The picks differ by corner, as they do in the sign-off, so one file a
corner is needed. They are not the sign-off's own registers (it reads its
own extraction from the database, and picked
``u_row_store.g_word[33].current_bits[21]`` at SS), but every candidate lies
within a fraction of a picosecond of the mean. The read-back now refuses any
``source`` in the constraints and gave the same figures as the release run:

==============================  ============  ============  ==============
figure                          with helper   stand-alone   sign-off
==============================  ============  ============  ==============
tile func setup, SS (ps)        +20.21        +20.21        +25.16
tile func hold, FF (ps)         +8.18         +8.18         +7.75
top func setup, SS (ps)         +19.98        +19.98        +27.49
top func hold, FF (ps)          +11.02        +11.02        +12.47
model port slacks within 10 ps  all           all           -
==============================  ============  ============  ==============

``make handoff-selftest`` now has eight cases, and the new one, the tile's
SS functional file with the helper's ``source`` and call put back, failed
as it should::

   FAIL  kab_tile func SS: the timer gave no figures (exit 2, Error: kab_tile_func_SS.sdc, 1 the constraints
   source /opt/signoff/sdc.tcl, which the hand-off cannot carry, ...)

The GDS headers (BGNLIB and every BGNSTR) now carry the commit's time,
SOURCE_DATE_EPOCH when it is set, else the committer time of HEAD, in place
of the time of writing. Merged twice into scratch folders from the release
DEF, each GDS gave one checksum, and it differs from the old file only in
the header bytes (2,352 bytes in 294 headers for the tile):

===========  ===========  ================  ================
level        bytes        first merge       second merge
===========  ===========  ================  ================
kab_tile     67,797,936   e52b85d4...       e52b85d4...
kamsack_abe  202,612,582  c72d20b3...       c72d20b3...
===========  ===========  ================  ================

Every other view that ``make handoff`` wrote here has the checksum of the
sixth run's manifest (LEF, Liberty, netlist, SPEF of both levels).

The tile's row of ``runs/signoff.csv`` still held the figures of its first
whole sign-off (commit 22c48dd), on the layout before leakage recovery.
The record check passed only because 4.9 ps lies within its 2% of the
period. The setup and power rows now come from the sixth run's whole
sign-off of the tile (release layout), +30.1 to +25.2 ps and 13.62 to
13.46 mW. The other eleven figures were already equal.

The router's hold of −6.12 ps at TT, read while the top's TT view was
written, is the path from ``scan_in[68]`` through ``input81270`` (BUFx2),
``load_slew81728`` (BUFx16f) and ``load_slew81729`` (BUFx2) to the scan
input of ``u_collector.g_tile[0].g_entry[1].pair[29]`` (SDFHx2, 3.85 ps
library hold), captured behind the entry's clock gate. The session had the
TT libraries only. Its script reads the constraints before the SPEF, so
``at_mean_arrival`` picked its reference register on a layout without
parasitics (mean 307.8 ps, the first stage of the FIFO's write-pointer
synchronizer). With the SPEF that register's clock arrives at 422.13 ps
early, where the mean is 467.8 ps, so the input budgets start about 45 ps
early and the hold check at the reference's early edge loses the margin.
The reference pin does not enter the model's arcs, and the TT model agrees
with its netlist at all 940 port slacks within 10 ps, so the TT Liberty
carries no wrong arc and was not rewritten.

The tile's reading of ``scan_in[3]`` 16.4 ps early was not traced to its
end. Under the read-back's conditions (zero port delays, ideal input
transition, SS) the view and the netlist agree at this pin to 0.1 ps
(setup +927.28 against +927.38 ps, hold −170.94 against −170.94 ps), so
the extraction itself holds. With 80 ps on ``scan_in[3]`` and 40 ps on
``clk`` (a scratch session with the read-back's port constraints) they
still agree, +916.87 against +916.94 ps, so the transitions at the pin do
not explain it either. What is left is the clock side inside the top (the
derated clock path through the tile's tree against the model's folded
latency, and the reconvergence credit between the reference register in
tile 1 and the capturing flop in tile 5), which was not separated.

What was not done: the top's SDC picks were not compared with a whole
sign-off run that reads the stand-alone files; no clean clone was built
(the worktree's build was brought up to date by the changed stages only);
``make signoff`` was not run.
