Tile sign-off
=============

The whole sign-off of the routed tile, on the databases of the tile flow at
commit 9235744 with the sources of commit 4217ada (whose tile changes since
then are in assertions only), run with ``--record`` and four threads
(``signoff run signoff/kab_tile.toml -j 4 --record``). It took 19 minutes.

.. code-block:: text

    PASS  slack        30 of 30 items passed, 344 s
    PASS  electrical   13 of 13 items passed, 343 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 1037 s
    PASS  lvs          7 of 7 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 1144 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=24 synth_cells=42074 cell_area_um2=7428 power_mw=13.621 setup_slack_ns=0.030065 hold_slack_ns=0.007754
    SIGNOFF PASS kab_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

So the tile passes every check of the sign-off on its first routed
database, after the three fixes recorded in *Tile placed and routed*. The
sign-off does not judge the Vt mix. Counted from the routed netlist
(48,586 cells without taps and fill), it is 69.9% RVT, 19.9% LVT and 10.2%
SLVT, inside item 7's bounds of at most 25% SLVT and at least 30% RVT, so
no cells have been moved yet. The count is a one-off reading; the project's
own Vt mix script has not been written.

Not covered by this run: the top level, which reads the tile's views of the
placed database and has not been routed, and flat timing across the
hierarchy. The lock check compared the specification's limits of the
working checkout.
