Kamsack-ABE resets
==================

The block has two reset pins, ``fabric_rst_n`` and ``core_rst_n``, both
asynchronous and active low. Each is synchronized in its own domain by a
two-flop synchronizer, and every register behind them has a synchronous
reset or none. Either pin returns the whole block to idle, so the two
domains must agree on when the stream stops and when it may start again.
The reset controller (``kab_reset_ctrl``) does that with a four-phase
handshake between the fabric side, which owns ``s_axis_tready``, and the
core side, which drives ``core_reset_n`` to every core-side unit.

Handshake
---------

The fabric side stops the stream first. When it sees a request, either its
own pin or the core side's request, it lowers ``s_axis_tready`` in the next
cycle and raises ``fabric_stopped``. The core side enters reset
(``core_hold`` high, ``core_reset_n`` low) when it sees ``fabric_stopped``,
and the fabric side drops ``fabric_stopped`` once it sees ``core_hold`` and
its own request has gone. The core side leaves reset when it sees
``fabric_stopped`` low and its own pin is released, and the fabric side opens
the port when it sees ``core_hold`` low. So no beat is accepted from the
cycle after the request reaches the fabric side until both sides are out of
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Signal
     - Domain
     - Function
   * - ``core_request``
     - core
     - the core pin was seen low outside a reset, held until ``core_hold`` rises
   * - ``fabric_stopped``
     - fabric
     - the stream is stopped and the core side is asked to enter reset
   * - ``request_pending``
     - fabric
     - a request came while ``core_hold`` of the previous reset was still seen high
   * - ``core_hold``
     - core
     - the core side is in reset, the inverse of ``core_reset_n``
   * - ``pin_history``
     - fabric
     - the last eight samples of the fabric pin

``fabric_stopped`` rises only when ``core_hold`` is seen low. Without that
rule a short fabric reset right after a core reset took the old
``core_hold`` as its acknowledgement, dropped ``fabric_stopped`` at once,
and opened the port for a cycle while the core side went back into reset.
A request that comes while the old ``core_hold`` is still seen high waits in
``request_pending`` with the port closed. A core pin pulse while the core
side is already in reset extends the reset and raises no new request.

Both request paths are held by logic once the pin has been sampled, so a
pulse of any length either runs the whole sequence or, if it is too short to
be sampled, nothing at all.

What each reset clears
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - State
     - ``fabric_rst_n``
     - ``core_rst_n``
   * - unpacker packet position
     - reset, the next beat is a header
     - kept, the rest of an open packet is dropped through its TLAST
   * - unpacker job, discard and abort state, skid
     - reset
     - reset
   * - FIFO write and read sides
     - reset
     - reset
   * - core side (``core_reset_n``)
     - reset
     - reset

The position is kept on a core reset so that a packet sent after the reset
with the stream idle is parsed as a header and kept (finding R9). Beats
accepted between the pin falling and ``s_axis_tready`` falling are in the
skid or the FIFO when those are reset, so they are lost with the rest of the
job.

Power-up
--------

At power-up the handshake's own flops are unknown, and each side waits on the
other. A fabric pin held for eight samples in a row (``pin_history`` all
ones) therefore raises ``fabric_stopped`` and clears ``request_pending``
whatever their state, and ``fabric_stopped`` then stays up until the pin has
been gone for eight samples. That interval is longer than the round trip to
the core side, so a forced stop never takes a stale ``core_hold``. The core
side needs no reset of its own, because ``core_hold`` and ``core_request``
follow from ``fabric_stopped``. Power-up must therefore assert the fabric
pin, on its own or with the core pin. A core reset alone leaves the fabric
side as it is, so it cannot bring the unpacker's packet position out of an
unknown state.

Minimum reset length
--------------------

With C = 0.9009 ns and F = 1.25 ns, a level crossing into a domain is seen at
the synchronizer's output after two edges of that clock, or three when the
first flop resolves late, so within 3C = 2.70 ns or 3F = 3.75 ns.

Pin sampling
~~~~~~~~~~~~

A pin is sampled low for certain once it is low for a full period plus the
first flop's setup and hold, so two cycles of its own clock: 1.80 ns for
``core_rst_n`` and 2.50 ns for ``fabric_rst_n``. From then on the request is
held by ``core_request``, ``fabric_stopped`` or ``request_pending``, and the
pin may be released. At power-up the fabric pin must also fill
``pin_history``, which takes two synchronizer edges and eight samples, so it
must be low for at least 11 fabric cycles (13.75 ns).

Stopping the stream
~~~~~~~~~~~~~~~~~~~

For a core reset, ``s_axis_tready`` falls at most 3C + C + 3F + F = 8.60 ns
after the pin (synchronizer, ``core_request``, synchronizer,
``s_axis_tready`` register), and ``core_hold`` rises at most 3C + C =
3.60 ns later. For a fabric reset ``s_axis_tready`` falls within
3F + F = 5.00 ns.

Length of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~

``core_hold`` lasts at least until ``core_request`` has fallen (one core
cycle after ``core_hold`` rises), the fabric side has seen that and
``core_hold`` (just over one fabric period), ``fabric_stopped`` has fallen
(one fabric cycle), and the core side has seen that (just over one core
period) and registered it (one core cycle). That is more than
3C + 2F = 5.2 ns, so every core-side unit sees ``core_reset_n`` low for at
least 6 core cycles however short the pin was. After a fabric pin
``fabric_stopped`` also waits for eight clear samples, which gives at least
13 core cycles.

Far tiles
~~~~~~~~~

The tiles take ``core_reset_n`` through the spine's reset pipeline, at most
4 stages deep, so the farthest tile is in reset for the same 6 or more
cycles, 4 cycles later. Its registers have synchronous resets, so one cycle
clears them. After ``core_reset_n`` rises, the first entry of the new stream
needs the fabric side to see it (more than F), ``s_axis_tready`` to rise (F),
a beat to be accepted (F) and written (F), and the write pointer to cross
(more than C) and be fetched (C), so it reaches ``rd_valid`` no sooner than
4F + 2C = 6.8 ns, 7 core cycles. The stager and feeder then need many
more cycles before a slice reaches a tile, so every tile has left reset
before anything is sent to it.

Result
~~~~~~

The design needs each pin low for two cycles of its own clock, and the
fabric pin for 11 fabric cycles at power-up, with both clocks running. The
minimum in *Kamsack-ABE interface, Resets* (32 core cycles and 24 fabric
cycles, 30 ns) covers both with room to spare, and we keep it.

Measured
--------

The stream input's unit bench (``tests/unit/stream_in``) applies a core
reset at every beat of a KV_CHUNK and with the stream idle, and the fabric
reset and both at every fourth beat, at the interface's 30 ns and at the
two-cycle minimum, with both clocks at a random phase. The
simulator resolves every synchronizer in two edges, so the figures are a
little below the bounds above, which allow for a third. Seed 1 gives:

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin low
     - Resets
     - ``s_axis_tready`` low within
     - ``core_reset_n`` low
     - Port open after release
   * - core
     - 30 ns
     - 83
     - 7.66 ns
     - 26 to 29 cycles
     - 5.7 to 7.5 ns
   * - core
     - 1.80 ns
     - 12
     - 7.10 ns
     - 6 to 7 cycles
     - 15.2 to 17.6 ns
   * - fabric
     - 30 ns
     - 17
     - 4.98 ns
     - 44 to 45 cycles
     - 18.8 to 21.2 ns
   * - fabric
     - 2.50 ns
     - 12
     - 4.99 ns
     - 14 cycles
     - 18.8 to 21.2 ns
   * - both
     - 30 ns
     - 17
     - 4.87 ns
     - 44 to 45 cycles
     - 18.8 to 21.1 ns
   * - both
     - 2.50 ns
     - 12
     - 4.87 ns
     - 13 to 14 cycles
     - 18.8 to 19.9 ns

The bench also runs a second reset of each kind in every 250 ps step of the
first one's handshake, which is the case that found the stale
acknowledgement, and starts from random and from unknown flops. Metastability
is not simulated, so the third synchronizer edge is covered only by the
derivation.
