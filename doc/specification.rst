Kamsack-ABE specification
=========================

Kamsack-ABE recomputes attention scores for the backward pass of a
soft-capped softmax. It takes K, V, Q, dO and the row statistics L and D on a
256-bit AXI4-Stream from the compute core's router, keeps them in 14 SRAM
macros, and sends one (P, dS) pair a core cycle to the core's matrix engine,
which forms dQ, dK and dV. The block is built in ASAP7 for 1.11 GHz at the
slow corner (SS, 0.63 V, 100 C, 5% OCV), as eight copies of one hardened
tile (``kab_tile``) under a top level (``kamsack_abe``).

What is seen at the ports, the packet formats and the legal stream order
are in *Kamsack-ABE interface*. Every value is defined bit by bit in
*Kamsack-ABE numerics*. The tile's stage map is in *Kamsack-ABE tile
pipeline*, the reset sequence in *Kamsack-ABE resets* and the top's
floorplan in *Kamsack-ABE floorplan*.

Operation
---------

A job is one CONFIG packet followed by passes. A pass holds one 64-key block
of K and V against a series of Q groups, where a group is eight query rows
of Q and dO with their L and D. K and V stay outer and Q inner, because
refilling K and V for every group would take 640 ns of stream against
461 ns of compute.

Each tile owns one query row of the current group. Every core cycle the
feeder broadcasts one slice of W = 8 elements of K and of V to all eight
tiles. A tile multiplies the slice with its stored Q and dO elements, so
after eight cycles it holds S = Q·K and dP = dO·V for one key. Its soft-cap
unit then forms

    t = tanh(scale·S/c), P = exp(c·t − L), dS = P·(dP − D)·(1 − t²)·scale

and zeros both where the causal flag is set and the key position is above
the query position. Eight tiles give one pair a cycle, so a group against
one block takes 512 cycles, and the collector sends two pairs a beat on the
64-bit output link.

The tiles never stall. The feeder issues a key only when it holds a credit
from the collector, which has room for eight keys' pairs, so backpressure on
the output link stops the feeder and nothing else. Each tile receives its
next row set into shadow registers over the load lane during the previous
group, and swaps it in with slice 0 of the next group's first key. L, D,
the positions and the job constants travel down the tile's pipeline with
each key, so the swap never reaches a key that is still in the chain
(finding R1 of *Kamsack-ABE design review*).

Units
-----

The first synthesis at the slow corner counts every unit. The table gives
the plan's estimates next to those counts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Level
     - Job
     - Cells (plan)
   * - unpacker
     - fabric
     - top
     - stream slave, header and length checks, legal order, CONFIG decode, FIFO write
     - 2,500
   * - stream FIFO
     - both
     - top
     - 64 entries in four 64x64 two-port macros, tags in flops, Gray pointers
     - 1,000
   * - stager
     - core
     - top
     - FIFO read, K/V and Q/dO writes, L and D registers, buffer states
     - 2,500
   * - feeder
     - core
     - top
     - pass and group sequencing, slice reads, tile loads, credits, k divider
     - 3,000
   * - spine
     - core
     - top
     - register stages for every tile tap, out and back
     - 6,500
   * - collector
     - core
     - top
     - result queues, row order, two pairs a beat, output link
     - 5,000
   * - resets and clock gates
     - both
     - top
     - reset synchronizers and handshake, reset pipeline
     - 1,500
   * - row store
     - core
     - tile
     - current and shadow row set, slice select
     - 9,000
   * - dot engines
     - core
     - tile
     - two engines of W exact products, alignment, sum, accumulator, FP32 rounding
     - 17,000
   * - soft-cap unit
     - core
     - tile
     - u = k·S, tanh and exp tables, fused c·t − L, dS chain, BF16 rounding, mask
     - 14,000 to 24,000

Sizing and slice width
----------------------

The first synthesis of each level at the slow corner, with hierarchy kept
for counting and every register kept, gave these counts. The tile was
synthesized with RVT, LVT and SLVT offered and the flops on RVT, and the top
with the tile as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Flops
   * - tile
     - soft-cap unit
     - 19,245
     - 2,339
   * - tile
     - dP engine
     - 7,026
     - 978
   * - tile
     - S engine
     - 7,008
     - 979
   * - tile
     - row store
     - 6,858
     - 4,448
   * - tile
     - edge registers, key constants, clock gates
     - 875
     - 573
   * - tile
     - total
     - 41,012
     - 9,317
   * - top
     - collector
     - 3,833
     - 2,175
   * - top
     - stager
     - 3,397
     - 1,929
   * - top
     - feeder
     - 2,574
     - 623
   * - top
     - stream input (unpacker, FIFO, resets)
     - 2,081
     - 891
   * - top
     - spine, eight chains of stages
     - 3,811
     - 3,396
   * - top
     - inverters on flop outputs between units (the flops give QN only)
     - 3,425
     - 0
   * - top
     - total
     - 19,121
     - 9,014

Eight tiles and the top come to 8 × 41,012 + 19,121 = 347,217 cells. W
must divide 64, and a width below 8 gives less than one pair a cycle, so W
is 8 or 16, whichever comes nearer the mission's 345,000 cells (finding
R3). At W = 16 each dot engine takes twice the products, alignment and
sum, and the row store selects twice the bits, which adds about 13,000
cells a tile and brings the block to about 450,000. This is an estimate
from the W = 8 counts, not a synthesis. So W stays 8, at 347,217 cells, and
the planned sizes are corrected to 41,000 cells a tile and 19,000 for the
top. The soft-cap unit came in at the low end of its 14,000 to 24,000
range, so its operators are not shared.

The tile outline is the scan-inserted synthesis area over the 68% start
utilization (finding R5). At RTL freeze the tile holds 42,074 cells, which
take 7,047 um2 with every flop at the size of its scan twin, so the rows
need 10,363 um2. At the planned width of 131 um, with the rows kept clear of
the pin edge and the die's margins, this gives a tile of 131.328 x 82.944 um
(10,893 um2) on the 1.728 um grid that keeps it on track wherever it is
placed. The L that follows from it is derived in *Kamsack-ABE floorplan*:
482.112 x 577.152 um (278,253 um2 of bounding box) with a notch of 46.1%.
Both outlines are fixed with the RTL and stand in the specification's
limits as die-area goals.

Cells as placed
~~~~~~~~~~~~~~~

Layout adds cells to both levels, and the requirements' 345,000 cells
count the block as placed. The counts below leave out taps and fill, and
come from ``flow/common/cell_growth.py`` on the recovered DEFs of release
1.0 (commit d4ebbd6) and release 1.1 (commit 847728d).
A hold buffer counts as on a scan link when all that it drives, through
other buffers, is scan inputs.

.. list-table::
   :header-rows: 1

   * - Cause
     - Tile 1.0
     - Tile 1.1
     - Top 1.0
     - Top 1.1
   * - synthesis with scan
     - 42,074
     - 42,074
     - 19,767
     - 19,767
   * - hold buffers on scan links
     - 3,065
     - 310
     - 5,290
     - 1,070
   * - other hold buffers
     - 830
     - 1,237
     - 5,268
     - 3,953
   * - design repair (slew, load, long wires)
     - 0
     - 0
     - 7,606
     - 8,480
   * - setup repair, rebuilt logic and removed cells
     - 1,443
     - 1,647
     - 6,408
     - −20
   * - clock tree, with the top's trunk, taps and pads
     - 674
     - 617
     - 1,264
     - 1,349
   * - port buffers and ties
     - 500
     - 500
     - 727
     - 727
   * - as placed
     - 48,586
     - 46,385
     - 46,330
     - 35,326

In release 1.0 the chains were stitched by location after the first global
placement, so a link often joined flops on two leaves of the clock tree,
whose skew took the link below hold at FF. Release 1.1 stitches the chains
once the tree is built, leaf by leaf, and gives a link that still misses
hold one delay cell sized to its shortfall (*Scan chains in clock-leaf
order* in ``runs/``). The top's placement also no longer times chains that
run to far scan ports, which took its setup repair to 6,415 buffers in 1.0
and to none now. The functional hold buffers that remain sit on the spine's
short hops between stages (see the hold margin below), and the top's
design repair still buffers its high-fanout select nets and the buses into
the tiles with 20% of the slew limit in hand (*Top repair buffers* in
``runs/``).

The block as placed is 8 x 46,385 + 35,326 = 406,406 cells, 17.8% over
the requirements' estimate (8 x 48,586 + 46,330 = 435,018, or 26%, in
release 1.0). The aim of 397,000 cells, within 15% of the estimate, is not
met, and ``signoff/pending`` lists it. About 4,300 cells a tile (34,500 in
the block) are the tile's own setup and hold repair, and the top's design
repair is the largest single cause left there. The placed estimate of this
specification is about 406,000.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Use
   * - stream FIFO
     - fakeregfile_64x64
     - 4
     - written on fabric_clk, read on core_clk, 64 bits of each entry in each
   * - K buffer
     - fakeram_256x128
     - 4
     - two halves of two macros, one filling while the other is read
   * - V buffer
     - fakeram_256x128
     - 4
     - as K
   * - Q/dO buffer
     - fakeram7_64x256
     - 2
     - one group each, one filling while the other loads the tiles

Blocks fill the two K/V halves in turn, counted across jobs, so a job that
follows one with an odd number of blocks starts in the half that is free
and does not wait for the other. Slice ``s`` of key ``j`` lies
in macro ``s mod 2`` of its half at address ``4j + s/2``, so a stream beat,
which carries two slices, writes both macros of a half in one cycle, and the
feeder reads one word a cycle from each. A half is either filling or being
read, so no single-port macro is read and written in the same cycle. In a
Q/dO buffer, word ``8r + b`` holds beat ``b`` of row ``r``'s Q (b from 0 to 3)
and word ``8r + 4 + b`` the same beat of its dO.

The macros have a typical timing view only, so their timing carries a 10%
derate, and every figure that rests on them is an estimate.

Stream bandwidth
----------------

A pass at G groups takes 8 × 65 + 67·G stream beats, 1.25 ns each, against
512·G core cycles of compute. At G = 2 that is 654 beats (818 ns) against
1,024 cycles (922 ns), so the stream keeps up on average. The order in
which the packets come matters as much, because a group's rows must be in
the tiles' shadow registers before the previous group ends. The stream
order of the interface sends the first half of block p's chunks, then group
0 of pass p, then the other half, then the rest of pass p's groups, which
keeps every load ahead of its use at two groups a pass (finding R16).

Clocks and interface budgets
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Domain
   * - core
     - core_clk
     - 0.9009 ns
     - 27 ps / 8 ps
     - stager, feeder, spine, collector, tiles, FIFO read side
   * - fabric
     - fabric_clk
     - 1.25 ns
     - 38 ps / 8 ps
     - unpacker, FIFO write side

The clocks are asynchronous. The only crossings are the FIFO's Gray
pointers, each through a two-flop synchronizer with the data qualified by
them, and the reset request and acknowledgement. Every input is registered
at the port and every output comes from a register, with one exception.

The stream inputs arrive 560 ps into the fabric cycle, which leaves
1.25 − 0.560 − 0.038 = 0.652 ns for the path into the input registers. The
output link leaves 360 ps for the matrix engine. out_ready drives the
output register's load enable directly, because a link that registers
ready either loses or repeats a beat or runs at half rate (finding R2), and
that path has 0.9009 − 0.360 − 0.027 = 0.514 ns.

Hold is read at FF with 8 ps of uncertainty at both levels, and both
layouts repair it with a margin on top. The tile keeps 10 ps and the top's
route stage 20 ps, for two reasons. First, the top's whole sign-off can
read its worst hold about 8 ps below the route stage's own figure for the
same layout, as it extracts and times one corner a session. The gap was
8.2 ps on commit 66586f9, none on the release 1.0 layout (+12.38 ps at the
stage, +12.5 ps at sign-off), and 8.1 ps again on the release 1.1 layout
(+11.71 ps at the stage, +3.62 ps at sign-off). Second, flat timing takes
the port budgets' reference arrival from every register, the tiles'
among them, and reads some top paths more than 10 ps below the route stage.
A trial at 10 ps on the release 1.1 layout read the stream inputs' hold at
−3.66 ps in flat timing (*Scan chains in clock-leaf order* in ``runs/``).
With 20 ps, flat timing passes with +3.67 ps of hold and +5.99 ps of setup in the release
1.1 make signoff run.

Most of the top's functional hold buffers sit between neighbouring spine
stages and between spine stage 0 and the collector. Their data hops take
50 to 60 ps, and the launch and capture registers share the clock only up
to their trunk node, so the 5% derate on 370 to 520 ps of uncommon clock
path costs 18 to 26 ps of hold on every such hop. Sharing pad chains
between the groups on one trunk node cut the clock stage's hold buffers by
17% in a trial, but cost 10 ps of setup, so the clock structure stays as
in release 1.0 (finding R20 stays open as a margin item).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - func
     - core_clk 0.9009 ns, fabric_clk 1.25 ns
     - scan_en = 0
   * - shift
     - both at 10 ns
     - scan_en = 1

Every register is a scan flop except those in the macros, and scan chains
never mix the clocks. A tile has eight chains of under 1,500 flops, and the
top has six core chains and one fabric chain. Every register bank sits
behind an ASAP7 clock gate (ICGx1) whose test enable is scan_en.

Power
-----

The static drop limit of 2% for each rail is shared as 1.7% for the top and
0.3% inside a tile, since the drops add. The grid runs from the tiles' M6
straps through the top's M7 to an M8 and M9 mesh. It is fed at the core
grid's bump sites, which lie on M9 on a 40 um pitch for each rail, VDD and
VSS sites alternating along both axes. The SRAMs are counted at 4 mW for
each 256x128, 3 mW for each 64x256 and 1 mW for each 64x64 macro. The eight
K/V macros draw 32 mW, so they are spread in mirrored pairs across the
corner region with logic between them (finding R7).

Threshold voltages
------------------

Timing is closed at the slow corner first, with SLVT only where the stage
map needs it (the accumulator loop is the one region planned for it). Once
timing closes, cells move to RVT for leakage until each tile and the top
hold at most 25% SLVT and at least 30% RVT, with setup and hold met in
every mode and corner.

Each level has a recovery stage on its routed database, which swaps a cell
to the RVT cell of the same footprint only while every path through the
cell and its drivers keeps 20 ps of setup at SS, and undoes any batch of
swaps that takes the worst hold at any corner below a floor (5 ps in the
tile, the routed top's own worst hold at the top). Cells that drive a clock
net keep their flavor, because the trees were balanced with them, and so do
the top's dont_touch cells, the cells on the top's paths from its data
inputs, and the tile's cells on the paths to its scan outputs. Those paths
run on through the top's buffers to its own ports, where flat timing
counts them and the level's own budget does not. Where the routed level's
worst setup is already below 20 ps, no batch may take it lower. The
wiring stays as it is. In release 1.1 the tile ends at 86.7% RVT and 5.9%
SLVT, the top's own cells at 95.9% RVT and 3.9% SLVT.

Resets
------

Both resets are asynchronous requests, each synchronized in its own domain,
and either returns the whole block to idle through a four-phase handshake
in which the fabric side closes the stream before the core side enters
reset. The design itself needs each pin low for two cycles of its own
clock, and the fabric pin for 11 fabric cycles at power-up. The interface
asks for 32 core and 24 fabric cycles, which covers the synchronizers, the
handshake and the four-stage reset pipeline to the farthest tile with room
to spare. The derivation is in *Kamsack-ABE resets*.

Verification
------------

The reference model (``model/kab_model``) gives every pair bit by bit. The
tile and top testbenches were written from this specification, the
interface and the model, and check every pair against the model's case
files (``tests/cases``, written by ``tests/gen_cases.py``). Each unit also
has its author's own bench under ``tests/unit``. The sign-off runs the
benches in Verilator and draws its mutants from the RTL, and the project's
own checks add a scan shift simulation through every chain of the placed
netlists and a four-state simulation in which no control output is unknown
after reset. Which of these pass, and on which commit, is in the README and
in ``runs/``.

RTL freeze
----------

The RTL is frozen at commit e89aaa3. The last design change was fb4f85f.
The two commits after it, fe6a5ca and e89aaa3, only start the tile's
assertions after a first reset of eight cycles, since the top's first whole
sign-off failed its gate-level runs on them. Both levels synthesize to the
same netlists at fb4f85f and e89aaa3. The floorplan is fixed
with the RTL. From here on an RTL change needs a reason from a sign-off
report, a review finding or a failing test, and its commit message gives
that reason.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Utilization
   * - tile
     - 131.328 x 82.944 um
     - 68% placed, 71.5% recovered (7,467 um2 of cells on 10,445 um2 of rows)
   * - top
     - L of 482.112 x 577.152 um, notch 342.144 x 374.976 um (46.1%)
     - 21.4% of the rows clear of tiles, macros and halos, routed; the top's
       rows hold the spine, the corner units and the trunk, and most of them
       lie in the channels

The utilization figures are those of ``make utilization-tile`` and
``make utilization-top`` on the routed databases of commit 78470af.

Release 1.2: the sliding-window mask as an ECO
----------------------------------------------

Release 1.2 adds the window of *Kamsack-ABE interface* (CONFIG bits
174:160) and its mask rule (*Kamsack-ABE numerics*, mask) as a functional
ECO on the recovered, routed databases of release 1.1. The RTL, testbench,
model and flow of release 1.1 stay as they are, and ``make`` still rebuilds
release 1.1's databases from them. The change is a set of patches in
``eco/``, which ``make eco-sources`` applies to a copy under
``build/eco/src``. No port, pin, outline or LEF changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Change
     - New flops
   * - top
     - stager
     - window from the held CONFIG beat
     - none
   * - top
     - feeder
     - window in each job slot, behind the slot's clock gate, and in bits
       63:49 of row word 34 on the load lane
     - 2 x 15
   * - tile
     - row store
     - word 34 at 64 bits, shadow and current, behind word 34's gates
     - 2 x 15
   * - tile
     - key register
     - window beside the causal flag, behind the key register's gate
     - 15
   * - tile
     - soft-cap unit
     - window test ORed into the mask bit
     - none

The window test is formed where the causal compare is, from the key
register in the cycle that reads it, because the next key overwrites that
register eight cycles later, before the mask is applied (finding R27). It
is one three-operand test, window not zero and query − key − window ≥ 0,
built as one carry-save row and a conditional-sum carry chain
(``kab_cond_sum_adder``, after "Conditional-Sum Adder in Verilog:
Speculate-Both-Carries with Code", section "How the conditional-sum adder
works"). The two ones of the complements enter as a low bit of 1 on both
operands of a 19-bit adder and a carry word shifted in over a 1, so the
total's bits 18:1 are the 18-bit difference and bit 18 is its sign. A first
version left the difference to synthesis, which built a 17-bit ripple of
full adders: on the routed tile that path kept 2.5 ps of setup at SS with
its cells on SLVT, so it would have failed on RVT. With the conditional-sum
chain the new cells are RVT but two, and the test stays in its cycle, so
the latency stays at 24 cycles and only the mask bit travels.

ECO stages
~~~~~~~~~~

Each level has one scripted stage (``flow/common/eco.tcl``), the tile's
first, since the top times against the ECO'd tile's views. It starts from
release 1.1's recovered, routed database.

1. The patched sources are synthesized with the base script and settings.
   ``flow/common/eco_cones.py`` compares the base and the patched netlists
   register by register. Synthesis restructures logic far from the patch,
   so the comparison is by function: both netlists are simulated on the same
   256 random patterns at every register output, port and macro pin, and a
   register is changed when it is new or its inputs differ on some pattern.
   The tile gives 45 new flops and one changed flop (the mask bit's first
   delay stage), the top 30 new flops and 15 changed ones (the load lane's
   bits 63:49). The changed registers' fan-in cones are copied into the
   database (register names match, gate and net names do not), and the
   old cones' gates that then drive nothing are swept.
2. New cells are placed with every other cell locked, also through repair,
   whose own legalizer would otherwise shift their neighbours.
3. Each new flop joins the clock tree of its own gate (finding R29). The
   gate's flops are found by query through its tree, and the new flops are
   spread over its leaves in proportion to the flops that each leaf
   drives. A first version put the 15 new flops of word 34's shadow bank on
   the one leaf nearest their cone, and the later clock took a scan link
   into that bank 14 ps down, to −5.2 ps of hold at SS. Each new flop is
   stitched into the chain right after a flop of its own leaf, so the
   chains keep their leaf order and stay within one clock.
4. A cell on a path to a scan output keeps its load: the patch's gates
   read such a net through a buffer of their own. The top times these paths
   against its own port budget, which the tile does not see, and a new load
   on the last flop of tile chain 4 slowed its scan_out arc by 15 ps, which
   failed the top's setup by 1.1 ps.
5. Repair (design, setup and hold) reaches only the touched nets and the
   new cells: every other net and cell is held. It reads the sign-off's own
   parasitics of the 1.1 layout (``signoff run --only parasitics``), so it
   keeps 5 ps of hold, the recovery's floor, where the route stages keep 10
   ps (tile) and 20 ps (top) for the gap between their own parasitics and
   the sign-off's.
6. Nets whose pins changed lose their wires and are routed again
   incrementally. Any that the router leaves open are routed once more.
   A second round of setup and hold repair then runs on the routed wires,
   new cells take the slowest flavor that their slack allows (20 ps of
   setup kept at SS), fill is placed again and the supplies joined.

ECO targets
~~~~~~~~~~~

The targets of the ECO sign-off configurations (``signoff/kab_tile_eco.toml``
and ``signoff/kamsack_abe_eco.toml``) come from the patch's synthesized
cones (``build/eco/*/cones/cones.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cone
     - cells_added
     - nets_rerouted
     - cells_moved
   * - tile
     - 141 gates, 45 flops, 248 nets
     - 1.25 x 186 = 233
     - 1.5 x (248 + 3 x 45) + 47 = 621
     - 0
   * - top
     - 231 gates, 30 flops, 617 nets
     - 2 x 261 = 522
     - 1.5 x (617 + 3 x 30) + 261 = 1,321
     - 0

Each new flop joins three more nets (its scan link, clock leaf and scan
enable). The margin on the cells is for repair: 25% at the tile, and 100%
at the top, whose design repair buffers each new net that runs into or over
a tile, as it does for the top's own nets. The 50% on the nets covers the
swept gates' nets and the neighbours that the router rewires, and each
allowed repair cell brings one net. No unchanged cell may move.

Release 1.3: the top's core clock rebuilt
-----------------------------------------

Release 1.3 rebuilds the top's layout from the patched sources of release
1.2, beside release 1.2's ECO'd tile, with a new core clock distribution.
The function, the tile and its views, and the top's outline, pins, pin
order, macro placement, power grid, constraints, fabric_clk tree and SRAM
clock buffers stay as they are, so the top's LEF that the integrator holds
does not change. Every stage but the clock stage runs the base top's script
(``flow/top13.mk``), and the clock stage is ``flow/top13/clock_tree.tcl``.
Releases 1.1 and 1.2 still build from their own scripts.

Where release 1.2's clock leakage was
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock network of release 1.2's ECO'd top, counted from its DEF by
``flow/common/clock_cells.py`` (``make top13-clock-cells``) and priced at
the SS leakage that the libraries give each cell with no state condition,
is below. The power report's clock group (572.2 uW at SS) counts its cells
by their states, so the two sums differ.

.. list-table::
   :header-rows: 1

   * - Clock
     - Cells
     - Masters and flavor
     - Count
     - Leakage at SS (uW)
   * - core_clk
     - leaf-tree drivers
     - BUFx12f, BUFx16f, BUFx24, BUFx6f, SLVT
     - 891
     - 441.2
   * - core_clk
     - clock gates
     - ICGx8DC, ICGx6p67DC, ICGx5p33DC, SLVT
     - 127
     - 82.3
   * - core_clk
     - leaf trees, trunk, taps and pads
     - BUFx4 to BUFx12, RVT
     - 316
     - 1.8
   * - fabric_clk
     - leaf trees and clock gates
     - SLVT
     - 183
     - 96.5
   * - fabric_clk
     - leaf trees and SRAM buffers
     - RVT
     - 30
     - 0.2

The flow's cell lists name only RVT buffers, but the tree builder drives
its sink clusters with cells picked from every library it has, and sizes
the clock gates by load the same way. The leakage recovery then keeps
every cell on a clock net at its flavor, since the trees were balanced
with it. So 864 BUFx12f SLVT leaf drivers alone leak 426 uW, and release
1.1's 80 further clock buffers (46 SLVT) took the top from release 1.0's
662.7 to 678.8 uW.

Structure
~~~~~~~~~

The groups that trade data on core_clk are each spine stage with its
neighbours and with its own tile, stage 0 of each leg with the corner
units (the stager and feeder feed it, the collector takes the results),
the corner units with the SRAMs, and the collector with the out_* ports.
Release 1.3 keeps the chained trunk (root at the pin, hub where the legs
meet, a node at each tile's clock pin) and moves the balancing delay to
where these groups share it:

* The corner, the SRAM group, the first stage of each leg (stages 0 and 4)
  and those stages' tiles (0 and 4) hang on one branch behind the hub's
  delay. Every other stage hangs on its own tile's branch, behind that
  node's delay (R31, R32). A branch's delay ends in a BUFx12 that drives
  the wires to its taps.
* Within a branch, a group that comes early gets pads of its own, and each
  tile keeps its own trim (tap size and one or two pads, chosen at SS and
  FF and set again on the routed wires) on its side of the shared delay
  (R35).
* Whatever every group needs sits once between the root and the hub, and
  is set so that the corner, which holds the port registers, stays at
  release 1.2's arrival at SS and FF (R33). The repairs after the clock
  stage moved every group by the same 17 ps at SS and 7 ps at FF in the
  trials, so the root delay is set once more after them.
* The leaf trees and clock gates of core_clk are LVT. The trunk, delays,
  taps and pads are RVT.

The trunk's repeaters are BUFx16f at most 200 um apart. On M7 (12.5 ohm
and 0.147 fF per um) a 200 um hop adds about 28 ps of wire delay
(0.38 rc L^2) and 29 fF, while each repeater that it saves takes out about
45 ps of cell delay at SS. Against release 1.1's BUFx12 every 110 um, this
brought the far tiles' pins about 80 ps earlier, which the hub and node
delays need to hold the corner's arrival with LVT leaves (trial J below).

Uncommon clock path
~~~~~~~~~~~~~~~~~~~

For each kind of path, the uncommon clock path is the clock path from the
launch and capture registers' last common point, summed over both sides,
with a tile's side running on to its port registers (218.7 ps at SS,
117.2 ps at FF). Its cost in hold or setup is 5% of it. The figures are
the median of 20 register pairs, measured on the extracted routed
databases by ``flow/top13/uncommon.tcl`` (``make top13-uncommon``).

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.2, SS (derate)
     - 1.2, FF (derate)
     - 1.3, SS (derate)
     - 1.3, FF (derate)
     - 1.3 common point
   * - stage to stage
     - 907 (45.4)
     - 502 (25.1)
     - 1,227 (61.3)
     - 716 (35.8)
     - trunk at the hub
   * - stage to tile 0
     - 956 (47.8)
     - 536 (26.8)
     - 795 (39.7)
     - 487 (24.4)
     - hub branch
   * - stage to tile 3
     - 597 (29.8)
     - 343 (17.1)
     - 547 (27.4)
     - 316 (15.8)
     - node 3 branch
   * - stage to tile 4
     - 928 (46.4)
     - 498 (24.9)
     - 858 (42.9)
     - 522 (26.1)
     - hub branch
   * - stage to tile 7
     - 671 (33.5)
     - 373 (18.7)
     - 534 (26.7)
     - 304 (15.2)
     - node 7 branch
   * - corner to stage 0
     - 942 (47.1)
     - 551 (27.5)
     - 787 (39.4)
     - 497 (24.9)
     - hub branch
   * - corner to SRAM
     - 909 (45.5)
     - 503 (25.1)
     - 755 (37.7)
     - 467 (23.4)
     - hub branch

Every kind whose groups now share a branch loses 70 to 190 ps of
uncommon path at SS. The stage hops do not: neighbouring stages on
different branches part at the trunk below the hub, and each branch's own
delay (up to five pads and its driver) is then uncommon on both sides, so
the median hop grows by about 320 ps at SS and 210 ps at FF (10.7 ps more
derate at FF). This is the limit that the review foresaw for the chained
trunk (R31), made worse because the hub's branch and the node branches
carry the delay that release 1.2 kept nearer the taps.

The other form, a balanced tree along each leg, was derived first and
then built as a trial (trial S in ``runs/``). Each leg's four tiles form
two pairs of neighbours with a split point midway between each pair's
clock pins, and the leg's root sits midway between the splits, so every
node is four BUFx16f and about 466 um (vertical leg) or 412 um
(horizontal leg) from the hub and the nodes need no delay of their own.
Every stage joins its tile's branch, and the corner and the SRAMs hang on
the split of tiles 0 and 1. On the routed trial the uncommon path fell
for every kind of path, the stage hops' median to 665 ps at SS and
394 ps at FF, corner to stage 0 to 744 ps and corner to SRAM to 557 ps
at SS, and the top took 3,356 functional and 867 scan-link hold buffers.
The form misses R33, though. Its insertion is wire for a larger share,
and wire delay does not fall from SS to FF as cell delay does, so the
mean core_clk arrival at FF is 0.617 of its SS value against 0.568 for
release 1.2's tree. It stood about 48 ps before release 1.2's mean at SS
and 8 ps after it at FF, and a root delay, whose RVT pads move FF by
about 0.55 of what they move SS, leaves it at best about 22 ps off at
both corners. The release keeps the chained trunk, which holds the mean
within 10 ps at both corners, and the hold-buffer target stays open.

Hold buffers by kind of path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold buffers of both tops, each counted by the units that the
shortest path through it joins (``make top13-hold-kinds``, scan-link
buffers included, release 1.2's ECO'd top and c085bf8's routed
layout):

.. list-table::
   :header-rows: 1

   * - Kind of path
     - 1.2
     - 1.3
   * - stage to stage
     - 1,682
     - 2,199
   * - stream unit and FIFO (fabric_clk)
     - 873
     - 1,017
   * - corner and stage
     - 658
     - 583
   * - stream pins and stream unit
     - 477
     - 572
   * - within the corner
     - 582
     - 369
   * - corner and SRAM
     - 398
     - 548
   * - all, with scan links
     - 5,023
     - 5,628

The shared hub branch paid off where planned, in the corner's own paths
and its paths to the stages. Three things cost more than it saved. Stage
6 to stage 7 took 571 buffers (230 in 1.2), since stage 7's registers
came 18.4 ps after stage 6's at FF while within 5.3 ps at SS: node 7's
branch has fewer pads and more trunk wire than node 6's, and so falls
less from SS to FF. Stages 0 and 1 sit on the hub's branch and node 1's,
which part at the trunk's first hop, and took 686 buffers between them
(380). The SRAMs came 15.3 ps (SS) and 2.9 ps (FF) after the corner,
where release 1.2 clocked them 17.5 and 19.0 ps before it. The trials
that sized the far branches' pads for FF and gave the SRAMs their lead
took up to 545 functional buffers off, but moved tile 7 earlier at SS and
took the setup path that sets the top's worst slack (scan_in[63] into
tile 7) from +26.72 to +8.62 ps at the route stage, below release 1.2's
+17.29 ps, so they were not kept (``runs/``, release 1.3 core clock
trials N to R). With RVT pads, a branch can fall at FF only by falling
about 1.7 times as much at SS.

Hold margins
~~~~~~~~~~~~

The route stage keeps its 20 ps of hold margin on every path (R34). The
margin was set for the stream inputs, whose flat-timing hold reads up to
11 ps below the route stage, and for paths into tiles, up to 6 ps below.
Neither is a clock-tree matter. The core register-to-register paths could
take back only the derate that each kind no longer loses, and the stage
hops, the most numerous kind, lose more in release 1.3, so no margin is
lowered.

The 8 ps between the route stage's worst hold and the sign-off's (R20)
is not one path read two ways. The route stage's worst is
g_spine[3]...ds[1] into u_stager.held_data[236] (+11.71 ps in release
1.1 and 1.2), which the sign-off reads at +27.1 ps because its extraction
puts each long trunk wire's coupling at one node, 4 to 5 ps more a hop on
the launch branch. The sign-off's worst is s_axis_tdata[89] into the
unpacker (+3.62 ps), which the route stage reads at +15.07 ps. Of those
11.45 ps, 10.71 come from the port budget's reference register. The
route stage reads the constraints before any parasitics, with the slow
and fast corners loaded together, and so picks spare_data[128], which at
the routed FF corner sits 11 ps after the mean. The sign-off reads its
parasitics first and times one corner a session, and picks
head_data[213]. The rest is 0.69 ps of parasitics and 0.05 ps between the
timers. The route stage is release 1.1's script, which 1.3 keeps, so the
gap stays. A route stage that read its parasitics before the constraints
and picked the reference at FF alone would read that path within 0.7 ps of
the sign-off.

Slew repair on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage repairs on global-route estimates. On the first 1.3
layout the sign-off found 11 pins over the slew limit at SS: a 131 um net
with 12 kOhm of detours in the trunk channel (649.6 ps at
rebuffer76205/A), and buffers that hold repair had turned into HB1xp67
delay cells on long nets (the scan-enable net of stage 2, 638 ps). The
1.3 flow therefore has a repair stage after the route stage
(``flow/top13/repair.tcl``). It extracts the routed wires, lets design
repair reach only the nets with a miss and their drivers, locks every
other cell, routes the changed nets again, and repeats up to three rounds
until the router's own extraction shows no slew or load miss.

Port register trim
~~~~~~~~~~~~~~~~~~

The sign-off holds every register on a core_clk port path within 5% of
the period (45.0 ps) of the mean arrival of all core_clk registers, at
every corner. The first 1.3 layouts missed this at SS by 1.0 ps: the
collector's control registers (beat, read_pointer, out_valid and their
like) and the reset pin's first synchronizer stage sit on five short
leaves of the corner's tree, which the tree builder balanced on its own
cells, and arrived 653.6 to 657.4 ps against a mean of 699.6 ps. The
repair stage now finds the core_clk port registers by their paths to and
from the ports, with scan_en held low as in the functional constraints
(89 registers), and sets the leaf driver of each register that stands
more than 35 ps off the mean at SS from LVT to RVT where it is early and
to SLVT where it is late. The cell keeps its footprint and pins, so no
wire changes. The 10 ps kept inside the limit cover the stage's own
extraction, whose mean sat 5.4 ps before the sign-off's (694.2 against
699.6 ps). On the 1.3 layout the stage set the five corner leaf drivers
to RVT (+8.5 ps at SS and +3.5 ps at FF on their registers) and one
driver of stage 4's tree to SLVT (−3.9 ps at SS). In the sign-off the
port skew reads 37.6 ps at SS, 33.9 ps at TT and 31.7 ps at FF (46.0,
39.2 and 35.3 ps before), with setup at SS +27.03 ps and hold at FF
+7.69 ps (``signoff run ... --only slack,clocks,electrical`` in the
main checkout, commit c085bf8's layout).

Port budgets and their reference register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core_clk port budgets count from the register that the sign-off's
SDC helper finds nearest the mean arrival. In release 1.3 that register
may sit on the hub's branch, with the corner, or on a node branch, which
shares only the trunk's first hop (92 ps at SS) with the collector, and
which one it is depends on the parasitics and the corners loaded. The
route stage and the leakage recovery read the constraints before any
parasitics with several corners loaded and picked corner registers; the
sign-off picked g_spine[0].u_stage.ld_data_out[12] on the hub's branch;
the hand-off's script picked stage 5 registers, on the router's
extraction and on the sign-off's.

The timers also read a reference pin differently. The router takes the
reference's early arrival for a setup check and removes the pessimism of
the clock path that the reference shares with the launching register;
the stand-alone timer takes its late arrival and removes none. So the
budget of the collector's outputs moves by almost 190 ps with the
register picked under the router's reading: before the change below it
read out_data[34] at +175.7 ps against a corner register at the repair
stage and at −12.71 ps against g_spine[5].u_stage.bc_v_out[21] on the
sign-off's parasitics, where the stand-alone timer read +66.9 ps against
a stage 5 register. The leakage recovery had set that path's cells to RVT against
its corner register's budget. The repair stage therefore names the
register nearest the mean whose clock path does not pass the corner's
branch driver (g_spine[5].u_stage.bc_v_out[26] on the 1.3 layout) and
writes the mode constraints with core_clk's budgets counted from it
(``port_budget.sdc`` in the stage's folder), and the 1.3 recovery reads
those. The recovery then kept out_data[34]'s register at LVT, and the
worst path to a core_clk output in flat timing is scan_out[46] from tile
5 at +9.43 ps. The same mechanism works the other way: against that
node 5 register the recovery set the paths from tile 5 to scan_out[41]
to scan_out[47] to RVT, and the routed-flow gate, whose helper picks a
corner register, read them at up to −25.7 ps.

So the repair stage now gives each core_clk port a reference of its own.
It collects the clock drivers from the pin to every core_clk register,
takes those that all registers share (the root and the trunk's first
hop), and for each port picks the register nearest the mean whose other
clock drivers belong to none of the port's own registers (its
startpoints for an output, its endpoints for an input, a tile by its
clock pin). Against such a reference the router's timer removes only the
shared part, as it would against any other pick, so the recovery keeps
what every reading needs. On the 1.3 layout two registers serve: a node
5 register (g_spine[5].u_stage.bc_v_out[26]) for 159 ports and a corner
register (u_collector.g_tile[5].g_entry[6].pair[17]) for the 49 ports
whose registers sit on node 5's branch. The constraints are the mode
constraints with one pair of port delays a port appended
(``port_budget.sdc``), and the recovery reads them. The route gate then
reads setup clean on the same layout.

Flat timing of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing reads the top's and the tiles' netlists with the sign-off's
parasitics. Under the mode constraints the helper then picks its
reference among every register of the flat netlist, whose mean is the
tiles' (a tile 5 register at 774 ps at SS, against the top's mean of
699.6 ps), so the ports are timed against a register from which neither
the sign-off nor the hand-off counts. Releases 1.1 and 1.2 were read that
way. The 1.3 check (``make top13-flat-timing``) writes stand-alone
constraints with the hand-off's script on the sign-off's top netlist and
parasitics, with the tile as its model, so that the reference is a top
register as in the sign-off, and times the flat netlist under them. The
old reading stays as ``make top13-flat-timing-helper``, and ``make
flat-timing-top-reference`` gives the new one for release 1.2's top.

.. list-table::
   :header-rows: 1

   * - Reading (functional, setup SS / hold FF, ps)
     - Release 1.2
     - Release 1.3
   * - helper on the flat netlist
     - +4.39 / +3.67 (scan_in[67] into stage 0)
     - −1.14 / +7.63 (scan_in[63] into tile 7)
   * - reference among the top's registers
     - +15.52 / +3.67 (scan_in[67] into stage 0; s_axis_tdata[89])
     - +16.15 / +7.68 (inside each tile; s_axis_tdata[175])

The release 1.2 figures of the second row come from its sign-off run of
its layout in the main checkout, the release 1.3 figures from the release
run of 7ec7bfe. On c085bf8's layout the second reading was +9.43 ps, on
a path from a tile 5 register through the top's scan-out buffers to
scan_out[46], which the recovery had set to RVT against a node 5
reference. With each port's own reference (above) the recovery kept those
cells, and the worst setup path of the flat netlist is now the tile's own
(u_softcap.u_exp.base_y[1] to lookup_square[10]), so by the top-register
reading 1.3's flat timing is no worse than release 1.2's, and its hold is
4.0 ps better. The helper's reading still puts 1.3 5.5 ps below release
1.2, on scan_in[63] into tile 7 against a tile 5 register 27 ps after
the sign-off's reference (``signoff/pending``, flat_timing_top13).

Hand-off model of s_axis_tvalid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back of the 1.3 views finds the SS model's setup at
s_axis_tvalid 14.5 ps above the netlist's (+1044.3 against +1029.8 ps,
limit 10). The netlist's worst path from that port runs through the
unpacker's full adder from its carry output into its own sum output
(FAx1 CON to SN, a timing arc that starts at an output pin), and the
timing model writer leaves such arcs out: with them disabled, the netlist
reads +1046.93 ps for a falling and +1044.33 ps for a rising input, the
model's two figures exactly. No other port of either level is more than
10 ps apart.

The 1.3 views stage (``flow/top13/timing_model.tcl``) therefore writes
the model as before, finds every arc between two outputs of one cell in
the netlist (FAx1 CON to SN, in its three flavors), times each port with
those arcs and without them, and adds what an input loses to them to its
setup or hold tables in the model, for a rising and a falling input
apart. An output that loses slack stops the stage, since its one delay
table serves the early and the late timing. On the 1.3 layout only
s_axis_tvalid loses, in setup: 4.50 and 17.10 ps at SS, 3.77 and
10.42 ps at TT, 5.00 and 7.01 ps at FF (rise and fall). The read-back then
passes at all three corners (940 port slacks within 10 ps). The same
constant is added over the whole table, so the figure holds at the
read-back's slews and is an estimate at others.

Release 1.2's flat-timing setup drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing's worst setup path in functional mode at SS is the same in
releases 1.1 and 1.2: scan_in[67], a core_clk input whose 360 ps budget
counts from the register nearest the mean arrival, into
g_spine[0].u_stage.bc_v_out[64] (its SI pin). Its data delay did not
change. The ECO added 360 tile registers and 30 top registers and put the
clock about 0.45 ps later at the tiles' registers, so the mean of all
core registers moved from 716.10 to 716.74 ps and the nearest register
changed from g_tile[0]...u_difference.sum[25] to
g_tile[5]...g_word[30].current_bits[47], whose late arrival is 2.06 ps
later. The capture clock gained 0.47 ps, so the slack fell by 1.60 ps,
from +5.99 to +4.39 ps.

Key positions at the top
~~~~~~~~~~~~~~~~~~~~~~~~

A top run can take a query position near 65,535, since the Q_GROUP header
sets the group's first row (rows 65,528 and 65,532 are legal), but not a
key position there. The key position is the job's pass count (10 bits)
followed by the key's number in its block, and the unpacker takes the
blocks only in order, so key 65,535 needs a job of at least 1,024 blocks:
about 601,000 stream beats, 834,000 core cycles and 262,000 output beats.
The locked top testbench holds at most 7,679 expected beats (29 passes,
keys up to 1,855) and stops a run at 400,000 cycles, so the top's runs
keep key positions small. The tile's testbench, which sets the positions
directly, covers keys near 65,535.

Power with a window
~~~~~~~~~~~~~~~~~~~

The window is a constant of the job, so its flops switch once a load, and
the mask zeroes only the output register. With the release workload's
own data and a window of 4096 (``tests/cases/power_window``, written by
``tests/gen_power_window_cases.py``), the sign-off's power step
(``make power-window``) gives for release 1.2 the tile 13.27 mW and the
block 170.98 mW at TT, the same as with no window. A workload that masks
far more pairs (329 of 512 at the tile) gives 13.19 mW. The 1.3 top gives
167.78 mW with the window, as with none (the layout of release commit
7ec7bfe in the main checkout).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Release 1.3 aim
     - Derivation
   * - top's own leakage at SS
     - 679.2 uW
     - at most 662.7 uW (release 1.0)
     - the 891 SLVT leaf drivers and 127 clock gates at LVT leak about
       76 uW in place of 524, so about 240 uW is expected
   * - clock buffers
     - 1,349
     - fewer
     - shared branch delays in place of one pad chain per tap
   * - hold buffers on scan links
     - 1,074
     - fewer
     - chains stay stitched by leaf, and corner and SRAM leaves share the
       hub's delay
   * - other hold buffers
     - 3,955
     - fewer
     - the corner's paths (739 endpoints into the collector) lose 50 to
       80 ps of uncommon path at FF, 2.5 to 4 ps of derate each
   * - mean core_clk arrival (port reference)
     - 707.1 ps SS, 401.5 ps FF
     - within 10 ps
     - root delay set against release 1.2's corner at both corners
   * - setup SS, hold FF, top and flat
     - +17.29, +3.62; flat +4.39, +3.67 ps
     - no worse, TNS 0
     - the goals of ``signoff/kamsack_abe_13.toml`` and the flat-timing
       check
   * - tile clock ports
     - within 27 ps
     - within 27 ps at SS and FF
     - each tile's own trim (R35)

The hold-buffer target rested on the corner's paths and did not count
the stage hops, whose uncommon path grew. The measured figures are in
*Kamsack-ABE release 1.3*.
