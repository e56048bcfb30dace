Kamsack-ABE interface
=====================

Kamsack-ABE takes one 256-bit AXI4-Stream from the core's router on
``fabric_clk`` and returns (P, dS) pairs to the matrix engine on a 64-bit
valid/ready link on ``core_clk``. This page gives everything that is visible
at the ports of the block (``kamsack_abe``) and of its hardened tile
(``kab_tile``), enough to build a testbench from. The value of every field and
result is defined bit by bit in *Kamsack-ABE numerics*.

Parameters
----------

===============  =====  =====================================================
name             value  meaning
===============  =====  =====================================================
``W``            8      slice width, elements of K and of V per core cycle
``HEAD_DIM``     64     elements in a row of Q, K, V and dO
``KEYS``         64     keys in a K/V block
``ROWS``         8      query rows in a Q group, one for each tile
``SLICES``       8      slices in a key, ``HEAD_DIM / W``
``TILE_CHAINS``  8      scan chains in a tile
===============  =====  =====================================================

Ports of the block
------------------

=================  =====  =====  ==========  ===========================================
port               dir    width  clock       function
=================  =====  =====  ==========  ===========================================
``core_clk``       in     1                  compute clock, 1.11 GHz
``fabric_clk``     in     1                  stream clock, 800 MHz, asynchronous
``core_rst_n``     in     1      async       core reset request, active low
``fabric_rst_n``   in     1      async       fabric reset request, active low
``s_axis_tdata``   in     256    fabric      stream data
``s_axis_tvalid``  in     1      fabric      stream valid
``s_axis_tlast``   in     1      fabric      last beat of a packet
``s_axis_tready``  out    1      fabric      stream ready, from a register
``out_data``       out    64     core        two pairs, see `Output link`_
``out_valid``      out    1      core        beat valid
``out_ready``      in     1      core        beat accepted
``out_first``      out    1      core        first beat of a job
``out_error``      out    1      core        a job was aborted, see `Errors`_
``scan_en``        in     1                  scan shift enable
``scan_in``        in     71                 chain inputs
``scan_out``       out    71                 chain outputs
=================  =====  =====  ==========  ===========================================

Either clock may run slower than rated, at any ratio. The reset lengths
then count cycles of each clock, and the reset timing figures are those of
the rated clocks.

A transfer on either interface happens on a rising clock edge where valid
and ready are both high. ``s_axis_tdata`` bit 0 is the least significant
bit, and a BF16 or FP32 field is packed with its sign at the highest bit.

Scan chains are numbered as follows: chain ``8t + c`` (0 to 63) is chain
``c`` of tile ``t``, chains 64 to 69 are the core domain's chains of the top
level, and chain 70 is the fabric domain's chain.

Stream packets
--------------

The stream carries packets. A packet is a header beat followed by its data
beats, and ``s_axis_tlast`` is high on its last beat and on no other. Bits
3:0 of the header hold the packet type. Header bits that the table below
does not name are ignored.

======  ===========  =====  ============================================
type    packet       beats  contents
======  ===========  =====  ============================================
1       CONFIG       1      job constants and counts
2       KV_CHUNK     65     header and the K and V rows of eight keys
3       Q_GROUP      67     header, L, D, then the Q and dO rows of eight query rows
======  ===========  =====  ============================================

CONFIG header (its only beat):

=========  =============================================================
bits       field
=========  =============================================================
3:0        1
31:4       ignored
63:32      cap ``c``, FP32, positive, normal and below 4096
95:64      softmax ``scale``, FP32
96         causal flag
127:97     ignored
143:128    ``kv_blocks``, K/V blocks in the job, 1 to 65535
159:144    ``groups``, Q groups for each block (one pass), 1 to 65535
174:160    ``window``, unsigned, 0 for no window (since release 1.2)
175        ignored
223:176    ignored
255:224    signature ``0x4B414243``
=========  =============================================================

Every value of ``window`` is legal. A window of zero masks nothing, and the
job's pairs are then exactly those of release 1.1. Bits 174:160 were
ignored before release 1.2 and are read since, so a sender must write them
as zero wherever no window is wanted.

KV_CHUNK header:

=========  =============================================================
bits       field
=========  =============================================================
3:0        2
18:16      chunk index within the block, 0 to 7
47:32      block index within the job, 0 to ``kv_blocks`` − 1
=========  =============================================================

Data beat ``8m + b`` (m from 0 to 7, b from 0 to 7, counting data beats from
0) of chunk ``n`` carries key ``j = 8n + m`` of the block: for b from 0 to 3 it
holds elements ``16b`` to ``16b + 15`` of the K row of key j, and for b from 4
to 7 elements ``16(b − 4)`` to ``16(b − 4) + 15`` of its V row. Element ``e`` of
a beat lies at bits ``16(e mod 16) + 15 : 16(e mod 16)``.

Q_GROUP header:

=========  =============================================================
bits       field
=========  =============================================================
3:0        3
47:32      query position of row 0; row ``r`` has position ``q0 + r``
=========  =============================================================

Data beat 0 holds L of rows 0 to 7 (row r at bits ``32r + 31 : 32r``, FP32),
data beat 1 holds D in the same way, and data beat ``2 + 8r + b`` holds for b
from 0 to 3 elements ``16b`` to ``16b + 15`` of the Q row of row r, and for b
from 4 to 7 the same elements of its dO row.

Key positions count from the start of the job: key ``j`` of block ``p`` has
position ``64p + j``. Query positions are taken from the Q_GROUP header
modulo 2^16, and key positions likewise.

Jobs and the legal packet order
-------------------------------

A job is a CONFIG packet followed by ``kv_blocks`` × 8 KV_CHUNK packets and
``kv_blocks`` × ``groups`` Q_GROUP packets. Pass ``p`` computes every Q
group of pass ``p`` (the groups numbered ``p·groups`` to
``p·groups + groups − 1`` in stream order) against block ``p``. Legality is
decided from the packet sequence and its counts alone, never from the state
of the buffers. A job's packets are legal when

1. the chunks arrive in order, block by block and chunk 0 to 7 within a
   block, with the indexes that their headers carry;
2. the groups arrive in order of passes;
3. a chunk of block ``b`` (b ≥ 2) comes after the last group of pass
   ``b − 2``;
4. counting the job's groups from 0 in stream order, group ``n`` with
   ``n ≥ 2`` comes after the last chunk of the block that group ``n − 2``
   uses, which is block ``⌊(n − 2) / groups⌋``.

Rules 3 and 4 are what the two K/V halves and the two Q/dO buffers can
hold, so every legal stream runs to its end without deadlock. A legal
packet that finds its buffer still in use waits for it, and
``s_axis_tready`` is then low once the stream FIFO is full. Chunks take the
two K/V halves and groups the two Q/dO buffers in turn, counted across
jobs, and after an abort the next one takes the first after those still in
use. The feeder holds two jobs, so a CONFIG waits until the job two before
it has sent its last key to the tiles or been aborted.

The order below sustains one pair per core cycle with two or more groups a
pass, and the testbench's sustained workload uses it::

    CONFIG
    block 0 chunks 0-7, pass 0 groups 0 .. G-1
    for p = 1 .. kv_blocks-1:
        block p chunks 0-3, group 0 of pass p, block p chunks 4-7,
        groups 1 .. G-1 of pass p

A CONFIG packet may follow the last packet of the previous job at once.
The new job's first key enters the tiles in the cycle after the old job's
last key, so back-to-back jobs run without a gap.

Output link
-----------

Every beat carries two pairs. A pair is ``{dS, P}``, two BF16 values with P
in the low half.

==========  ==========================
bits        field
==========  ==========================
15:0        P of the even row
31:16       dS of the even row
47:32       P of the odd row
63:48       dS of the odd row
==========  ==========================

Pairs leave group by group in stream order, and within a group key by key
(key 0 to 63 of the pass's block); each key gives four beats, for rows (0,
1), (2, 3), (4, 5) and (6, 7). A masked pair is sent as zeros. A pair is
masked when the causal flag is set and its key position is above its query
position, or when ``window`` is not zero and key position + ``window`` ≤
query position (*Kamsack-ABE numerics*, mask). Each job is masked by its
own flag and window. ``out_first`` is high on the first beat of every job
and low on every other beat. ``out_valid``, once high, stays high with
``out_data`` and ``out_first`` unchanged until the beat is taken. The
receiver that sees ``out_first`` discards any pairs of an unfinished
earlier job.

Errors
------

Each of the following aborts the job that the stream is in:

* an unknown packet type, or a CONFIG without its signature;
* ``kv_blocks`` or ``groups`` equal to zero, a cap ``c`` that is not a
  positive normal FP32 number below 4096 (2^12), or a ``scale`` with exponent field 255;
* TLAST before the packet's last beat (early), or not on its last beat
  (late or missing);
* a KV_CHUNK or Q_GROUP beyond the job's ``kv_blocks`` × 8 chunks or
  ``kv_blocks`` × ``groups`` groups, or with no job open (before any CONFIG,
  after an abort, or after all of the job's packets);
* a chunk whose block or chunk index is not the next expected;
* a packet that breaks rules 3 or 4 of the legal order;
* a CONFIG before the open job's last packet (the CONFIG then starts the
  next job).

An error with no job open aborts no job, but sets ``out_error`` and starts a
discard in the same way.

On an abort the block sets ``out_error`` when the core side reads the
abort, after the entries ahead of it in the stream FIFO, and so before any
pair of a later job is offered. It discards every later beat until a
beat that is a complete CONFIG packet (type 1 with the signature and TLAST
high), and discards the aborted job's buffered K/V blocks and Q groups and
any of its keys not yet issued to the tiles. Keys already in the tiles
finish and their pairs are sent. Jobs before the aborted one are not
touched: their pairs all leave the link in order before the next job's.
``out_error`` stays high until a reset, or until the first beat of a job
whose CONFIG followed the latest abort is taken on the link. A CONFIG that
aborts the open job follows that abort, so the job it starts clears
``out_error`` with its first beat.

While it discards, the stream port stays ready except for at most one cycle
in which the abort is passed on to the core side. The abort marker follows
the aborted job's beats through the stream FIFO. If the FIFO is full when
the error is found, because legal beats ahead of the marker wait for their
buffer, the marker waits for a free entry. Discarded beats are still taken
meanwhile, and only a CONFIG that ends the discard waits behind the marker:
it is taken, at most one more beat is taken after it, and ``s_axis_tready``
then stays low until the core side has read the entries ahead of it. An
error in the packet that directly follows a job's last packet is found only
once that last packet's final beat has entered the stream FIFO, so until
then ``s_axis_tready`` stays low as for a legal packet that waits for its
buffer.

Resets
------

Both resets are requests from outside, asynchronous and active low. Each
is synchronized in its own domain. Either reset returns the whole block to
idle: every buffer state, the tiles' pipelines and the output link are
cleared, and no pair of a job that was in progress is sent after it.

* ``fabric_rst_n`` alone resets the unpacker, the FIFO and the core side.
* ``core_rst_n`` alone resets the core side and the FIFO, but not the
  unpacker's packet position: if a packet was open when the reset request
  reached the fabric side, the rest of it is discarded through its TLAST,
  and the next packet is parsed as a header. A job that was in progress is
  lost without ``out_error``.
* ``s_axis_tready`` is low from the fabric cycle after the request reaches
  the fabric side until both sides have left reset. The core side enters
  reset only after the fabric side has lowered ``s_axis_tready``, so no beat
  is accepted while the logic behind the port is in reset. Beats taken
  between the assertion of a core reset and the fall of
  ``s_axis_tready`` are discarded with the rest of the job.
  ``s_axis_tready`` falls within 7 ``fabric_clk`` cycles of the fall of
  ``core_rst_n`` and within 4 of the fall of ``fabric_rst_n``.
* ``out_valid`` is low from the first ``core_clk`` edge of the core side's
  reset until the core side leaves reset.

Each reset pin must be held low for at least 32 ``core_clk`` cycles and 24
``fabric_clk`` cycles with both clocks running, and at power-up
``fabric_rst_n`` must be asserted, alone or with ``core_rst_n``. The
derivation is in *Kamsack-ABE resets*. The first transfer after a reset may come in the first cycle
in which ``s_axis_tready`` is high.

Tile ports
----------

Every tile port is on ``clk``. Inputs are registered at the tile's edge and
outputs come straight from registers.

================  =====  ======  ===============================================
port              dir    width   function
================  =====  ======  ===============================================
``clk``           in     1       core clock
``rst_n``         in     1       synchronous reset, active low, already synchronized
``bc_valid``      in     1       a slice is present
``bc_slice``      in     3       slice index within the key, 0 to 7
``bc_k``          in     128     K slice, element i at bits 16i+15:16i
``bc_v``          in     128     V slice, likewise
``bc_key``        in     16      key position
``bc_swap``       in     1       swap the shadow row set in, with slice 0 of a group's first key
``ld_valid``      in     1       load a word of the shadow row set
``ld_addr``       in     6       word address, 0 to 34
``ld_data``       in     64      word
``res_valid``     out    1       a pair is present
``res_p``         out    16      P, BF16
``res_ds``        out    16      dS, BF16
``scan_en``       in     1       scan shift enable
``scan_in``       in     8       chain inputs
``scan_out``      out    8       chain outputs
================  =====  ======  ===============================================

Slice ``s`` of a key carries dimensions ``sW`` to ``sW + W − 1``. The slices
of a key come in order 0 to 7, and the feeder sends them in consecutive
cycles. With ``bc_swap`` high the tile moves the shadow row set into its
current set before it uses that slice, and the shadow set may be loaded
again from the next cycle. ``bc_key`` is constant over a key's slices.

``rst_n`` may be low for a single cycle. After a reset the row sets are
undefined, so a group must be loaded and swapped in before the next key,
and only a pair that was already on the outputs or one cycle behind them
can still appear.

The shadow row set is 35 words of 64 bits:

========  ================================================================
word      contents
========  ================================================================
0 - 15    Q row, elements 4w to 4w + 3, element e at bits 16(e mod 4)+15:16(e mod 4)
16 - 31   dO row, in the same way
32        L at 31:0, D at 63:32
33        c at 31:0, k = scale/c at 63:32
34        scale at 31:0, query position at 47:32, causal flag at 48,
          window at 63:49 (zeros before release 1.2)
========  ================================================================

A tile gives the pair of a key ``res_valid`` exactly once, in key order.
The latency from the cycle in which a key's slice 7 is on the tile's inputs
to the cycle in which its pair is on the tile's outputs is at most 25 cycles
and is the same for every key.
