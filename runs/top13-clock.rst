Release 1.3 core clock trials
=============================

The 1.3 top was placed once from the patched sources (``make
top13-place``) and each clock structure was tried on that placement at
the clock stage, some of them through routing, at four threads side by
side (``make top13-clock-tree TOP13_SETTINGS=... TOP13_CLOCK=...``). The
trial settings were copies of ``flow/top13/settings.toml`` with the
differences named below. The aim at the clock stage was release 1.2's
corner arrival, 686.4 ps at SS and 382.7 ps at FF (its clock stage's
figures), and every tile within 27 ps of its partners.

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves
     - Trunk
     - Other
     - Latest group before delays (SS)
     - Corner SS / FF
     - Worst tile (SS)
   * - A
     - RVT, no tree balance
     - BUFx12, 110 um
     -
     - 886.7
     - 816.0 / 422.7
     - +44.6
   * - B
     - LVT, no tree balance
     - BUFx12, 110 um
     -
     - 681.9
     - 671.3 / 364.3
     - +76.3
   * - C
     - LVT, no tree balance
     - BUFx16f, 200 um
     -
     - 634.2
     - 675.9 / 392.5
     - +79.1
   * - D, E
     - LVT
     - BUFx16f, 200 and 300 um
     - branch pads at the first tap
     - 690.0
     - 683.8 / 386.1
     - +93.1
   * - F
     - LVT
     - BUFx16f, 200 um
     - branch driver at the node, pads sized
     - 690.0
     - 676.3 / 378.9
     - +21.1
   * - G
     - RVT
     - BUFx16f, 200 um
     - as F
     - 752.7
     - 760.5 / 412.7
     - +14.3
   * - H
     - LVT
     - BUFx16f, 200 um
     - F, RVT or LVT last pads, root pad trimmed
     - 690.0
     - 690.7 / 386.9
     - +21.1
   * - I
     - LVT
     - BUFx16f, 200 um
     - H with LVT pads
     - 681.6
     - 678.9 / 391.2
     - +127.6
   * - J
     - LVT
     - BUFx12, 110 um
     - as H
     - 767.1
     - 782.1 / 438.3 after repair
     -
   * - release
     - LVT
     - BUFx16f, 200 um
     - H, tiles 0 and 4 on the hub's branch
     - 691.9
     - 686.7 / 390.0 after repair
     - +16.7 (routed)

RVT leaves (A, G) are 60 to 200 ps too slow for the corner to stay at
release 1.2's arrival: the spine stages' gated leaf trees span 500 to
1,700 um of wire, and stage 3's tree alone takes about 350 ps at SS on
RVT. LVT leaves leak 77 nW a BUFx12f at SS, against 493 nW on SLVT, and
keep the far stage near 690 ps. Without the tree builder's own balance
(B, C) the short trees behind a stage's clock gates end up to 100 ps
before its long ones, so the registers that trade with a tile were far
from their group's mean and tiles 0, 5 and 7 could not be trimmed within
27 ps. The tree's balance stays on.

In D and E each branch's pads were placed at its first tap, so one BUFx4
drove the wires to all the branch's taps (400 um on the hub's branch, 224
ps for one pad), and the branches spread over 60 ps. From F on each
branch delay sits at its node and ends in a BUFx12 driver, and its last
two pads are sized at both corners. The 300 um hop of E changed nothing,
since no hop was longer than 200 um. J put back release 1.1's BUFx12
every 110 um: the far tiles came 80 ps later and the corner 96 ps above
its aim, so the longer hops stay. In I the LVT pads left the hub's branch
with the SRAM group 120 ps after the corner; the cause was not traced and
the form was dropped.

H showed that the repairs after the delays moved every group by the same
17.2 ps at SS and 6.5 ps at FF (corner 690.7 to 710.8 ps); the cause was
not traced, and the stage now sets the root delay once more after them.
F was routed: setup +2.16 ps and hold +4.13 ps at the route stage, on
scan_in paths into tiles 7 and 0. Its uncommon clock path (``make
top13-uncommon``) showed stage 0 and tile 0 parting at the trunk below the
hub, 1,196 ps at SS, so the release puts tiles 0 and 4 on the hub's
branch with their stages.

The release's first route failed in its extraction: the router left a
short between s_axis_tdata[221] and a VDD strap on M6 at the notch after
three rounds of its own ECO, and the next try, which also took out the 21
neighbouring stream nets, left it too::

    violation type: Short
        srcs: net:s_axis_tdata[221] net:VDD
        bbox = (159.7330, 201.9200) - (159.8020, 201.9210) on Layer M6
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The clock stage's hold repair had put a delay cell (hold79743) on the net
from that pin to its port buffer. The stage now holds every input pin's
net, so hold cells go behind the port buffers, and the route then had no
marker but the notch's 526.

Release figures (commit a213b0d, ``make top13-flow``)::

    clock_tree: root delay 0 pads, corner 686.7 SS 390.0 FF after the repairs
    route:      worst slack max 26.72   worst slack min 13.21   (526 notch markers, 0 others)
    recover:    leakage SS, own cells (uW)   299.20 -> 246.00
                leakage TT, own cells (uW)    36.10 ->  28.10
                Vt mix after: R 96.1%, L 3.0%, SL 0.9% of 36056 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top
     - Release 1.3 top
   * - clock buffers (both clocks)
     - 1,349
     - 1,111
   * - clock gates
     - 198 (all SLVT)
     - 198 (127 LVT, 71 SLVT on fabric_clk)
   * - clock network leakage at SS (Liberty, no state)
     - 622.1 uW
     - 175.7 uW
   * - own leakage SS / TT
     - 679.2 / 94.5 uW
     - 246.0 / 28.1 uW
   * - functional hold buffers
     - 3,955
     - 4,671
   * - hold buffers on scan links
     - 1,074
     - 957
   * - cells as placed
     - 35,639
     - 36,078

The functional hold buffers rose, against the target: the stage hops'
uncommon path grew (see the specification's release 1.3 section), and
the miss stands in ``signoff/pending`` as hold_buffers_top13. The
balanced tree along each leg, the other form that the specification
derives, was not built.

Main-checkout sign-off of a213b0d
---------------------------------

``signoff run -j 8 signoff/kamsack_abe_13.toml --record`` on the layout
above, in the main checkout and not against the release bars, failed two
checks and passed the others it had reached when this record was written
(lock, size, structure, equivalence, crossings, bench, design, coverage,
rtl, frozen, placement, parasitics, slack, corners, grid, gate
simulation, macros, power, LVS, constraints, exceptions, SDC, routing,
IR)::

    FAIL  electrical   7 of 13 items passed, 335 s
          fail slew/func/SS: 11 pins over; worst rebuffer76205/A 0.6496 ns (at most 0.32)
    FAIL  clocks       15 of 16 items passed, 536 s
          fail port_skew/func/SS/core_clk: 0.046051 ns (at most 0.045045),
          u_collector.beat[1]$_DFFE_PP_/CLK at 0.6536, mean 0.6997; 6 of 88 port registers over

Worst slacks from its timing tables, in ps: functional setup SS +27.06
(scan_in[63] into tile 7), hold FF +7.69 (s_axis_tdata[175] into the
unpacker); shift setup SS +475.29, hold FF +7.69. Release 1.2: +17.29,
+3.62, +475.29, +3.62. Flat timing (``make top13-flat-timing``): func
setup SS +1.88, hold FF +0.22, shift +466.65 and +0.22, all on port paths
(release 1.2: +4.39, +3.67). The project's checks on the same layout:
scan shift through all 71 chains, four-state, Vt mix (96.1/3.0/0.9%),
utilization 20.8%, scan-link count (957 against 1,074) and equivalence
against the patched RTL passed; ``make top13-targets`` failed on the
functional hold buffers. The slew failure's cause and fix are in the
release notes. Mutants, DRC, levels, goals and record had not ended when
the work stopped, so the run's verdict is not recorded.

Trials K and L, and the repair stage
------------------------------------

The sign-off of a213b0d failed port skew by 1.1 ps (the collector's port
registers 46 ps before the mean) and slew on 11 pins. K made the corner's
port registers (77 registers behind 14 sinks, found by their paths to and
from the core_clk ports) a group of its own on the hub's branch. The
group came 76 ps early and took four pads of its own, but stage 3's
leaves now ended at 709 ps before any delay, so every group followed it
and the corner stood 24 ps late at SS after the repairs (710.9 against
686.4 ps). L gave a stage whose leaves end past 656 ps SLVT leaves
(stages 2 and 3, 71 and 57 cells, to 642.5 and 674.9 ps) and kept K's
group::

    clock_tree: fast leaves stage_2  71 cells to SL, now 642.5 SS 415.9 FF
    clock_tree: fast leaves stage_3  57 cells to SL, now 674.9 SS 439.2 FF
    clock_tree: root delay 1 pads, corner 680.5 SS 393.8 FF after the repairs
    route:      worst slack max 42.43   worst slack min 3.18 (scan_in[32] into tile 4)

The corner then sat 5.9 ps early at SS and 11.1 ps late at FF against
release 1.2's clock stage. L was built through routing and the new
repair stage as commit c625000, and a sign-off run of its slack,
electrical, clocks and corners (``--only``, main checkout) passed
electrical but failed hold on scan_in paths into tile 4::

    fail hold/func/SS: -0.015124 ns (at least 0), scan_in[34] to g_tile[4].u_tile/scan_in[2]; 5 of 23131 endpoints miss
    fail hold/func/FF: -0.004769 ns (at least 0), scan_in[32] to g_tile[4].u_tile/scan_in[0]; 5 of 23131 endpoints miss

Tile 4's clock pin came 558 ps after the pin at SS, because its own
first pad sits at the tile and is driven over the hub branch's 86 fF net
(154 ps for that pad alone on the extracted wires, far more than the
clock stage's estimate), while the reference register of the port budget
(u_stager.g_rows[1].l_bits[212]) stood at 637 ps and the tile's scan_in
hold arc is 172 ps. The hub branch's one driver for seven taps spread
over 300 um is the weakness; K's and L's changes were taken back, and
the release keeps a213b0d's clock stage with the repair stage after the
route.

The slew misses came from the route stage's estimates: a 131 um net of
12 kOhm after detours in the trunk channel, and buffers that hold repair
had made HB1xp67 delay cells on long nets. The new repair stage
(``flow/top13/repair.tcl``) first let design repair reach every net and
changed 4,382 cells and 7,931 nets, with the route stage's hold falling
from +13.21 to +2.42 ps, so it was limited to the nets with a miss and
their drivers. On a213b0d's route it then changed 29 cells and 39 nets
and left no miss, with setup and hold as before (+26.74, +13.21 ps). On
L's route the first round left two new misses next to the repaired nets,
so the stage runs up to three rounds::

    repair: 15 slew and load misses on the routed wires
    repair: round 1, 27 cells added or resized, 37 nets to route again
    repair: round 2, 5 cells added or resized, 7 nets to route again
    slew and load misses 15 before, 0 after; 32 cells added or resized, 44 nets routed again

Trial M
-------

The first 1.3 layout's top registers spread over 170 ps at SS (the
sign-off's clock_skew_ns), against 91 ps in release 1.2, since the leaf
trees were balanced by the tree builder on its own cells and then set to
LVT, which slows the deeper subtrees more. M gave the tree builder only
LVT buffers (its buffer list, root and sink-cluster cells, and
``-library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``). The builder still
picked 910 cells of other flavors, which the stage then set to LVT, and
the trees came out slower: tile 3 needed three pads of its own to reach
stage 3 at 754.7 ps before any delay, and the corner stood at 751.9 ps
at SS after the repairs, 65 ps over its aim. M was stopped at the clock
stage.

Port register trim and port budgets (ca649de, c085bf8)
------------------------------------------------------

The release run of b63a864 failed the sign-off's port skew at SS by
1.0 ps, on the collector's control registers. The repair stage's trim
(specification, *Port register trim*) was first tried with a limit of
40 ps off the mean, which set only stage 4's driver, since the stage's
extraction put the mean 5.4 ps before the sign-off's; at 35 ps it set
the corner's five leaf drivers::

    port registers before slow: 89, mean core_clk arrival 694.24 ps, worst +40.27 ps at g_spine[4].u_stage.g_result[1].p[7]$_DFF_P_
    port register trim: clkbuf_leaf_46_clock_tap_corner_out BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R (for u_collector.read_pointer[3]$_DFFE_PP_, -39.7 ps at slow)
    ... four more corner leaves to RVT, clkbuf_0_g_spine_4__u_stage__0003_ to SLVT
    port registers after slow: 89, mean core_clk arrival 694.29 ps, worst +36.39 ps at g_spine[4].u_stage.g_result[1].p[7]$_DFF_P_

A first version found the port registers with scan_en free and took
8,191 registers, nearly all of them on scan paths alone, and was corrected to hold
scan_en low. The sign-off on the trimmed layout (``signoff run -j 4
signoff/kamsack_abe_13.toml --only slack,clocks,electrical``, main
checkout)::

    port_skew/func/SS/core_clk 0.037584 ns (at most 0.045045), u_collector.beat[1]$_DFFE_PP_/CLK at 0.6621, mean 0.6997; 0 of 88 port registers over
    port_skew/func/TT/core_clk 0.03385 ns (at most 0.045045)
    port_skew/func/FF/core_clk 0.031691 ns (at most 0.045045)
    setup/func/SS 0.027029 ns, scan_in[63] to g_tile[7].u_tile/scan_in[7]
    hold/func/FF 0.007688 ns, s_axis_tdata[175] to u_stream_in.u_unpacker.spare_data[175]$_DFF_P_/D

Flat timing of that layout then read −1.14 ps at SS with the helper on
the flat netlist (scan_in[63] into tile 7, from a tile 5 reference at
774 ps), and −12.71 ps with a top register as reference (out_data[34],
out_data[38] and out_data[54] under 0, against
g_spine[5].u_stage.bc_v_out[21]). Release 1.2's layout read +15.52 ps by
the second method. The out_data paths had 175.7 ps to spare at the
repair stage, whose reference was a corner register, and the recovery,
with a corner register too, had set their cells to RVT (out_data[34]'s
register, inverter and two buffers: 144, 94, 77 and 79 ps at SS).

A first attempt let the repair stage repair setup on the paths to the
core_clk outputs against a reference off the corner's branch, with a
margin of 15 and then 25 ps. Before the recovery those paths read
+58.4 ps at worst, so it changed nothing, and it was taken out. What
stands is the constraints file with that reference, which the recovery
now reads (c085bf8)::

    port budgets against g_spine[5].u_stage.bc_v_out[26]$_DFF_P_/CLK: worst setup of 137 core_clk outputs +58.48 ps at out_data[47]
    recover: setup WNS SS func 19.92 -> 19.95 ps, hold FF func -3.44 -> 9.47 ps, own leakage SS 299.50 -> 245.30 uW, TT 36.20 -> 28.10 uW

The sign-off of that layout (same ``--only`` run) passed slack, clocks
and electrical with the figures above unchanged, and flat timing
(``make top13-flat-timing``) passed at +9.43 ps setup at SS (tile 5 to
scan_out[46]) and +7.68 ps hold at FF (s_axis_tdata[175]); the helper's
reading (``make top13-flat-timing-helper``) stayed at −1.14 ps.

Hold buffers by kind of path, and trials N to R
-----------------------------------------------

``make top13-hold-kinds`` times the shortest functional path through
every hold buffer of release 1.2's ECO'd top and of the 1.3 repair
stage's routed database (c085bf8's layout), and counts the buffers by
the units that the path joins (``flow/top13/hold_paths.tcl``,
``flow/top13/hold_kinds.py``). Scan-link buffers are counted with the
rest, 5,023 and 5,628 in all::

    kind of path                    1.2  1.3
    stage to stage                 1682 2199
    stream unit and FIFO            873 1017
    corner and stage                658  583
    port and stream                 477  572
    within the corner               582  369
    corner and SRAM                 398  548
    launch to capture, stages       1.2  1.3
    stage_6 to stage_7              230  571
    stage_1 to stage_0              302  423
    stage_0 to stage_1               78  263
    stage_1 to stage_2              241   50

The corner's own paths and its paths to the stages gained from the
shared hub branch, as planned. The loss is in three places. Stage 6 to
stage 7 alone took 341 more: after the repairs stage 7's registers came
18.4 ps after stage 6's at FF (421.8 against 403.4 ps) though within
5.3 ps at SS, because node 7's branch has three pads and more trunk wire
than node 6's four, and the pads are sized at SS and only their last two
against the latest FF arrival, which no branch reached. Stage 0 and
stage 1 part at the trunk's first hop (hub branch against node 1's), so
that pair took 306 more in both directions. The SRAMs, which release
1.2 clocked 17.5 ps (SS) and 19.0 ps (FF) before the corner, came
15.3 ps and 2.9 ps after it, since the hub branch pads every group up to
its latest. The fabric_clk side (stream unit, FIFO and stream pins)
took 239 more, on a tree that the flow builds as in release 1.1 on the
new placement.

Five trials of the clock stage went through the route and repair stages
side by side at four threads, in ``build/top13_trials`` of the main
checkout. ``runs/top13-clock-trials.patch`` (written by ``git diff``
against e5087c3) holds the clock stage and settings of P. Q and R are its
settings with ``hub_stages_vertical = 1`` and ``branch_fast_to_hub =
false``; N and O ran an earlier version that padded the SRAMs up to the
corner's arrival instead of sizing them for a lead.

* N sized the last three pads of each node branch, one pad at a time,
  against the hub branch's FF arrival, and padded the SRAMs only to the
  corner.
* O was N with the FF sizing off, which rebuilt c085bf8's tree exactly
  (the SRAM change had no effect: the corner is padded to the branch's
  latest first, and the SRAMs' third pad overshot to 457.8 ps as before).
* P was N with the SRAMs sized against release 1.2's lead on the corner
  at both corners, and stages 0 and 1 (with tiles 0 and 1) on the hub's
  branch. R was P without the FF sizing.
* Q was N with the SRAM lead.

.. list-table::
   :header-rows: 1

   * - Trial
     - stage 7 after stage 6, FF
     - route setup / hold (ps)
     - functional / scan-link hold buffers
   * - O (release 1.3)
     - 18.4
     - +26.72 / +13.21
     - 4,671 / 957
   * - N
     - 9.8
     - +8.62 / +13.18
     - 4,204 / 925
   * - Q
     - 9.8
     - +2.50 / +2.96
     - 4,126 / 963
   * - P, R
     - (stopped)
     - repair stage left 3 slew misses
     - 

The FF sizing took 176 buffers off stage 6 to stage 7 (571 to 395), but
node 7's branch can only fall at FF by falling 1.7 times as much at SS,
since its pads are RVT already and RVT falls most from SS to FF. Node 7's
branch went 14.4 ps earlier at SS, the tile balance took tile 7 with it
(715.1 to 703.1 ps), and the route stage's worst setup fell to +8.62 ps on
scan_in[63] into tile 7, the path that also sets the sign-off's worst
(+27.03 ps on c085bf8's layout, against +17.29 ps in release 1.2). The
SRAM lead in Q brought the SRAMs to 20.6 ps (SS) and 15.8 ps (FF) before
the corner and took 78 buffers more, while the route stage read setup
+2.50 ps and hold +2.96 ps on scan_in paths, since its reference register
moved. In P and R the hub branch's taps of stage 1 and tile 1 sat on the
hub's trunk net, 175 um up the vertical leg, before the branch's driver
went in, so every later group measured 45 ps slower, all delays were set
against a latest arrival of 737.5 ps, the mean core_clk arrival came to
733.7 ps (694.3 ps in release 1.3), and scan_in[53] read −12.1 ps against
its port budget at the repair stage. Neither met the hold-buffer target
without losing the setup target, so the release keeps c085bf8's clock
stage, and the trials stand as the second attempt at hold_buffers_top13.
A fix would need the far branches' FF arrival to fall without their SS
arrival, which the RVT pads cannot give, or the balanced tree along each
leg.

Trials S and T: a balanced tree along each leg
----------------------------------------------

The third attempt built the other form that the specification derives.
``runs/top13-clock-legs.patch`` (written by ``diff -u`` against the
release's ``flow/top13/clock_tree.tcl``) replaces the chained trunk: each
leg's four tiles form two pairs of neighbours (tiles 0 and 1, 2 and 3 up
the vertical leg, each column of the horizontal leg), each pair has a
split point midway between its clock pins, and the leg's root sits midway
between its two splits, so every node is four BUFx16f and about 466 um
(vertical leg) or 412 um (horizontal leg) from the hub. Every stage joins
its own tile's branch. In S the corner and the SRAMs hang on the split of
tiles 0 and 1, beside stages 0 and 1, whose results the collector takes.
In T (setting ``corner_on_hub``) they stay on the hub. Both ran at the
release's settings::

    S  branch delay node_2  none, 705.5 (latest 705.5)
    S  branch delay node_3..7  0 pads; node_0, node_1, hub 1 pad each
    S  root delay 0 pads, corner 705.0 SS 441.2 FF after the repairs (targets 686.4, 382.7)
    S  repair: port registers final: mean core_clk arrival 653.25 ps SS, 403.12 ps FF
    T  repair: worst slack max -26.39, port budgets worst setup -50.32 ps at scan_in[52]

T put every leg 40 to 45 ps after the corner at FF and failed setup on
its port paths; it was stopped there. S, against the release (the
repair stage's routed database, ``make top13-hold-kinds`` and
``flow/top13/uncommon.tcl`` on the route stage's database):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Trial S
   * - functional / scan-link hold buffers
     - 4,671 / 957
     - 3,356 / 867
   * - clock buffers (tree builder's, trunk, taps and pads)
     - 1,111
     - 1,092
   * - uncommon path, stage to stage, median SS / FF
     - 1,227 / 716 ps
     - 665 / 394 ps
   * - uncommon path, corner to stage 0 / corner to SRAM, SS
     - 787 / 755 ps
     - 744 / 557 ps
   * - hold buffers: stage to stage / corner and SRAM
     - 2,199 / 548
     - 1,415 / 99
   * - route stage setup / hold
     - +26.72 / +13.21 ps
     - +35.52 / +9.63 ps
   * - mean core_clk arrival at the repair stage, SS / FF
     - 694.3 / 395.6 ps
     - 653.3 / 403.1 ps

S meets the hold-buffer, scan-link and clock-cell targets with room, and
shortens every kind of uncommon path. It misses R33. Its insertion runs
through about 466 um of M7 wire and four repeaters with no pads, and
wire delay does not fall from SS to FF as cell delay does, so its mean
arrival falls only to 0.617 of its SS value at FF, against 0.568 for
release 1.2's tree. Against release 1.2's 707.1 and 401.5 ps (the
sign-off's figures, about 5.4 and 6.0 ps above the repair stage's) S
stands about 48 ps early at SS and 8 ps late at FF. A root delay of RVT
pads moves FF by about 0.55 of what it moves SS, so the best it can do
is about 22 ps off at both corners, and shorter repeater hops move FF by
0.45 of SS. The sign-off's goals hold the mean arrival within 10 ps at
both, so S would fail its sign-off, and the release keeps c085bf8's
clock stage. The choice between R33's arrival and the balanced tree's
hold margin is a question for the specification.
