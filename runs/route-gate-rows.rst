Route gate held to its rows' figures
====================================

The routed-flow gate let a whole class of items fail as soon as
``signoff/pending`` had a row ``route_CLASS_LEVEL``, and read nothing of
the row but its key. The row ``route_drc_top`` was written for the 526
markers that the router leaves at the notch's stream pins, so it let any
router DRC marker through at every routed top that CI builds: the base
top, release 1.2's ECO'd top and release 1.3's top. The gate's DRC case,
made a top report with those 526 markers and 42 more (30 Metal Spacing
and 12 Cut Spacing away from the pins), passed::

    route gate: drc failed, listed in signoff/pending as route_drc_top
    route gate: top passed, 1 listed as pending

The route report now counts the router's markers by type and by place
(at notch pins, at other port pins, away from the pins), and a row covers
a class only up to the figures that its reason begins with
(*Kamsack-ABE project checks*, routed-flow gate). ``route_drc_top`` now covers
263 Lef58SpacingEndOfLine and 263 Short at notch pins. The same report
then fails::

    route gate: drc failed beyond the row route_drc_top of signoff/pending:
        30 Metal Spacing away from the pins, which the row does not cover
        12 Cut Spacing away from the pins, which the row does not cover
    route gate: 1 failed

The routed tops of this checkout's ``make ci`` (commit b400be0's flow,
the layouts unchanged since 7ec7bfe) each read the listed markers and no
other::

    detail drc 263 Lef58SpacingEndOfLine at notch pins
    detail drc 263 Short at notch pins
    drc violations 526
    route gate: drc failed within the row route_drc_top of signoff/pending
    route gate: top passed, 1 listed as pending

.. list-table::
   :header-rows: 1

   * - Input
     - Previous gate
     - Gate with figures
   * - top report, the 526 notch markers and one Metal Spacing away from the pins (``top_notch_extra``)
     - pass
     - fail
   * - top report, the 526 notch markers and 42 others
     - pass
     - fail
   * - top report, exactly the 526 notch markers (``top_notch``)
     - pass
     - pass
   * - routed base top, ECO'd top of release 1.2, top of release 1.3
     - pass, 1 listed
     - pass, 1 listed, 526 markers each within the row
   * - routed tile and ECO'd tile
     - pass
     - pass, no marker

No layout changed, so no level was routed again for this. The thirteenth
release run, on the same commit as CI's run of the gate, gave the same
sign-off figures as the twelfth (*Make signoff from a clean clone*).
The first two rows' reports are written by hand from the base top's
report; the 42-marker case is not kept in ``tests/cases/gate``, since
``top_notch_extra`` makes the same point with one marker.
