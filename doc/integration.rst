Kamsack-ABE integration notes
=============================

These notes are for the team that places Kamsack-ABE in the compute core.
They cover what the router and the matrix engine see at the block's edge,
the views that come with the block and how they are built. The port list,
the packet formats and the reset sequence are in *Kamsack-ABE interface*.

Placement in the core
---------------------

The block is an L. Its upper-right notch, about 45% of the bounding box, is
left for the core's network router. The stream pins (``s_axis_*``) lie on
the notch's two inner edges, and the output link (``out_*``) leaves on the
bottom edge, where the matrix engine abuts. core_clk, core_rst_n, scan_en and
the top's core chains are on the bottom edge, and fabric_clk, fabric_rst_n
and the fabric chain on the notch's horizontal inner edge. The tiles' chain
pins sit beside their tiles on the left, bottom and right edges, as
*Kamsack-ABE floorplan* lists them. The block routes signals on M1 to M7 and uses
M8 and M9 for power only, so the core can route over it on layers above M9
alone.

Timing at the edge
------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
     - Inside the block
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - fabric_clk, 1.25 ns
     - 560 ps input delay
     - into a port register, 652 ps
   * - ``s_axis_tready``
     - fabric_clk
     - 560 ps output delay
     - from a register
   * - ``out_data``, ``out_valid``, ``out_first``, ``out_error``
     - core_clk, 0.9009 ns
     - 360 ps output delay
     - from registers
   * - ``out_ready``
     - core_clk
     - 360 ps input delay
     - to the output register's load enable, 514 ps

out_ready is the one input that is not registered at the port. The matrix
engine must launch it from a register, and the path inside the block is
timed with the 360 ps budget above.

The two clocks are asynchronous to each other. The resets are asynchronous
requests, synchronized inside. scan_en is static in functional mode and
must be held low.

Stream order
------------

Every legal stream runs to its end, but only the order given in the
interface's sustained workload keeps the tiles busy at two Q groups a pass.
A sender that cannot follow it should send more groups a pass. The block
holds s_axis_tready low only while a legal packet waits for its buffer, and
never for more than one cycle while it discards after an error.

Resets
------

Either reset returns the whole block to idle. The reset pins must be held
low for the minimum lengths that the interface states, with both clocks
running. The first beat may be sent in the first cycle in which
s_axis_tready is high again.

Power
-----

The block's grid is fed at the core grid's bump sites on M9, which lie on a
40 um pitch for each rail. The static drop inside the block, with the macros
at 4 mW for each 256x128, 3 mW for each 64x256 and 1 mW for each 64x64, is
held to 1.7% at the top and 0.3% inside a tile, 2% in all.

Views
-----

The tile's views are built by make: ``make tile-views`` writes its LEF
abstract and Liberty timing models for the slow, typical and fast corners,
each written in a session of its own from an SDC without driving cells,
and ``make tile-gds`` its GDS, with the routed netlist beside it under
``build/tile/``. The top's GDS, LEF, Liberty, SPEF and netlist come with its
routing, which has not been run yet, so the top hands off no views yet.
None of the views is kept in the repository.
