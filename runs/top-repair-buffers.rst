Top repair buffers
==================

These runs looked for the cause of the buffers that the top's placement
adds, and tried to cut them without losing timing. All of them started
from commit 9f870e3 with the 1.0 synthesis, scan netlist and tile views,
ran the top from placement at 4 threads, and changed only the repair
calls named below. None of the changes met the route stage's setup, so no
flow change landed and the top stays as released.

What took the buffers
---------------------

``flow/common/cell_growth.py`` over the scan netlist's DEF and the 1.0
stage DEFs gives 19,767 cells after scan, 34,508 placed and 46,330 routed
without fill and taps. All 7,606 design-repair cells come from the
placement's ``repair_design``. The clock stage's second call added none in
1.0. The table groups them by the net that each buffer tree hangs from,
with the span of that net's pins in the placed DEF. Each buffer was traced
back through the repair's buffers to the first net that synthesis made, and
that net's driver or its tile pin names the family.

======================================  =====  =====  ===========
Net family                              Cells  Nets   Median span
======================================  =====  =====  ===========
top's own select and enable nets        2,929  1,123  113 um
K and V broadcast (``bc_k``, ``bc_v``)  1,905  1,523  111 um
stager select nets                      1,126  203    204 um
Q and dO load (``ld_data``)             500    434    95 um
results (``res_p``, ``res_ds``)         462    194    137 um
collector                               349    177    100 um
scan ports and ``scan_en``              239    50     63 um
feeder and stream input                 96     59     47 um
======================================  =====  =====  ===========

By span, 1,992 of the cells sit on nets under 100 um and 2,585 on nets
over 200 um. The buses along the legs take about 2,900 of them. The rest are
high-fanout select nets, which the repair buffers as a chain. The worst
placed path shows it, from ``u_stager.u_kv_buffer.pending_half`` through
27 ``load_slew`` buffers in series into ``read_k[91]``.

The setup repair at placement starts from that chain at −590 ps with 300
failing ends. Its first step, sizing alone, reaches −18.7 ps at 4 ends.
The second step then inserts 6,415 buffers and removes 525, and ends at
+45.6 ps with no end failing. Most of those buffers again sit on the bus
families (``bc_v`` 399, ``bc_k`` 289, ``ld_data`` 192).

Repeater reach
--------------

The longest wire that one ``BUFx12f_ASAP7_75t_R`` drives within the slew
limit was taken from the platform's per-layer RC in ``setRC.tcl`` and the
buffer's rise transition at SS with 80 ps at its input. The far end's slew
is the buffer's output transition at the wire and pin load plus ln 9 times
the Elmore delay of the wire into the next buffer's 2.2 fF. The limit is
320 ps (Liberty's max_transition), or 256 ps with the 20% reserve.

=====  ==========  =========  ===============  ===============
Layer  R (ohm/um)  C (fF/um)  Reach at 320 ps  Reach at 256 ps
=====  ==========  =========  ===============  ===============
M4     20.3        0.189      233 um           204 um
M5     19.3        0.172      252 um           220 um
M6     11.9        0.176      311 um           272 um
M7     12.5        0.147      335 um           293 um
=====  ==========  =========  ===============  ===============

On M4 at 204 um the buffer gives 59 ps and the wire 196 ps. Even on the
placement's average wire (32.3 ohm/um, 0.173 fF/um) the reach is 171 um
with the reserve. The bus nets span a median of 95 to 137 um, so a
buffer at the driver would carry every one of them on any bus layer, and
no bus needs a repeater station between the spine and a tile. The bus
buffers come from the repair's own choices (weak flop drivers, its
reserve and its sharper edges for wires into blocks), not from the wire.

Trials
------

The clock and route stages pass the router's own option for setup repair
(``$setup_repair_options`` in ``tools/router_options.tcl``), which changes
only the cells of failing paths. The table calls it the path option.

===  ===========================================================  ===================  ================  ======
Run  Change at placement                                          Setup repair cells   WNS, TNS (ps)     Hold
===  ===========================================================  ===================  ================  ======
1.0  none                                                         6,415                +47.99, 0         +22.42
A    setup repair with the path option alone                      0                    −489.43, −39,009  +13.07
B    sizing and pin swaps, then the path option                   0                    −143.19, −2,183   +12.54
C    unbuffering and buffering, sizing, then the path option      11,578               +36.39, 0         +12.76
D    sizing, pin and Vt swaps, then the path option               0                    +41.36, 0         +23.21
E    D, then the full repair with a 60 ps setup margin            7,045 and 193 gates  +76.58, 0         +24.70
F    D with the path option at a 110 ps setup margin              0                    +41.36, 0         +23.21
G    D, design repair without the reserve, then with it on nets   0                    +33.17, 0         +23.60
     over 100 um
H    D, design repair with ``-max_wire_length 204``               0                    +41.60, 0         +24.29
===  ===========================================================  ===================  ================  ======

Placement figures are at SS on ideal clocks and estimated wires. In A the
repair gave up at once, since it takes a miss of over 10% of the period to
be out of its reach. E shows that the repair without the path option
buffers the whole top even for 5 ends, with 7,045 buffers. F moved no cell for
its 48 ends. G added more design-repair buffers than the single call
(10,525 and 49 against 8,131), since the repair then keeps a reserve of its
own on 974 nets that it finds too close to their limits, and its clock
stage reached −125.61 ps. It was stopped there. H added 92 buffers to the
single call.

Only D placed well, and it went through routing and recovery:

=================================  ============  ===============
Figure                             1.0           D
=================================  ============  ===============
cells placed                       34,508        28,618
setup repair buffers, placed       6,415         0
design repair cells                7,606         8,397
hold buffers                       10,558        11,989
clock tree                         1,163         1,175
cells routed                       46,330        42,146
WNS, TNS at placement (ps)         +47.99, 0     +41.36, 0
WNS, TNS at the clock stage (ps)   −1.73, −1.73  −52.87, −201.50
WNS, TNS at route, extracted (ps)  +12.79, 0     −20.86, −30.22
hold at route (ps)                 +12.38        +11.70
overflow                           not run       not run
=================================  ============  ===============

D saved 4,184 routed cells but lost setup. After the tree the tile-to-port
scan paths (``g_tile[5].u_tile/scan_out[6]`` to ``scan_out[46]``) missed by
66 ps, and the path option at the clock and route stages changed almost
nothing on them, since a tile's clock-to-output of 522 ps and three
design-repair buffers fill the path. In 1.0 the same paths entered the
clock stage at −14.6 ps, and the stage ended at −1.73 ps. At the route
stage the worst path was ``scan_in[65]`` into
``g_spine[6].u_stage.bc_v_out[70]/SI`` at −20.86 ps, through three hold
cells.

Outcome and what remains
------------------------

The setup repair at placement stays unrestricted, and the design repair
keeps its 20% reserve on every net. With the scripts of 9f870e3 the top was
built again from placement to the recovered DEF and gave the 1.0 figures
exactly (placement +47.99 ps, route +12.79 ps, hold +12.38 ps). On that
recovered DEF, ``signoff run -j 4 signoff/kamsack_abe.toml --only
electrical,slack`` gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 188 s
   PASS  slack        36 of 36 items passed, 188 s
   figures: period_ns=0.9009 setup_slack_ns=0.027488 hold_slack_ns=0.012473

Run D's recovered DEF was not given to the sign-off, since it already
missed setup at the route stage.

Three things are left. The select nets of the stager and of the top's own
logic need buffer trees of their own before design repair, so that no
chain of 27 buffers is left for setup repair to mend. The tile-to-port
scan paths need a budget or a driver at the tile's pin before setup
repair at placement can go down to the path option. The repeater stations
in the channels were not placed, since the reach above shows that the
buses do not need them. The global-route overflow per channel was not
measured in any of these runs.
