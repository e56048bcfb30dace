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
