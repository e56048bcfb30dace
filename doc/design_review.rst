Kamsack-ABE design review
=========================

Before design work started, the plan was given with the requirements to
reviewers who had no part in it. They worked concrete cases through it
(area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the block's own hazards) and
reported only faults that they could show. R1 to R11 are those faults.
R12 to R16 came from the same kind of review of the job, error and reset
rules and of the stream order, after the interface was first drafted.
R17 was found by a random legal order in the stager and feeder's unit
bench, and the fix changed the legal order, so it is kept here too. R18 to
R26 came from a review of the top's clock distribution (*Kamsack-ABE
floorplan*, clock distribution), given with the requirements and the plan
to a reviewer who had no part in it, before the trunk was built into the
flow. The reviewer worked the cases in a small timing model of the kit's
cells and wires, so the figures in those rows are the model's. R27 to R30
came from the same kind of review of the release 1.2 change, the
sliding-window mask made as a functional ECO on the release 1.1 layout. A
reviewer who had no part in the change was given the requirements, the
plan with that change and the block's documents, and worked cases through
them. R31 to R35 came from the same kind of review of the release 1.3
change, the top's core clock rebuilt for hold margin and clock power.

Every fix below is in the specification, in *Kamsack-ABE interface* or in
*Kamsack-ABE floorplan*. A
row is closed when the test or run in its last column exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The row store swaps at a group boundary while the old group's last
       keys are still in the soft-cap chain, which reads L about 12 cycles,
       D about 17 and the query position about 20 cycles after a key's last
       slice. Keys 61 to 63 (24 of a group's 512 pairs) took the next
       group's values, and a CONFIG during a job's last group did the same
       to c, k and scale.
     - major
     - L, D, the query and key positions and the job constants travel down
       the pipeline with each key. The tiles shadow the job constants with
       the row set, and the feeder double-buffers the job registers.
     - Tile bench run with back-to-back groups, and top bench run with two
       back-to-back jobs and the causal diagonal in a group's last three
       keys. Passes: tile runs workload and special, top runs jobs and workload (sign-off bench, commit fc94b17).
   * - R2
     - With out_ready registered at the port, the collector learns of an
       acceptance one cycle late. It then repeats or loses a beat, or must
       drop out_valid every other cycle, which caps the link at one pair a
       cycle and rules out W = 16.
     - major
     - out_ready drives the output register's load enable directly, a path
       of 0.514 ns whose reason is written in the constraints.
     - Top bench run with random short and long out_ready drops and an
       exactly-once scoreboard, the sustained-workload run's
       pair_rate_milli, and the top's timing. Passes: top run backpressure with the scoreboard, pair_rate_milli 1000, and out_ready with 173 ps of slack at the placed top (commit 9235744).
   * - R3
     - The rule "the power of two nearest 345,000 cells" picks W = 4 when
       the first synthesis comes in about 9% over the estimates, and W = 4
       gives half a pair a cycle against the required one.
     - critical
     - W is 8 or 16, whichever comes nearer the planned size. A remaining
       gap corrects the planned size, and the design is neither padded nor
       cut.
     - The first synthesis of both levels, counted by unit, and
       pair_rate_milli of at least 1,000. Done: the first synthesis gave 41,012 cells a tile and 19,121 for the top, W stays 8, and pair_rate_milli is 1000.
   * - R4
     - The soft-cap chain needs six multiplies of FP32 width, about five
       narrower ones, three adds, two tables and about 1,500 pipeline flops.
       That is about 24,000 cells against the planned 14,000, so a tile may
       come out near 50,000.
     - major
     - The unit's estimate is a range of 14,000 to 24,000 cells. The first
       synthesis counts every unit, and the operators may be shared over
       the 64/W-cycle score interval under a written schedule.
     - Trial synthesis of the soft-cap unit and of the tile with hierarchy
       kept. Done: the soft-cap unit came to 19,245 cells at the first synthesis, inside the range, and its operators are not shared.
   * - R5
     - A tile's 7,100 scan flops (SDFHx1, 0.3645 um2 each) take 2,588 um2,
       54% of the 4,810 um2 that a 131 x 54 um outline holds at 68%. That
       leaves 0.068 um2 for each of the other 32,900 cells, below the 0.09
       to 0.105 um2 that ASAP7 logic takes.
     - major
     - The tile outline is the scan-inserted synthesis area divided by
       0.68, and the L is derived again from it.
     - Utilization of the placed tile in the floorplan check. Passes: the placed tile is at 68% in the floorplan check.
   * - R6
     - A 14 um trunk under the horizontal leg offers about 426 usable
       horizontal tracks on M4 and M6, against 483 wires for the broadcast
       (277), one load lane (74) and four result links (132), before scan.
     - major
     - The trunk is 20 to 24 um and carries the broadcast and the lower
       row's loads and results. The 10 um channel between the rows carries
       the upper row's, and the broadcast climbs to the upper row on M7.
     - Global route of the top with tile abstracts, overflow per channel,
       and the track count in the floorplan check. Passes: global route of the placed top has no overflow in any channel, and the track count gives the trunk 491 of 819 tracks for 487 wires.
   * - R7
     - The eight 256x128 macros draw 32 mW. Packed in one block they come
       to about 2.5 W/mm2, which is estimated to drop more than the whole
       2% rail limit by itself.
     - major
     - The K/V pairs are spread across the corner region with logic between
       them, the M8 and M9 straps are widened over it, the grid is fed at
       the core's bump sites at a 40 um pitch for each rail, and the limit
       is split into 1.7% for the top and 0.3% for a tile.
     - Static IR drop check of the top, with the feed points at those
       sites, and of the tile. Tile part passes at 0.17% in the sign-off's ir check. The top passes at 1.35% (9.4 mV) with the tiles' own power, in the first make signoff run.
   * - R8
     - At SS, alignment and sum in one cycle, tanh and exp in three cycles
       each and c·t − L as a multiply and a separately rounded add close
       only on SLVT. On LVT the map grows to 26 cycles, over the bound of
       25, and SLVT is capped at 25% of cells.
     - major
     - Nothing is rounded in the chain after S (u, t and the exp argument
       are fixed point), c·t − L is fused into exp's range reduction, the
       alignment and sum take two cycles, and the accumulator loop is the
       one region planned for SLVT.
     - Synthesis of the dot engines and the soft-cap unit at SS on RVT and
       LVT with slack per stage, and latency_cycles in the tile's
       sustained run with the Vt mix in place. Done: the slack table in *Kamsack-ABE tile pipeline*, and on the recovered tile (87.6% RVT, 5.8% SLVT) setup +25.2 ps at SS and latency_cycles 24 in the sign-off's sustained run, with the gate-level runs on its final netlist passing.
   * - R9
     - A core reset alone also reset the unpacker, which then dropped beats
       up to the next TLAST. A CONFIG sent right after the reset, with the
       stream idle, was thrown away whole.
     - major
     - The core side's reset request resets only the FIFO on the fabric
       side. The unpacker drops the rest of a packet only if one was open
       when the request arrived.
     - Top bench reset run: a core reset with the stream idle and at every
       beat of a packet, each followed by a CONFIG in the first cycle that
       s_axis_tready is high. Passes: top run core_reset (sign-off bench, commit fc94b17).
   * - R10
     - A K/V chunk with TLAST early, late or missing is found only at its
       end, after its beats are in the buffer. Its block never completes,
       the Q groups fill every buffer, and s_axis_tready stays low until a
       reset.
     - major
     - Any protocol error aborts the job. Beats are dropped up to the next
       complete CONFIG, the job's buffers are emptied and its keys not yet
       issued are dropped. s_axis_tready stays high while discarding, but for at
       most one cycle.
     - Top bench error run, with TLAST early, late and missing in chunks
       and groups, each followed by a new job. Passes: top run tlast_errors.
   * - R11
     - A tile holds about 7,100 flops, which four chains of 1,500 cannot
       hold.
     - minor
     - Chains are at most about 1,500 flops long, and a tile has eight.
     - Scan shift simulation through every chain, and the chain check in
       the floorplan check. Passes: the scan shift simulation of the placed tile (eight chains of 1,216 and 1,217 flops) and of the top (six core chains of 1,360 and 1,361, fabric 885), and the chain check of the floorplan check.
   * - R12
     - After an abort, or a reset of the fabric side alone, the matrix
       engine cannot tell where the next job's pairs start among those of
       the unfinished one.
     - major
     - out_first is high on the first beat of every job. out_error clears
       at a reset, or when the first beat of a job whose CONFIG followed
       the abort is taken.
     - Top bench error and reset runs. Passes: top runs tlast_errors, order_errors and both_reset, which check out_first and out_error.
   * - R13
     - An error in the next job emptied every buffer and flushed the tiles,
       so a complete, legal job whose last group was still computing lost
       its remaining pairs.
     - major
     - Buffer states and groups carry the tag of their job. An abort
       discards only the faulty job's entries, and earlier jobs finish and
       leave the link first.
     - Top bench error run with an abort in one job while the previous
       job's last group computes. Passes: top run abort_waiting.
   * - R14
     - A packet for a half still in use was an error. Whether a half is
       free depends on out_ready, so legal streams were aborted, while an
       illegal one that waited instead could hang.
     - major
     - Legality depends only on the packet sequence and its counts (rules
       3 and 4 of the legal order). A legal packet that finds its buffer in
       use waits, with backpressure on the stream.
     - Top bench run with legal streams in which a chunk must wait for its
       half, and the error run for breaks of rules 3 and 4. Passes: top runs order_errors and workload.
   * - R15
     - A core reset alone left s_axis_tready high while the FIFO entered
       reset, so beats taken then were erased without a trace.
     - major
     - The fabric side lowers s_axis_tready first, the core side enters
       reset only after the synchronized acknowledgement, and
       s_axis_tready rises only after the core side has left reset. The
       handshake is part of the minimum reset length.
     - Top bench reset run at the minimum length, in every cycle of a
       transfer between the clocks. Passes: top runs core_reset, fabric_reset and both_reset at the stated lengths, and the stream input's unit bench at every beat of a chunk.
   * - R16
     - With two Q groups a pass and block p+1's chunks spread between pass
       p's groups, group 1 of pass p+1 sits behind block p+2's first four
       chunks, which cannot be written before pass p ends. Those chunks
       and the group take 409 ns of stream, and the group's row loads
       252 ns more, against the 461 ns of group 0, so the tiles idle at
       every pass boundary.
     - critical
     - The stream order of the interface: groups 1 to G − 1 of pass p come
       before block p+1's chunks, and group 0 of pass p+1 comes after its
       first four.
     - pair_rate_milli at two groups a pass in the top's sustained-workload
       run. Passes: pair_rate_milli 1001 at two groups a pass in the top run two_groups.
   * - R17
     - With one or two groups a pass, the first rule 4 (group i ≥ 2 of
       pass p after block p) never applied, so CONFIG, the four groups of
       a two-block job and then its blocks was legal. The two Q/dO buffers
       cannot hold the third group before block 0 arrives, and the stream
       stalled for good with no error.
     - major
     - Group n of a job (n ≥ 2) comes after the last chunk of the block
       that group n − 2 uses. The unpacker checks it from the passes of
       the last two groups, and the model's order check follows it.
     - Passes: the stream input's unit bench aborts that order at its
       third group and keeps the legal orders, and every top run passes.
   * - R18
     - Each SRAM clock pin hung on a BUFx4 of its own. On the macro's 25 fF
       clock pin that gives 61.3 ps of slew at TT, against the sign-off's
       limit of 60 ps, on all 18 macro clock pins once the buffers are RVT.
     - major
     - The SRAMs' core clock pins are a group of their own under a tap, and
       the tree builder drives them like other sinks. The four fabric
       write clocks keep a buffer of their own, now a BUFx8 (37.8 ps).
     - The sign-off's clock slew check on the routed top (make signoff
       record).
   * - R19
     - The macro's own buffer clocked it 84.5 ps after its registers at SS
       and 43.2 ps at FF. With the macros' 50 ps hold, each of about 2,200
       input pins then needs 66.5 ps of hold delay at FF instead of 21.
     - minor
     - The SRAM group is padded to the same arrival as the registers.
     - The clock trunk run record: the SRAM group's arrival at both corners
       and the hold buffers on macro pins.
   * - R20
     - Pads stand ahead of each tap, so two groups share the clock only up
       to their node, and the 5% derate falls on about 424 ps of each side
       between a stage and the next one or its tile, 42 ps of setup at SS
       and 21 ps of hold at FF.
     - minor
     - None in this layout. A tile and its stage share a node or sit one
       apart, and the spine's hops keep hundreds of ps of setup. Shared pad
       chains at each node would cut the uncommon part to about 252 ps.
     - Setup and hold of the routed top in the sign-off (make signoff
       record). Open as a margin item.
   * - R21
     - Trunk hops scale by 0.61 from SS to FF, pads by 0.51 and leaf trees
       by 0.48, so groups matched at SS spread by 33 ps at FF. Direct
       register paths from the corner to stage 0 then miss hold by 21.5 ps
       before repair.
     - major
     - The last two pads of each tap are sized for the smaller error at the
       worse corner. Each tile's tap and pads are then set against its own
       partners at SS and FF together, at the clock stage and again on the
       routed wires.
     - The project's clock-port check at SS and FF on the routed top, and
       the hold figures of the routed top.
   * - R22
     - A BUFx4 pad is 32.4 ps at SS, and sizing only the last pad leaves a
       window of 9.4 ps, so groups stay up to ±11.5 ps off target.
     - minor
     - The last two pads are sized together, and a tile's tap size is
       searched as well.
     - The per-group arrivals in the clock trunk run record.
   * - R23
     - Leakage recovery moving the corner's pads from LVT to RVT would make
       them 109 ps slower at SS, and the collector's inputs from stages 0
       and 4 would miss hold by about 100 ps.
     - major
     - The trunk, taps and pads are RVT from the start and held
       (dont_touch). The top's recovery stage leaves clock cells and held
       cells as they are. The tile's insertion is read from the recovered
       tile.
     - The top's recovery run, which changes no clock cell.
   * - R24
     - A vertical stage can spread over two channels, so the centre of its
       registers lies over a tile and its leaf crosses 92.7 um of tile.
     - minor
     - The group's tap is fed from the node nearest its registers, and the
       legalizer puts the tap in the nearest row.
     - The per-group arrivals in the clock trunk run record, and the
       clock-port check.
   * - R25
     - The tile was counted at the mean of its view's min and max clock
       tree paths, not at its port registers, up to 18.5 ps off at SS.
     - minor
     - The tile's views stage writes the mean clock insertion to its port
       registers at each corner, and the balance counts from it.
     - The clock-port check, which measures the routed tile's port
       registers on its own.
   * - R26
     - The plan gave about 650 ps of insertion where its own figures give
       about 707 ps, did not say that the port budgets count from the mean
       register arrival, and left shift-mode hold out.
     - minor
     - The floorplan gives the measured insertion. The constraints read
       the port budgets from the mean register arrival once the tree is
       built. Shift paths are timed with the functional ones in the flow.
     - The clock trunk run record.
   * - R27
     - The key register is reloaded every eight cycles, and the mask is
       applied in cycle 22 of the tile's map. A window read there would
       judge the last two keys of a job with the next job's window. Job A
       (causal, window 1, rows 64 to 71 against keys 0 to 63, every pair
       masked) followed at once by job B with window 0 then sends 16
       nonzero pairs that the model zeroes, and the order 0 then 1 zeroes
       16 good pairs. Carrying the window's 15 bits down the chain instead
       would cost 210 flops that the plan does not count.
     - major
     - The window travels with the causal flag through the feeder's two
       job slots, row word 34 and the key register. The window test is
       formed with the causal compare in the soft-cap unit's first stage,
       from the key register in the cycle that reads it, as one
       three-operand test, and only the mask bit travels on.
     - ECO testbench run with back-to-back jobs at windows 1 then 0 and 0
       then 1, and with the window's edge among a group's last three keys,
       every pair bit-exact against the model.
   * - R28
     - The ECO copies the changed cones from the resynthesized netlist,
       and that netlist was also the reference for equivalence. A
       mis-mapped compare or a stale copy of the patched RTL would be
       compared with itself and pass.
     - major
     - The patched RTL is the design of the ECO's sign-off configuration,
       so the sign-off's RTL check and the project's own equivalence run in
       CI prove the ECO'd netlist against it.
     - The ECO's equivalence run against the patched RTL, seen to fail once
       on a netlist whose window compare is deliberately wrong.
   * - R29
     - A new flop stitched to its nearest flop can join two clock leaves,
       for example a key-register flop and a dot-engine operand flop
       behind another gate. That link misses hold at FF, the failure that
       release 1.1 removed (*Scan chains in clock-leaf order*).
     - minor
     - Each new flop is stitched beside a flop of its own clock gate, found
       by query, so the chains keep their clock-leaf order and stay within
       1,500 flops.
     - The scan-link hold buffers at each level before and after the ECO,
       and the scan shift check on the ECO'd netlists.
   * - R30
     - Release 1.1 ignores CONFIG bits 223:160, so a 1.1 stream with bits
       174:160 at 0x7FFF is legal. Release 1.2 reads it as a window of
       32767, which zeroes every key at or below 7,233 for a row at
       position 40,000.
     - minor
     - *Kamsack-ABE interface* and *Kamsack-ABE integration notes* state
       that the bits are read since release 1.2 and must be zero where no
       window is wanted. A case file that fills ignored bits is
       regenerated.
     - A CONFIG with bit 175 and bits 223:176 set and a window of zero,
       which must give exactly release 1.1's pairs.
   * - R31
     - Neighbouring tiles' clock pins are one BUFx12 hop apart on the
       chained trunk, about 65 ps at SS and 40 ps at FF. If stage 5 follows
       tile 5, it is clocked about 40 ps after stage 4 at FF and the median
       stage hop (52.4 ps of data, +13.1 ps of hold before repair) reads
       about -25 ps. If stage 5 shares node 4's delay, tile 5 reads about
       +65 ps at SS against the 27 ps limit.
     - major
     - Each leg is brought to one arrival, set by its latest branch. A
       near tile's delay sits on its own node's branch, ahead of both the
       tile's tap and its stage's tap. A balanced tree along each leg is
       derived as the other form in *Kamsack-ABE floorplan*.
     - The uncommon clock path per kind of path at SS and FF in the
       specification, and the hold buffers by cause on the 1.3 layout.
   * - R32
     - With a late branch from the hub along each leg, stage 3 and tile 3's
       port registers share the clock only to the hub, about 1,160 ps of
       uncommon path at SS (58 ps of setup derate), and the broadcast into
       the far tiles is among the top's tightest setup paths.
     - major
     - No stage is fed from the hub except the first stage of each leg.
       Every other stage hangs on its own tile's branch.
     - Setup at SS of the broadcast paths into tiles 3 and 7 at the clock
       stage and at sign-off.
   * - R33
     - The port budgets count from the register nearest the mean clock
       arrival. The corner units hold the port registers and carry the most
       padding, so a corner matched only to stages 0 and 4 lands about
       100 ps before the tiles' mean, takes out_ready from about +16 ps to
       about -80 ps in flat timing and fails the far tiles' functional-mode
       scan outputs at the top by about 100 ps.
     - major
     - The corner stays at the mean of all core registers at both corners:
       every group is brought to one arrival, and the delay that all of
       them need sits once between the pin and the hub, set against
       release 1.2's corner arrival at SS and FF.
     - The 1.3 views' insertion and pin windows against release 1.2's,
       flat timing, and the top's scan_out paths at sign-off.
   * - R34
     - The route stage's 20 ps hold margin covers the stream inputs and the
       paths into tiles, whose gap to flat timing is not a clock-tree
       matter. With 10 ps on the 1.1 layout, flat hold read -3.66 ps on
       s_axis_tdata[27] into the unpacker, a fabric_clk path.
     - major
     - The route stage keeps 20 ps on fabric_clk and port paths, and lowers
       it on core register-to-register paths only by the derate that each
       kind of path no longer loses. The 8 ps gap between the route stage's
       hold and the sign-off's is traced to its paths and cause.
     - Flat timing hold on the stream inputs, and the gap's diagnosis in
       the release 1.3 clock run record.
   * - R35
     - The release 1.0 trunk, taps and pads were RVT like the tile's tree,
       and tile 0, matched at SS, still read -3.0 ps at SS and -35.4 ps at
       FF. The spread comes from wire-dominated parts and the tree's
       structure, not from the flavor.
     - minor
     - Each tile keeps its own trim (tap size and its own pads, chosen at
       SS and FF and set again after routing) on its own side of any
       shared delay. The flavor is chosen for leakage.
     - The tile clock-port check at SS and FF on the 1.3 layout.
