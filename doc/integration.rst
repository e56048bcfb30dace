Kamsack-ABE integration notes
=============================

Kamsack-ABE sits in each compute core between the core's router and its
matrix engine. It is an L of 482.112 x 577.152 um whose upper-right notch,
342.144 x 374.976 um, is left for the router. The router sends the 256-bit
stream into the notch's two inner edges on ``fabric_clk``, and the matrix
engine abuts the bottom edge, where the 64-bit output link leaves on
``core_clk``. The top level (``kamsack_abe``) holds eight copies of one
hardened tile (``kab_tile``) and 14 SRAM macros. The ports, packet formats
and reset sequence are in *Kamsack-ABE interface*, and the floorplan behind
the pin places in *Kamsack-ABE floorplan*.

These notes are for the core integrator and for the owners of the router
and the matrix engine. The figures are those of the recovered design, that
is both levels after their leakage recovery, and each names the run or
stage and the commit that gave it. The sign-off figures come from the sixth
run of *Make signoff from a clean clone*, a clean clone of the release
commit d4ebbd6, which passed the sign-off of both levels with the release
bars and every project check, flat timing and the read-back of these views
among them.

Placement and pins
------------------

The block routes signals on M1 to M7 and uses M8 and M9 for power only, so
the core can cross it on layers above M9 alone. The LEF abstract's
obstructions follow the L, so the notch is free for the router. Its SIZE is
still the bounding box, since LEF gives a macro no other outline, so a
placer that checks bounding boxes will see the router overlap the block.
Neither abstract carries antenna data. The block must be placed so that its
bump sites (see `Supplies and bumps`_) land on the core grid's bumps.

The pins by edge are below, as ``make pins-top`` lists them from the
recovered DEF of the top of release 1.1 (stage ``top-recover`` of the
release 1.1 make signoff run, commit 847728d). The pins stand where they
stood in release 1.0. Positions are along the edge from the die's lower
left corner, and the exact shapes are in the LEF. Where an edge has two
layers, neighbouring pins alternate between them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - From (um)
     - To (um)
   * - left
     - ``scan_in[31:0]``
     - M4 16, M6 16
     - 203.340
     - 482.192
   * - left
     - ``scan_out[31:0]``
     - M4 16, M6 16
     - 204.108
     - 482.960
   * - inner vertical at x = 139.968
     - ``s_axis_tready``
     - M4 1
     - 203.340
     - 203.340
   * - inner vertical at x = 139.968
     - ``s_axis_tdata[127:0]``
     - M4 64, M6 64
     - 203.536
     - 227.916
   * - inner horizontal at y = 202.176
     - ``fabric_clk``
     - M5 1
     - 141.132
     - 141.132
   * - inner horizontal at y = 202.176
     - ``fabric_rst_n``
     - M7 1
     - 141.328
     - 141.328
   * - inner horizontal at y = 202.176
     - ``s_axis_tvalid``
     - M5 1
     - 141.516
     - 141.516
   * - inner horizontal at y = 202.176
     - ``s_axis_tlast``
     - M7 1
     - 141.712
     - 141.712
   * - inner horizontal at y = 202.176
     - ``s_axis_tdata[255:128]``
     - M5 64, M7 64
     - 141.900
     - 166.288
   * - inner horizontal at y = 202.176
     - ``scan_in[70]``
     - M5 1
     - 166.476
     - 166.476
   * - inner horizontal at y = 202.176
     - ``scan_out[70]``
     - M7 1
     - 166.672
     - 166.672
   * - right
     - ``scan_in[63:56,47:40]``
     - M4 8, M6 8
     - 106.572
     - 108.752
   * - right
     - ``scan_out[63:56,47:40]``
     - M4 8, M6 8
     - 107.340
     - 109.520
   * - bottom
     - ``out_valid``
     - M5 1
     - 95.676
     - 95.676
   * - bottom
     - ``out_ready``
     - M7 1
     - 95.760
     - 95.760
   * - bottom
     - ``out_first``
     - M5 1
     - 95.868
     - 95.868
   * - bottom
     - ``out_error``
     - M7 1
     - 95.952
     - 95.952
   * - bottom
     - ``out_data[63:0]``
     - M5 32, M7 32
     - 96.060
     - 102.096
   * - bottom
     - ``core_clk``
     - M5 1
     - 102.204
     - 102.204
   * - bottom
     - ``core_rst_n``
     - M7 1
     - 102.288
     - 102.288
   * - bottom
     - ``scan_en``
     - M5 1
     - 102.396
     - 102.396
   * - bottom
     - ``scan_in[69:64,55:48,39:32]``
     - M5 19, M7 3
     - 102.480
     - 476.172
   * - bottom
     - ``scan_out[69:64,55:48,39:32]``
     - M5 19, M7 3
     - 103.056
     - 379.884

Chain ``8t + c`` is chain ``c`` of tile ``t``, as in the interface, and
every tile's chains stand beside that tile. The pins of chains 0 to 31
are on the left edge in the channel below each tile of the vertical leg,
those of 40 to 47 and 56 to 63 on the right edge in the channel between
the rows, and those of 32 to 39 and 48 to 55 on the bottom edge below
tiles 4 and 6, from x = 206.124 um. The top's own chains 64 to 69 have
their pins on the bottom edge next to ``scan_en``, up to x = 103.548 um,
and the fabric chain 70 at the notch.

Clocks
------

Both clocks enter at a pin and reach the registers through the block's own
trees, so the registers see an edge well after the pin does. The timing
views carry that insertion, and the figures at the pins below count it. The
integrator should balance the router's registers with the block's
``fabric_clk`` registers and the matrix engine's with the ``core_clk``
registers, not with the pins. The budgets in `Timing at the pins`_ assume
exactly that.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Period
     - Insertion at SS (ps)
     - Insertion at FF (ps)
     - Mean at the registers, SS and FF (ps)
   * - ``core_clk``
     - 900.9 ps
     - 556.5 to 757.5
     - 309.5 to 423.0
     - 665.7, 377.6
   * - ``fabric_clk``
     - 1,250 ps
     - 143.0 to 192.2
     - 82.9 to 117.6
     - 198.3, 110.5

The insertion is the range that the views give for the block's clock trees,
read as described under `Timing at the pins`_. The mean is the sign-off's
figure (sixth run), taken with the BUFx2 that the constraints put on every
input driving the clock pin, and the port budgets below are timed against
it. ``core_clk`` reaches the tiles over a buffered trunk of up to seven
buffers, so it arrives much later than ``fabric_clk``, which clocks only
the stream input at the notch.

Timing at the pins
------------------

The figures come from the top's Liberty views of release 1.2, which
``make eco-handoff`` wrote from the ECO'd top, one corner a session, with
propagated clocks and 5% OCV (SS view sha256 04655ae8, FF view 7824a61a). They
lie within 3 ps of release 1.1's, whose largest move is ``scan_out[69:0]``'s
latest clock-to-output at SS, 1,152.7 to 1,155.7 ps. ``make pins-top``, with ``PINS_TOP_VIEWS`` naming
these views, reads them with
``flow/common/pin_timing.py`` at 20 ps transitions on the clock and data
inputs and 3 fF on each output, which is the load of the constraints. Every
time is counted from the rising edge at the block's own clock pin, and a
bus gives its worst bit.

The setup and hold figures are what each input needs at its pin, and the
clock-to-output figures are when each output may change (min) and when it
is valid (max). Setup and hold are read at SS and at FF, and a pin must
meet both corners. An input with setup S and hold H must be stable from S
before to H after the clock edge at the block's pin, and a negative setup
means that the input may still change after that edge. The scan pins are
timed as in functional mode, which is stricter than shift, and ``scan_en``
is held low in that mode, so the views give it no arc. The reset pins are
asynchronous requests. Their real bound is the constraints' 900 ps from the
pin to the first synchronizer stage, which a Liberty arc cannot hold, so
the views give them an ordinary setup check that is several hundred ps
looser (*Hand-off views and their read-back*), and the integrator must take
the bound from the constraints.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``core_rst_n``
     - core_clk
     - −469.5
     - -
     - −263.4
     - -
   * - ``out_ready``
     - core_clk
     - −342.2
     - 609.0
     - −181.5
     - 326.7
   * - ``scan_in[69:0]``
     - core_clk
     - −255.6 (scan_in[21])
     - 600.6 (scan_in[4])
     - −168.0 (scan_in[21])
     - 330.6 (scan_in[66])
   * - ``fabric_rst_n``
     - fabric_clk
     - −40.9
     - -
     - −27.4
     - -
   * - ``s_axis_tlast``
     - fabric_clk
     - 53.2
     - 83.0
     - 22.1
     - 62.9
   * - ``s_axis_tvalid``
     - fabric_clk
     - 192.7
     - 75.8
     - 89.2
     - 44.5
   * - ``s_axis_tdata[255:0]``
     - fabric_clk
     - 158.3 (s_axis_tdata[59])
     - 104.9 (s_axis_tdata[122])
     - 68.5 (s_axis_tdata[59])
     - 76.7 (s_axis_tdata[122])
   * - ``scan_in[70]``
     - fabric_clk
     - 31.8
     - 43.2
     - −9.4
     - 53.0

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Min clock-to-output at SS (ps)
     - Max clock-to-output at SS (ps)
     - Min clock-to-output at FF (ps)
     - Max clock-to-output at FF (ps)
   * - ``out_error``
     - core_clk
     - 930.3
     - 1078.2
     - 494.0
     - 567.9
   * - ``out_first``
     - core_clk
     - 941.1
     - 1097.5
     - 502.6
     - 578.6
   * - ``out_valid``
     - core_clk
     - 927.6
     - 1081.5
     - 494.4
     - 566.9
   * - ``out_data[63:0]``
     - core_clk
     - 808.3 (out_data[37])
     - 1127.2 (out_data[58])
     - 446.0 (out_data[37])
     - 609.3 (out_data[58])
   * - ``scan_out[69:0]``
     - core_clk
     - 786.4 (scan_out[67])
     - 1155.7 (scan_out[22])
     - 442.5 (scan_out[67])
     - 617.6 (scan_out[47])
   * - ``s_axis_tready``
     - fabric_clk
     - 310.0
     - 382.1
     - 159.0
     - 189.1
   * - ``scan_out[70]``
     - fabric_clk
     - 277.4
     - 327.8
     - 153.5
     - 179.0

In these views the core_clk tree reaches the registers 592.1 to 801.7 ps
after the pin at SS and 330.6 to 445.2 ps after it at FF, and the
fabric_clk tree 128.7 to 185.5 ps and 74.8 to 123.5 ps after it. The
hand-off's constraints for SS count the port budgets from a register at
the mean arrival, 696.1 ps for core_clk and 189.3 ps for fabric_clk.

Note how late the link's outputs are against the pin. At SS ``out_data`` is
valid at most 1,127.2 ps after a core_clk edge reaches the block's pin,
that is 226.3 ps into the next cycle as seen at the pin. A matrix engine
whose registers were clocked at the pin's time would therefore miss every
beat, and one clocked with the block's registers, about 696 ps later, takes
it with room to spare. For the same reason ``out_ready`` must be stable
from 342.2 ps to 609.0 ps after the edge at the pin at SS.

The views fold the 5% on-chip variation into setup and hold, but give
clock-to-output and insertion at nominal delay for the reader's timer to
derate. The tables above carry that derate, late delays 5% up and early
ones 5% down, as the block's sign-off applies it. On the extracted
recovered top of release 1.0, with the same constraints and transitions,
the timer gave the figures of those views to within 1.5 ps. This
comparison was not repeated on the release 1.1 and 1.2 views. A timer that reads
the views with ideal clocks takes the block's insertion out of every arc,
as if the registers were clocked at the pin, so the views should be read
with propagated clocks.

The interface budgets of *Kamsack-ABE specification* (clocks and interface
budgets) split each cycle between the block and its neighbours, with the
neighbours' registers taken at the mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
     - Inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - fabric_clk
     - 560 ps input delay
     - 652 ps into a port register
   * - ``s_axis_tready``
     - fabric_clk
     - 560 ps output delay
     - from a register
   * - ``out_data``, ``out_valid``, ``out_first``, ``out_error``
     - core_clk
     - 360 ps output delay
     - from registers
   * - ``out_ready``
     - core_clk
     - 360 ps input delay
     - 514 ps to the output register's load enable

``out_ready`` is the one input that is not registered at the port, so the
matrix engine must launch it from a register. On the release 1.1 layout,
flat timing, which times the top with the tiles' netlists in place of
their views, gave +4.46 ps setup at SS and +4.36 ps hold at FF (*Scan
chains in clock-leaf order*, commit 847728d). Its sign-off figures will
come from the release 1.1 make signoff run. In release 1.0 the sixth run
gave +27.5 ps setup at SS and +12.5 ps hold at FF at the sign-off, and
+12.35 ps and +7.81 ps in flat timing. There, flat timing read the core_clk
input paths about 19 ps worse than the sign-off, because the reference
register for the port budgets moves later once the tiles' registers count,
and the tile's view read ``scan_in[3]`` 16.4 ps early, so the top's views
were that much optimistic on the scan inputs into the tiles. Read alone at
SS with ideal transitions, the view and the tile's netlist agree at that
pin within 0.1 ps, and still within 0.1 ps with 80 ps on the pin and 40 ps
on ``clk``. The difference therefore lies on the clock side inside the top
(derated clock path through the tile against the model's folded latency,
reconvergence credit), and it was not traced further on the 1.0 layout.
Until it is, take the flat figure for the tiles' scan inputs. While the
top's TT view of release 1.0 was written, the router read a hold of
−6.12 ps at TT, where OpenSTA reads +9.77 ps and the sign-off +14.85 ps.
That session picked the budgets' reference register before it read the
SPEF, so the budgets started about 45 ps early. The TT view's arcs do not
depend on it and agree with the netlist. The top's leakage recovery leaves
the cells on input paths as they were for that reason (*Leakage
recovery at both levels*).

Stream order
------------

Every legal stream runs to its end, but only the order given in the
interface's sustained workload keeps the tiles busy at two Q groups a pass.
A sender that cannot follow it should send more groups a pass. When
``s_axis_tready`` is low while a packet waits for its buffer, or while the
block discards after an error, is given in *Kamsack-ABE interface*, under
Jobs and the legal packet order and under Errors.

Sliding window
--------------

Since release 1.2 the block reads CONFIG bits 174:160 as ``window``, which
masks every key that lies ``window`` or more positions below the query
(*Kamsack-ABE interface*, stream packets). Release 1.1 ignored these bits,
so a driver written for it that left them set now gets a window, and pairs
that 1.1 computed come out as zeros. Drivers must write the bits as zero
wherever no window is wanted, and the pairs are then exactly those of
release 1.1. Bit 175 and bits 223:176 stay ignored. Release 1.2 adds no
port and leaves the pins and the outline of release 1.1 as they are.

Resets
------

Either reset returns the whole block to idle. The reset pins must be held
low for the minimum lengths that the interface states, with both clocks
running. The first beat may be sent in the first cycle in which
``s_axis_tready`` is high again.

Threshold voltages and leakage
------------------------------

Both levels were closed at the slow corner and then moved to RVT by slack
on the routed database, with setup and hold kept at every corner and in
both modes (*Leakage recovery at both levels*). The mix below is each
level's own cells, without taps and fill, before and after recovery, from
the summaries of the two recovery stages. Release 1.0's figures are those
of the release build at commit d4ebbd6, and release 1.1's those of the
release 1.1 make signoff run at commit 847728d.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Recovery
     - Cells
     - RVT
     - LVT
     - SLVT
   * - tile
     - 1.0
     - before
     - 48,586
     - 33,964 (69.9%)
     - 9,645 (19.9%)
     - 4,977 (10.2%)
   * - tile
     - 1.0
     - after
     - 48,586
     - 42,540 (87.6%)
     - 3,226 (6.6%)
     - 2,820 (5.8%)
   * - tile
     - 1.1
     - before
     - 46,385
     - 32,242 (69.5%)
     - 9,686 (20.9%)
     - 4,457 (9.6%)
   * - tile
     - 1.1
     - after
     - 46,385
     - 40,233 (86.7%)
     - 3,420 (7.4%)
     - 2,732 (5.9%)
   * - top, own cells
     - 1.0
     - before
     - 46,308
     - 42,700 (92.2%)
     - 1,695 (3.7%)
     - 1,913 (4.1%)
   * - top, own cells
     - 1.0
     - after
     - 46,308
     - 44,708 (96.5%)
     - 208 (0.4%)
     - 1,392 (3.0%)
   * - top, own cells
     - 1.1
     - before
     - 35,304
     - 31,830 (90.2%)
     - 1,533 (4.3%)
     - 1,941 (5.5%)
   * - top, own cells
     - 1.1
     - after
     - 35,304
     - 33,863 (95.9%)
     - 70 (0.2%)
     - 1,371 (3.9%)

Both levels hold the specification's limits (at most 25% SLVT and at least
30% RVT) in both releases. In release 1.1 the routed tile has +11.55 ps of
setup at SS, below the recovery's 20 ps margin, so its recovery holds the
worst setup at the routed tile's own figure, and it keeps the cells on the
paths to the tile's scan outputs at their flavor (*Scan chains in
clock-leaf order*).

Leakage is the router's reading at each corner on the extracted level, in
the same stages.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Leakage at SS (uW)
     - Leakage at TT (uW)
   * - tile
     - 1.0
     - 265.3, was 371.7
     - 35.3, was 50.8
   * - tile
     - 1.1
     - 253.9, was 339.4
     - 33.5, was 45.8
   * - top, own cells
     - 1.0
     - 662.7, was 755.5
     - 92.3, was 105.9
   * - top, own cells
     - 1.1
     - 678.8, was 765.3
     - 94.5, was 106.8

The top's own cells leak more in release 1.1 than in 1.0, which
``signoff/pending`` lists as ``leakage_top``. The rise lies in the clock
network, whose cells recovery keeps at their flavor. The recovered DEF
holds 80 more clock tree buffers than in 1.0, 46 of them SLVT, and the
recovery stage's power report puts the clock network at 572.1 uW at SS
against 544.9 uW. The rest of the top's cells leak 106.7 uW at SS against
117.8 uW, although they include 874 more design-repair buffers (8,480),
nearly all of them RVT already.

The block's standard cells leak 8 x 253.86 + 678.8 = 2,709.7 uW at SS and
8 x 33.52 + 94.5 = 362.7 uW at TT in release 1.1, against 2,785 uW and
375 uW in release 1.0. The SRAMs' typical views add 1,804.6 uW at every
corner, an estimate, which brings the top with its SRAMs to 2,483.4 uW at
SS and 1,899.1 uW at TT (1.0: 2,467.3 and 1,896.9 uW), and the block to
4,514 uW at SS (1.0: 4,590 uW).

Power, supplies and IR drop
---------------------------

Power is read at TT with the activity of each level's sustained workload.
At the top that is a causal job of three K/V blocks at three Q groups a
pass, sent in the interface's order, which delivers 1,000 pairs in 1,000
core cycles. The tile's figure comes from the workload of its own
testbench. The table gives release 1.2, from the whole sign-off of the
ECO'd tile and top, on the same workloads as release 1.1, which set no
window. The power with a window was not measured.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at the workload, TT
     - Of which
     - Release 1.1
   * - tile
     - 13.27 mW
     - clock 2.45 mW, leakage 0.04 mW
     - 13.26 mW
   * - top
     - 171.0 mW
     - own cells 22.6 mW, the eight tiles and 14 SRAMs 148.4 mW
     - 172.4 mW

The worst static drop is 0.22% in the tile (VDD) and 1.49% at the top
(VSS, 1.33% on VDD), which add to 1.71%, inside the 2% of each rail, as in
release 1.1. The top's block power is 1.4 mW below release 1.1's because
each tile now counts at the ECO'd tile's own figure, 13.27 mW, where
release 1.1's configuration gave 13.45 mW.

The top's figure counts its own cells from the activity, each tile at its
own sign-off figure and each SRAM at the specification's 4 mW for a
256x128, 3 mW for a 64x256 and 1 mW for a 64x64 macro, 42 mW for all 14.

The static drop is shared out between the levels, since the drops add: 1.7%
for the top and 0.3% inside a tile, 2% in all. Each level was checked with
ideal supplies at its feed points, the tile at its M6 pins and the top at
the M9 straps under the bumps.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Static drop
     - Share of the limit
     - Worst at
   * - tile
     - VDD
     - 0.166% (1.16 mV)
     - 0.3%
     - a leaf clock buffer at (91.2, 21.3) um
   * - tile
     - VSS
     - 0.172% (1.20 mV)
     - 0.3%
     - a leaf clock buffer at (80.1, 48.6) um
   * - top
     - VDD
     - 1.348% (9.44 mV)
     - 1.7%
     - tile 3, at the top of the vertical leg
   * - top
     - VSS
     - 1.542% (10.8 mV)
     - 1.7%
     - a repair buffer at (480.2, 19.4) um, in the lower right corner

The worst drops of both levels add to 0.172 + 1.542 = 1.71% on VSS, inside
the 2% of each rail. The figures come from the sixth make signoff run, at
commit d4ebbd6.

Supplies and bumps
~~~~~~~~~~~~~~~~~~

The block has one supply, VDD, and its ground VSS. The SRAMs and every tile
share them, and there is no power switch or level shifter. The kit's
corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C and FF at 0.77 V
and 0 C, and the drops above are given against 0.70 V.

The block is fed from the core grid's bumps on M9, which stand on a 40 um
pitch for each rail. From the die's lower left corner the VDD bumps lie at
(20 + 40i, 20 + 40j) um and the VSS bumps at (40 + 40i, 40 + 40j) um, so
the integrator places the block with its lower left corner 20 um below and
to the left of a VDD bump. The L holds 87 bumps of each rail. Under each
bump the block has three M9 straps of its rail, 4 um apart, and the feed
points of the drop check are those straps: 261 for VDD and 256 for VSS,
since the five VSS bumps at x = 480 um, 2.1 um inside the right edge, have
only two of their straps on the die. ``flow/top/bumps.py`` writes these
points from the outline.

The abstract's supply pins, VDD and VSS, are the ends of the grid's straps
at the die's edges, on M7 at the bottom and top, M8 at the left and right
and M9 at the bottom and top. The drop check feeds the grid at the bumps
only.

Estimates
---------

The kit gives the SRAMs a typical timing view only, with placeholder power,
and no layout. The top's constraints derate the SRAMs' arcs by 10% and use
the typical view at every corner. The figures below rest on that and are
estimates:

* the top's power at the workload, which counts the SRAMs at the
  specification's figures rather than from a model;
* the top's static IR drop, which spreads that power over the grid;
* the top's setup and hold slack on paths into and out of the SRAMs, the
  K/V read data among them, and the minimum periods of core_clk and
  fabric_clk that the top's views state, which include those paths;
* the SRAMs' leakage and the block's leakage with it.

The timing at the pins rests on no SRAM arc. No input reaches an SRAM
without a register first, no output comes from one, and the clock insertion
in the views is measured at registers (checked on the recovered top at
commit a3dfd60). The tile holds no SRAM, so none of its figures is an
estimate.

Release 1.3 top
---------------

Release 1.3 rebuilds the top's core clock beside release 1.2's tile, with
the same outline, pins, pin order and LEF (*Kamsack-ABE release 1.3*). Its
views (``make top13-handoff``, read by ``make top13-pins``) move the
core_clk side of the interface, so an integrator who timed against
release 1.2's views must time again. The figures are from the views of
the 1.3 layout of commit c085bf8, which release commit 7ec7bfe rebuilds
with the same clock tree and routing (``make top13-pins``).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.2, SS
     - Release 1.3, SS
     - Release 1.2, FF
     - Release 1.3, FF
   * - core_clk insertion, min to max
     - 592.1 to 801.7
     - 528.0 to 820.7
     - 330.6 to 445.2
     - 315.7 to 471.9
   * - fabric_clk insertion, min to max
     - 128.7 to 185.5
     - 143.7 to 190.3
     - 74.8 to 123.5
     - 82.0 to 116.3
   * - out_data clock-to-output, min and max
     - 808.3, 1,127.2
     - 900.5, 1,136.2
     - 446.0, 609.3
     - 488.1, 607.4
   * - out_valid clock-to-output, min and max
     - 927.6, 1,081.5
     - 905.0, 1,062.6
     - 494.4, 566.9
     - 492.7, 565.0
   * - out_ready setup and hold
     - −342.2, 609.0
     - −264.5, 601.7
     - −181.5, 326.7
     - −143.9, 336.5
   * - s_axis_tdata setup and hold, worst bit
     - 158.3, 104.9
     - 61.2, 102.7
     - 68.5, 76.7
     - 3.7, 73.7

The mean core_clk arrival at the top's registers, from which every
core_clk port budget counts, stays within 10 ps of release 1.2's
(699.7 against 707.1 ps at SS, 401.6 against 401.5 ps at FF, in the
sign-off), but the pin windows moved by up to 92 ps
(``signoff/pending``, pins_top13). The sign-off's port skew reads 37.6 ps
at SS against its 45 ps limit, after the repair stage's trim of the
corner's leaves (*Kamsack-ABE specification*, release 1.3, *Port
register trim*). The budgets count from the register nearest the mean,
which in 1.3 can sit on a branch that shares only the trunk's first hop
with the collector. A timer that takes that register's early arrival
for setup and removes the common path's pessimism then reads the out_*
paths up to 190 ps tighter than against a corner register, and the
layout keeps them met against such a register (*Port budgets and their
reference register*). Since 7ec7bfe the 1.3 models also carry the
timing arcs from a full adder's carry output to its sum output, which the
model writer leaves out, so s_axis_tvalid needs 182.5 ps of setup at SS
(17.1 ps more than the writer gave) and 82.7 ps at FF. Power at the
sustained workload is 167.78 mW for the block (170.98 mW in release 1.2), with the clock network's part at
5.63 mW (6.66 mW), both at TT from the release runs of c085bf8 and 7ec7bfe.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff``,
one folder a level, with a manifest of the commit and each file's sha256.

.. list-table::
   :header-rows: 1

   * - View
     - Tile and top
   * - GDS
     - the top's merged with the tile's; the SRAMs stay empty cells, since
       the kit has no layout for them
   * - LEF abstract
     - the top's obstructions cover the L only, so the notch stays free
   * - Liberty, SS, TT and FF
     - written one corner a session on the extracted recovered layout with
       propagated clocks; the top's holds the tile's view of the same corner
       and the SRAMs' typical views at every corner
   * - netlist
     - the recovered netlist
   * - SPEF
     - one extraction, which serves all three corners, since the kit has one
       set of extraction rules
   * - constraints
     - func, shift and views (func without driving cells), one file a
       corner, standing alone

``make handoff-check`` reads every view back with the tool that will use
it, and compares the timing models with their netlists port by port
(*Hand-off views and their read-back*). The port budgets count from the
clock pin of the register nearest the mean clock arrival, which the
sign-off's SDC helper finds on the built tree. The hand-off's constraints
name that pin with ``-reference_pin``, one file a corner because the
register differs by corner, so they need no helper and any timer reads
them. Each file is generated by ``flow/common/handoff_sdc.tcl`` and lists
its picks. The GDS headers carry the commit's time, so a rebuild of the
same layout gives the same checksum.
``make pins-tile`` gives the tables of these notes for the tile's views.
None of the views is kept in the repository.
