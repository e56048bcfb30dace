Kamsack-ABE release 1.0
=======================

Release 1.0 is the first hand-off of Kamsack-ABE to chip integration: the
tile ``kab_tile`` and the top ``kamsack_abe``, both recovered for leakage
and signed off on the recovered databases, with the views that the core
integrator builds from them. The frozen RTL is that of commit e89aaa3, and
the layout is the one that the flow has built since commit a0030dd, with
the top's leakage recovery as it stands since commit d4ebbd6.

Release commit
--------------

The release is commit d4ebbd6. A clean clone of it, beside the
specification's locked limits, was signed off with ``make signoff
SIGNOFF_FLAGS=--release`` (*Make signoff from a clean clone*, sixth run, in
``runs/``). The commits after it change only CI's step list, the
documents and the run records, the sign-off figures recorded from this
run among them, none of which changes a layout or a view. The fifth
run, at commit d22c9a8, had given SIGNOFF PASS at both levels with the
top's first leakage recovery, and failed flat timing, which d4ebbd6 mends.

Sign-off verdicts
-----------------

Both levels ran whole against the release bars (``signoff run --release``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Not applicable
   * - ``kab_tile``
     - SIGNOFF PASS
     - 28 passed
     - frozen, macros, antenna, rebuilt, levels, faults
   * - ``kamsack_abe``
     - SIGNOFF PASS
     - 30 passed, levels judged
     - frozen, antenna, rebuilt, faults

The project's own checks all passed in the same run: the scan shift and
four-state runs of both levels, the Vt mix and utilization of both levels,
the clock arrival at the tiles' ports, flat timing across the hierarchy and
the read-back of the hand-off views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup at SS, func
     - +25.2 ps
     - +27.5 ps
   * - hold at FF, func
     - +7.8 ps
     - +12.5 ps
   * - setup at SS, shift
     - +5,703 ps
     - +486.3 ps
   * - hold at FF, shift
     - +7.8 ps
     - +12.5 ps
   * - flat timing, func, setup at SS and hold at FF
     - −
     - +12.35 ps, +7.81 ps
   * - flat timing, shift, setup at SS and hold at FF
     - −
     - +478.20 ps, +7.81 ps
   * - Vt mix of the final netlist (RVT, LVT, SLVT)
     - 87.6%, 6.6%, 5.8%
     - 96.5%, 0.4%, 3.0%
   * - leakage of own cells at SS, before and after recovery
     - 371.7 and 265.3 uW
     - 755.5 and 662.7 uW
   * - static IR drop, worst rail
     - 0.17%
     - 1.54%
   * - power at the sustained workload, TT
     - 13.46 mW
     - 173.3 mW, the whole block
   * - sustained workload
     - latency_cycles 24
     - pair_rate_milli 1000

Open rows
---------

Two rows stay in ``signoff/pending``. Neither is a sign-off check, and the
sign-off passes with both.

``mutant_qdo_clock``
   The top's mutant that inverts the clock pin of Q/dO macro 0 survives,
   because no input in functional mode leaves less than four cycles between
   a read of that macro and its next access, so the early sample never
   differs. Only scan_en high could show it.

``route_drc_top``
   The router's own report keeps 526 markers between the 263 stream pins on
   the notch's edges and the notch, which it models as metal of another
   net. The notch holds no metal, and the sign-off's DRC and routing checks
   pass the pins.

Margins that a later change should watch: tile 0's clock port stands
+25.2 ps from its partners at SS, against the limit of 27 ps, and the
top's worst setup in flat timing is +12.35 ps, inside every tile's
soft-cap exponent, and the top's own worst at the sign-off +27.5 ps, on the
feeder's divider. The SRAMs have typical-only views, so every top-level
figure that rests on them is an estimate (*Kamsack-ABE integration notes*,
estimates).

Known limits of the views, found while reading them back and not mended:

* The tile's view reads one of its scan inputs (``scan_in[3]``) 16.4 ps
  earlier than the tile's netlist does inside the top, so a top timed
  with the views alone sees that much too much slack there. Flat timing
  is the check that catches it.
* While the top's TT view was written, the router's timer read the top's
  hold at TT as −6.12 ps, where OpenSTA reads +9.77 ps and the sign-off
  +14.85 ps on the same layout. The difference was not traced.
* One SPEF serves SS, TT and FF, since the kit has one set of extraction
  rules, and the SRAMs are empty cells in the GDS.
* The mode constraints source the sign-off command's SDC helper for the
  port budgets (``at_mean_arrival``), so a flow without it must replace
  those lines.

Rebuilding the views
--------------------

The views are never committed. From a clean clone of the release commit,
with the installed tools that ``tools/README.rst`` lists::

    make signoff SIGNOFF_FLAGS=--release

builds both levels to GDS, writes the hand-off views into
``build/handoff``, signs off both levels and runs the project's checks, the
views' read-back last. ``make handoff`` alone builds the views without the
sign-off, and ``make handoff-check`` reads them back against the last whole
sign-off in ``build/signoff``. The folder holds one subfolder a level:

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - GDS
     - ``kab_tile.gds``
     - ``kamsack_abe.gds``, merged with the tiles
   * - LEF abstract
     - ``kab_tile.lef``
     - ``kamsack_abe.lef``, obstructions on the L only
   * - Liberty
     - ``kab_tile_SS.lib``, ``_TT``, ``_FF``
     - ``kamsack_abe_SS.lib``, ``_TT``, ``_FF``
   * - netlist
     - ``kab_tile.v``
     - ``kamsack_abe.v``
   * - SPEF
     - one extraction for SS, TT and FF
     - one extraction for SS, TT and FF
   * - SDC
     - func, shift and the views constraints
     - func, shift and the views constraints

``manifest.json`` and ``manifest.txt`` give each file's level, kind, corner
or mode, size and sha256, and the commit with the state of the tree. The
manifest of the sixth run is in *Make signoff from a clean clone*.
