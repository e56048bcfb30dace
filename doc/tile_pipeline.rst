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

=======  =====================================================  ============================
cycle    logic                                                  registers at its end
=======  =====================================================  ============================
0        tile edge                                              ``slice_*``, ``load_*``
1        row store slice select, with the shadow bypass         ``operand_a``, ``operand_b``
2        zero test, exponent sums, slice maximum, 8x8 products  ``product_*``
3        alignment into the 32-bit window below the maximum     ``aligned_*``
4        slice sum, accumulator exponent and shift selects      ``step_*``, ``exponent``
5        accumulator loop: one shift, conditional-sum add       ``running``, ``result_*``
6        rounder: negation, leading zeros, byte shift           ``mid_*``
7        rounder: fine shift, round to nearest even, exponent   ``out_value`` (S, dP)
8, 9     u = k·S                                                soft-cap unit
10 - 12  t = tanh(u)                                            soft-cap unit
13, 14   c·t − L, fused                                         soft-cap unit
15 - 18  exp, with range reduction                              soft-cap unit
19 - 22  dS, with dP − D and (1 − t²)·scale formed beside       soft-cap unit
23       tile edge                                              ``res_*``
=======  =====================================================  ============================

The pair is on the ``res_`` outputs in cycle 24, so the latency is 24
cycles against the interface's bound of 25. It is the same for every key,
since the tile has no stall and no bypass that depends on the data. The
tile bench measures it as ``latency_cycles`` and the tile's sign-off holds
it to the bound.

Compared with the plan's map, the row store's slice select has a cycle of
its own. In the first trial synthesis it shared the product cycle and that
path missed by 346 ps on RVT, because one select drives 256 multiplexers
before the exponent sums and the slice maximum can start. The rounder's two
cycles are split at a byte shift: the leading zeros are counted on the
ones' complement beside the negation, and a negative power of two, for
which that count is one too many, shows up as a carry into an extra top
bit that raises the exponent by one.

Key constants
~~~~~~~~~~~~~

The row constants (L, D, c, k, scale, query position, causal flag) and the
key position are copied from the current row set into the ``key_*``
registers when slice 7 is in the input register, in cycle 1. The soft-cap
unit reads them in cycle 8 together with S and dP, and carries them down
its own pipeline. The next key's slice 7 reaches the input register eight
cycles later, so the copy is never overwritten before it is used, and a
swap to the next group's row set at slice 0 of the next key cannot reach a
key already in the chain. An assertion in ``kab_tile`` checks that spacing.

Trial synthesis
---------------

We synthesized the whole tile at the slow corner (SS, 0.63 V, 100 C) with
``tools/synth.tcl``, once with RVT cells only and once with LVT only, and
read the worst setup slack to the registers of every stage. The soft-cap
unit is the numerics team's RTL as committed. These figures are estimates
at synthesis, without placement, clock tree or scan flops.

==============  =============================================================
setting         value
==============  =============================================================
run             2026-12-23, commit fb16b2f, ``tools/synth.tcl`` run by hand
                from ``build/tile_explore`` with its ``SYNTH_`` variables set
                as below, then a worst-path report to each stage's registers
top             ``kab_tile``, the tile's files of ``designs/kab_tile.json``
                with the soft-cap unit's parts and tables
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
RVT cell but those two on the don't-use list.

The slack of a stage is the worst over both dot engines, from the
synthesis tool's timing of the netlist. That timing takes longer wires and
no buffering of high fan-out nets, so it is more pessimistic than the
tool's own layout estimate, by which the worst path of the LVT run misses
by 18 ps and that of the RVT run by 115 ps.

========================================  ====================  ==========  ==========
stage                                     end registers         RVT (ps)    LVT (ps)
========================================  ====================  ==========  ==========
input register                            ``slice_*``           +232        +273
row store slice select                    ``operand_*``         +301        +409
products and slice maximum                ``product_*``         −237        −59
alignment                                 ``aligned_*``         −90         +42
slice sum and exponent compare            ``step_*``            −158        −23
accumulator loop                          ``running``           −146        −27
rounder, first cycle                      ``mid_*``             −171        −23
rounder, second cycle                     ``out_value``         −144        −38
key constants                             ``key_*``             +751        +790
soft-cap u = k·S                          ``u_argument``        −197        −45
soft-cap tanh                             ``u_tanh``            −200        −58
soft-cap c·t − L                          ``u_exponent``        −210        −62
soft-cap exp                              ``u_exp``             −205        −82
soft-cap (1 − t²)·scale                   ``u_slope``           −222        −48
soft-cap dP − D                           ``u_difference``      −183        +4
soft-cap dS                               ``u_gradient``        −178        −51
result register                           ``res_*``             +326        +479
========================================  ====================  ==========  ==========

On RVT every stage from the products to the end of the soft-cap chain
misses by 90 to 240 ps, and the layout estimate misses the clock by 115 ps.
Once a path misses by that much, the synthesis tool stops sizing the other
paths against the full clock, so the RVT column is uniformly poor and
overstates what a single stage needs. On LVT the worst stage is the soft-cap
exp at −82 ps, and the dot engines are within 60 ps. The layout estimate
then misses by 18 ps, on the path from the ``res_`` registers to their
ports, whose 540 ps output budget leaves the register's clock-to-output
and the output buffer 334 ps.

So the map holds at 24 cycles on LVT with a small repair, and the
accumulator loop, the product stage and the soft-cap stages are where SLVT
is taken first. RVT alone does not close the tile, which matches finding
R8 of *Kamsack-ABE design review*. A run with the highest synthesis effort brought the RVT estimate to
−31 ps and left LVT at −18 ps, both on the output port path.

Cells by unit
~~~~~~~~~~~~~

Counts are from the same runs, with hierarchy kept as groups of the flat
netlist. The clock gates (142 ``ICGx1`` with their inverters) are counted
once for the whole tile.

========================================  ==========  ==========
unit                                      RVT         LVT
========================================  ==========  ==========
row store                                 6,755       6,755
dot engines, operands to slice sum (2)    10,645      9,603
accumulators (2)                          3,117       2,821
FP32 rounders (2)                         1,411       1,376
soft-cap unit                             23,035      18,668
tile edge, key constants, result          870         873
clock gates                               181         181
total                                     46,014      40,277
registers                                 9,320       9,317
========================================  ==========  ==========

The LVT tile lands at the plan's 40,000 cells, and the RVT one is larger
because synthesis upsizes the paths that miss. The layout's scan swap
replaces the flops one for one, so the count stays.

What was not run
----------------

No layout was run for these figures, so there is no clock tree, wire
extraction or hold timing in them, and SLVT was not offered to synthesis.
The fast and typical corners were not synthesized. The stage slacks move
by up to about 40 ps between runs of small RTL changes elsewhere in the
tile, so a difference below that is not a result.
