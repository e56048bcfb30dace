Kamsack-ABE tile pipeline
=========================

A tile computes the pairs of one query row. Every cycle it takes one slice
of eight K and eight V elements, multiplies them with the matching Q and dO
elements from its row store, and adds the two slice sums into the
accumulators of its two dot engines. After a key's eighth slice, S and dP
are rounded to FP32 and go with the key's constants into the soft-cap unit,
whose pair leaves through the tile's result register. Nothing in the tile
stalls, and every key takes the same path.

Stage map
---------

Cycle 0 is the cycle in which a key's slice 7 is on the ``bc_`` inputs.
Each row names the logic between two register banks and the registers at
its end. The S and dP engines are identical and run side by side.

=======  =======================================================  ===========================
cycle    logic                                                    registers at its end
=======  =======================================================  ===========================
0        tile edge, and the row store selects the next slice      ``slice_*``, ``selected_*``
1        swap bypass, zero test, exponent sums, partial products  ``operand_*``
2        carry-save add of the products, slice maximum            ``product_*``
3        alignment into the 32-bit window below the maximum       ``aligned_*``
4        slice sum, accumulator exponent and shift selects        ``step_*``, ``exponent``
5        accumulator loop: one shift, conditional-sum add         ``running``, ``result_*``
6        rounder: negation, leading zeros, byte shift             ``mid_*``
7        rounder: fine shift, round to nearest even, exponent     ``out_value`` (S, dP)
8, 9     u = k·S                                                  soft-cap unit
10 - 12  t = tanh(u)                                              soft-cap unit
13, 14   c·t − L, fused                                           soft-cap unit
15 - 18  exp, with range reduction                                soft-cap unit
19       P rounded to BF16                                        soft-cap unit
20, 21   dS from (dP − D)·scale and 1 − t², formed beside         soft-cap unit
22       causal mask                                              soft-cap unit
23       tile edge                                                ``res_*``
=======  =======================================================  ===========================

The pair is on the ``res_`` outputs in cycle 24, so the latency is 24
cycles against the interface's bound of 25. It is the same for every key,
since the tile has no stall and no bypass that depends on the data. The
tile bench measures it as ``latency_cycles``.

The row store selects each slice one cycle ahead. The slices of a key come
in order in consecutive cycles, so while slice s is in the input register
the row store loads slice s + 1 (or slice 0 after slice 7 or an idle cycle)
into ``selected_*``, and the dot engines see a register with no
multiplexer in front. Slice 0 of a swap and the slice after it come from
the shadow set, because the current set takes the new row only at the end
of the swapping cycle. Two assertions in ``kab_row_store`` check the slice
order that this relies on.

Compared with the plan's map, the 8x8 products take two cycles. The
partial products are reduced to a sum row and a carry row in cycle 1,
beside the exponent sums, and added in cycle 2 beside the slice maximum.
In the first trial synthesis the row store's select, the exponent sums,
the maximum and the products shared one cycle, and that stage missed by
346 ps on RVT. The rounder's two cycles are split at a byte shift. The
leading zeros are counted on the ones' complement beside the negation, and
for a negative power of two, where that count is one too many, the shift
carries the leading one into an extra top bit, which raises the exponent
by one.

Key constants
~~~~~~~~~~~~~

The row constants (L, D, c, k, scale, query position, causal flag) and the
key position are copied from the current row set into the ``key_*``
registers when slice 7 is in the input register, in cycle 1. The soft-cap
unit reads them in cycle 8 together with S and dP, and carries them down
its own pipeline. The next key's slice 7 reaches the input register eight
cycles later, so the copy is never overwritten before it is used, and a
swap to the next group's row set cannot reach a key already in the chain.
An assertion in ``kab_tile`` checks that spacing.

Trial synthesis
---------------

We synthesized the whole tile at the slow corner (SS, 0.63 V, 100 C) with
``tools/synth.tcl``, once with RVT cells only and once with LVT only, and
read the worst setup slack to the registers of every stage. The soft-cap
unit is its RTL as committed. These figures are estimates
at synthesis, without placement, clock tree or scan flops.

==============  =============================================================
setting         value
==============  =============================================================
run             2026-12-23, commit 85ae58a, ``tools/synth.tcl`` run by hand
                from ``build/tile_explore`` with its ``SYNTH_`` variables set
                as below, then a worst-path report to each stage's registers
top             ``kab_tile`` with all of its units and the soft-cap unit's
                parts and tables
constraints     ``constraints/kab_tile_func.sdc`` (0.9009 ns, 27 ps setup
                uncertainty, 5% derate, port budgets of 540 ps)
libraries       the five SS Liberty files of one Vt (SEQ, INVBUF, SIMPLE,
                AO, OA) from ``$FLOW_HOME/platforms/asap7/lib/NLDM``
don't use       the list in ``flow/tile/settings.toml``
effort          medium, two threads
==============  =============================================================

The RTL instantiates the clock gate as ``ICGx1_ASAP7_75t_R``, and the
synthesis script ties constants with the RVT tie cells. For the LVT run we
therefore also read the RVT sequential and simple libraries, with every
RVT cell but those two on the don't-use list. That run has no RVT buffer
for the constraints' driving cell, so its input ports are driven ideally.

The slack of a stage is the worst over both dot engines, from the
synthesis tool's timing of the netlist. That timing takes longer wires and
no buffering of high fan-out nets, so it is more pessimistic than the
tool's own layout estimate, which gives only the worst paths. The last
column is a third run on RVT with the soft-cap unit as a black box.

==============================  ================  ====  ====  ==============
stage                           end registers     RVT   LVT   RVT, own units
==============================  ================  ====  ====  ==============
input register                  ``slice_*``       +239  +273  +233
row store, next slice           ``selected_*``    +91   +350  +125
operands in carry-save form     ``operand_*``     −91   +147  −63
products and slice maximum      ``product_*``     −81   +65   −8
alignment                       ``aligned_*``     −95   +38   −13
slice sum and exponent compare  ``step_*``        −160  −5    −67
accumulator loop                ``running``       −75   −22   −39
rounder, first cycle            ``mid_*``         −148  −30   −20
rounder, second cycle           ``out_value``     −69   −8    −41
key constants                   ``key_*``         +751  +790  +752
soft-cap u = k·S                ``u_argument``    −128  −44
soft-cap tanh                   ``u_tanh``        −161  −58
soft-cap c·t − L                ``u_exponent``    −158  −61
soft-cap exp                    ``u_exp``         −191  −185
soft-cap (1 − t²)·scale         ``u_slope``       −195  −69
soft-cap dP − D                 ``u_difference``  −93   −9
soft-cap dS                     ``u_gradient``    −144  −42
result register                 ``res_*``         +329  +479  +385
==============================  ================  ====  ====  ==============

By the layout estimate the RVT tile misses the clock by 72 ps, on a path
inside the soft-cap unit from c·t − L into exp. Once a path misses by that
much, synthesis stops sizing the other paths against the full clock, which
is why the RVT column is poor everywhere. With the soft-cap unit boxed, the
dot engines on RVT meet the clock by the estimate (the worst path between
registers, in the accumulator loop, has +7 ps) and come within 67 ps by
the netlist timing.

The LVT tile misses by 18 ps by the estimate, on the path from a ``res_``
register to its port. The output budget of 540 ps leaves 334 ps for the
register's clock-to-output and the output buffer, which is short by that
much at SS. Its worst path between registers is −15 ps, into the soft-cap
unit's c·t − L. In the dot engines the netlist timing leaves the rounder's
first cycle at −30 ps, the accumulator loop at −22 ps and every other
stage within 8 ps.

So the map holds at 24 cycles on LVT with a small repair, and the
accumulator loop, the rounder's first cycle and the soft-cap stages are
where SLVT is taken first. RVT alone does not close the tile, which
matches finding R8 of *Kamsack-ABE design review*.

Cells by unit
~~~~~~~~~~~~~

Counts are from the same two runs, with hierarchy kept as groups of the
flat netlist. The clock gates (132 ``ICGx1`` with their inverters) are
counted once for the whole tile.

======================================  ======  ======
unit                                    RVT     LVT
======================================  ======  ======
row store                               8,315   8,312
dot engines, operands to slice sum (2)  9,485   9,128
accumulators (2)                        3,426   3,082
FP32 rounders (2)                       1,497   1,446
soft-cap unit                           24,053  18,583
tile edge, key constants, result        871     855
clock gates                             171     171
total                                   47,818  41,577
registers                               9,729   9,729
======================================  ======  ======

The LVT tile comes out 4% over the plan's 40,000 cells, and the RVT one is
larger because synthesis upsizes the paths that miss. The row store holds
the two row sets (4,450 flops) and the 256 flops of the selected slice. The
layout's scan swap replaces the flops one for one, so the count stays.

What was not run
----------------

No layout was run for these figures, so there is no clock tree, wire
extraction or hold timing in them, and SLVT was not offered to synthesis.
The fast and typical corners were not synthesized. The stage slacks move
between runs when only other parts of the tile change. Over six such runs
the operand stage on RVT ranged from −68 to −6 ps, so a difference of less
than about 60 ps between two runs is not a result.
