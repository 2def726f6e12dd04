Mascoutah-ATTN interface
========================

This note gives everything that is seen at the ports of ``attn_engine`` and of
its partition ``attn_head``: the stream formats, the register map, the resets,
and the outcome wherever two requests can meet on one address or resource. The
arithmetic that turns a chunk into its output rows is in the specification
(section Arithmetic), and the reference model in ``model/attn_model.py``
implements it bit for bit.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Datapath clock, 933 MHz (1071.8 ps)
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside on both edges
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric_clk
     - Bus HRESETn, asserted and released synchronously to ``fabric_clk``
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[255:0]``, ``s_axis_tlast``
     - in, out, in, in
     -
     - core_clk
     - Input stream (AXI4-Stream slave)
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[255:0]``, ``m_axis_tlast``
     - out, in, out, out
     -
     - core_clk
     - Output stream (AXI4-Stream master)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric_clk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric_clk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable, test mode (held low in functional mode)
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - 21
     - chains 0 to 19 core_clk, 20 fabric_clk
     - Scan chains, 4 per partition, 4 core and 1 fabric in the top

Input stream
------------

A chunk is 192 beats: 64 Q beats, then 64 K beats, then 64 V beats. Within each
group beat ``i`` carries frame ``i / 4`` of the chunk and head ``i % 4``. Byte
``d`` of the beat (bits ``8d+7:8d``) is dimension ``d`` of that head's INT8
vector. ``s_axis_tlast`` is high on beat 191 and on no other beat.

A beat is transferred on a rising edge of ``core_clk`` with ``s_axis_tvalid``
and ``s_axis_tready`` both high. The engine deasserts ``s_axis_tready`` while:

- the core is in reset or clearing the bias table after reset;
- a Q beat would overwrite a query row that the chunk being computed has not
  yet loaded (the buffer holds 64 rows, so the stream stalls row by row);
- a K or V beat arrives before the last pass of the previous chunk has
  finished reading the rings.

In the last two cases the port first takes up to two beats into its input
registers and holds them.

A malformed chunk is dropped and the engine resynchronizes at the next chunk:

- TLAST on beat ``i < 191``: the chunk is dropped, nothing of it is computed,
  and the next beat is beat 0 of a new chunk.
- No TLAST on beat 191: the chunk is dropped, and beats are accepted and
  discarded up to and including the next beat with TLAST. The beat after that
  is beat 0 of a new chunk. The discarded beats belong to no chunk and do not
  add to ``DROP_COUNT``, even when they are a whole chunk that followed
  directly.

A dropped chunk does not advance the key ring and produces no output. Its K and
V beats may already have been written into ring entries, but only into the 16
entries that the next accepted chunk overwrites before it is computed, so the
history seen by later chunks is unchanged. ``DROP_COUNT`` counts dropped chunks.

Output stream
-------------

Each accepted chunk produces 64 beats in frame-major, head-minor order: beat
``r`` is frame ``r / 4``, head ``r % 4``. Byte ``d`` is the INT8 output of
dimension ``d``. ``m_axis_tlast`` is high on beat 63 of every chunk. Beats are
never repeated or dropped under any pattern of ``m_axis_tready``. While the sink
stalls, the output buffer fills, and a pass only starts when four output rows
are free for its results, so a long stall stops the passes and then the input
stream, and loses nothing.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses
(``ahb_hsize`` = 2) to word-aligned addresses are supported. ``ahb_hburst`` and
``ahb_hprot`` are ignored, and each beat of a burst is treated as a single
access.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x4154_0100 (A0), 0x4154_0101 (A1)
     - bits 31:16 block identifier 0x4154, bits 15:8 major revision 0x01,
       bits 7:0 stepping (section Steppings)
   * - 0x004
     - ``STATUS``
     - RO
     - fabric
     - 0x0000_0001 while the core is in reset. A bus reset alone leaves
       bit 0 showing the core's state.
     - bit 0 ``CORE_RESET``: the core is in reset or its reset has not yet
       been seen released. bit 1 ``INIT_BUSY``: the bias table is being
       cleared (on A1, only once bit 0 is clear). bit 2 ``CHUNK_ACTIVE``: a
       chunk has been accepted and its passes have not finished reading the
       rings. Bits 1 and 2 are copies of core state taken through
       synchronizers and lag it by up to 3 ``fabric_clk`` cycles. On A0 they
       can read 0 for a short time after either reset (section Steppings).
   * - 0x008
     - ``SCORE_SCALE``
     - RW
     - core
     - 0x0000_1000
     - bits 15:0, unsigned score scale (specification, Arithmetic)
   * - 0x00C
     - ``OUT_SCALE``
     - RW
     - core
     - 0x0000_0100
     - bits 15:0, unsigned output scale, 8 fraction bits
   * - 0x010
     - ``DROP_COUNT``
     - RO, write clears
     - core
     - 0
     - bits 15:0, dropped chunks, saturating at 0xFFFF. A chunk is dropped
       in the cycle after the beat that ends it leaves the input registers:
       the beat with an early TLAST, or beat 191 without TLAST, before the
       discard that follows. That can be several hundred ``core_clk`` cycles
       after the beat's transfer, while it waits for its query row or for
       the rings. The count includes the drop from the next cycle. Any write
       sets it to 0, so a read followed by a clearing write loses the drops
       that land between the two accesses.
   * - 0x014
     - ``CHUNK_COUNT``
     - RO
     - core
     - 0
     - Chunks accepted since the core reset, wrapping at 2^32
   * - 0x400 + 4i
     - ``BIAS[i]``, i = 0 to 255
     - RW
     - core (SRAM)
     - 0 after the clear
     - byte h (bits ``8h+7:8h``) is the signed bias of head h for distance
       address i

Unused bits read 0 and are ignored on writes. Writes to ``ID``, ``STATUS`` and
``CHUNK_COUNT`` and accesses to any other offset get an ERROR response, as do
accesses with ``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` other than
0. An ERROR response changes no register.

Bus timing
----------

- An IDLE or BUSY transfer, or one with ``ahb_hsel`` low, gets a zero-wait
  OKAY.
- ``ID`` and ``STATUS`` are answered with zero wait states.
- A core-domain access inserts wait states while it is carried into
  ``core_clk`` by a request and acknowledge handshake. A register access
  takes 4 or 5 wait states and a ``BIAS`` access 5 or 6 in simulation, and at
  most 7 and 8 with every synchronizer taking an extra cycle. The bus master
  must keep ``ahb_hwdata`` stable for the whole data phase, as AHB-Lite
  requires.
- Errors found at the address phase (size, alignment, offset, a write to a
  read-only register, the core in reset) are answered by the fabric side with
  no wait state before the two-cycle response, and never reach the core. Only
  the ``BIAS`` busy cases are decided in ``core_clk``.
- ERROR is the usual two-cycle response: ``ahb_hreadyout`` low with
  ``ahb_hresp`` high, then both high.

A core-domain access gets ERROR in these cases, and has no effect:

- the core is in reset (``STATUS.CORE_RESET``). After ``core_rst_n`` rises, an
  access whose address phase starts 8 or more ``fabric_clk`` cycles later is
  answered normally; an earlier one may get ERROR;
- the core enters reset while the access waits for its acknowledge. If the
  acknowledge reaches the fabric side first, the access ends with OKAY and the
  reset then clears its effect;
- a ``BIAS`` access while the bias table is being cleared after a core reset
  (``STATUS.INIT_BUSY``). The clear takes 256 ``core_clk`` cycles, so a
  ``BIAS`` access whose address phase starts 130 or more ``fabric_clk`` cycles
  after ``core_rst_n`` rises is answered normally;
- a ``BIAS`` access while a chunk is active (``STATUS.CHUNK_ACTIVE``).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``BIAS`` write or read while passes read the table
     - ERROR. The table changes only between chunks, so every row of a chunk
       uses one table.
   * - ``BIAS`` access completing in the cycle in which a chunk is accepted
     - The access is performed first and gets OKAY. A write is used by that
       chunk, because its passes start at least four cycles later.
   * - ``SCORE_SCALE`` or ``OUT_SCALE`` written during a chunk
     - The register (``score_scale``, ``out_scale``) takes the write at the
       ``core_clk`` edge at which ``ack_toggle`` toggles for it. The
       sequencer copies both scales into ``seq_scale`` and
       ``chunk_out_scale`` at the edge that ends the cycle in which the
       chunk's first pass commits (``commit`` high with ``pass_index`` = 0),
       3 cycles before that pass's ``seq_start``. A write taken before that
       edge is used by the chunk, and one taken at that edge or later is
       used from the next chunk. The output scale travels with the chunk's
       rows through the normalizer, so the rows of one chunk never mix two
       settings.
   * - ``DROP_COUNT`` written in the cycle in which a chunk is dropped
       (``DROP_COUNT`` row above)
     - The write wins and the count reads 0.
   * - Q beat against a query row not yet loaded by the chunk being computed
     - The beat stalls until the row is loaded.
   * - Normalizer write against an output-stream read of the output buffer
     - The write goes first and the read waits one cycle. No beat is lost or
       repeated.
   * - Load bus: next-pass query against K or V ingest
     - The query load goes first and the stream stalls one cycle.
   * - Any access while the core is in reset
     - ERROR, as above.
   * - Fabric reset while a core-domain access waits for its acknowledge
     - The bus master is reset with the slave. A write may or may not take
       effect. The next access after the reset is served normally.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves
   * - ``core_rst_n``
     - 20 ns with both clocks running (18.7 ``core_clk`` and 8
       ``fabric_clk`` cycles)
     - Streams, query and output buffers, key ring state (the next chunk is
       the first after reset), partitions, normalizer, ``SCORE_SCALE``,
       ``OUT_SCALE``, ``DROP_COUNT``, ``CHUNK_COUNT`` and, by the clear that
       follows, every ``BIAS`` row
     - The fabric side, except that it answers core-domain accesses with
       ERROR
   * - ``ahb_hresetn``
     - 20 ns with both clocks running
     - The AHB-Lite front end and both halves of the register handshake
     - Every core-domain register, the bias table and all stream traffic

``core_rst_n`` is taken through a two-flop synchronizer for both assertion and
release (``core_sync_rst_n``), whose output is registered again before use:
once for each stream port, once for each partition and once for the rest of
the core. Each partition registers its copy once more inside. Counting the
first ``core_clk`` edge after the pin changes as edge 1, the synchronizer's
output follows the pin at edge 2 or 3, and each reset below asserts and
releases at the edge given, the later one when edge 1 misses the change.

.. list-table::
   :header-rows: 1

   * - Reset signal
     - Used by
     - Edge
   * - ``stream_in_rst_n``, ``stream_out_rst_n``
     - input and output stream ports
     - 3 or 4
   * - ``rst_n``
     - registers, load bus, sequencer, normalizer
     - 3 or 4
   * - ``head_rst_n[3:0]``
     - the partitions' ``rst_n`` ports
     - 3 or 4
   * - ``rst_n_q`` in ``attn_head``
     - the partition's logic
     - 4 or 5

Flops with a synchronous reset take their reset value at the edge after
their reset signal asserts. ``s_axis_tready`` and ``m_axis_tvalid`` are
gated by the port's reset directly, so they fall in the cycle in which it
asserts and no beat is transferred on an edge where the port is in reset.
Beats transferred before that edge and not yet passed on are lost. A source
that is not reset with the core continues mid-chunk, and the engine recovers
at the next chunk boundary by the TLAST rules above.

After a core reset the engine clears the 256 rows of the bias table, one per
cycle, and only then raises ``s_axis_tready``. Keys older than the start of the
stream are masked (specification, Masking), so the first seven chunks after a
reset are computed over 16, 32, ..., 112 valid keys.

``ahb_hresetn`` resets the AHB-Lite front end on the ``fabric_clk`` edge at
which it is sampled low, and releases it on the edge at which it is sampled
high, so a transfer in the first cycle after the release is served. Its copy
into ``core_clk`` holds the core half of the handshake in reset.

In scan shift (``test_mode`` high) both reset synchronizers are bypassed and
the resets come straight from the pins. The registered copies after them are
scan flops on the chains.

Partition interface
-------------------

``attn_head`` is instantiated four times, as ``u_head0`` to ``u_head3``. All of
its inputs and outputs are registered inside it, and the top drives and
samples them from its own registers. Cycle numbers below are cycles at the
partition's ports. ``SLOT`` = 32 / ``LANES`` (2 for 16 lanes) and ``PASS`` =
128 x ``SLOT``. The constants are in ``attn_pkg``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - Clock, synchronous reset (active low)
   * - ``ld_valid``
     - in
     - 1
     - Load bus beat for this partition
   * - ``ld_kind``
     - in
     - 2
     - 0 K row, 1 V row, 2 next query, 3 ignored
   * - ``ld_entry``
     - in
     - 7
     - Ring entry for K and V
   * - ``ld_data``
     - in
     - 256
     - One head's 32 INT8 values, dimension d in bits ``8d+7:8d``
   * - ``seq_start``
     - in
     - 1
     - First cycle of a pass
   * - ``seq_base``
     - in
     - 7
     - Ring entry of key slot 0 (the oldest frame), with ``seq_start``
   * - ``seq_valid``
     - in
     - 8
     - Number of valid keys (16 to 128), with ``seq_start``. Slots
       ``j < 128 - seq_valid`` are masked.
   * - ``seq_scale``
     - in
     - 16
     - Score scale of the chunk, with ``seq_start``
   * - ``seq_bias``
     - in
     - 8
     - Bias of key slot j in cycles ``c0 + SLOT*j`` to ``c0 + SLOT*j + SLOT - 1``
   * - ``drn_req``
     - in
     - 1
     - Request for the finished row
   * - ``drn_valid``, ``drn_data``
     - out
     - 1, 48
     - The row's 17 beats
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     -
     - Scan

The top keeps to these rules, where ``c0`` is a cycle with ``seq_start`` high:

- Passes are at least ``PASS`` cycles apart.
- The query of a pass is loaded with ``ld_kind`` = 2 after the previous pass's
  ``seq_start`` and at least 2 cycles before its own.
- K and V beats reach one partition at least 2 cycles apart. They begin no
  earlier than ``c0 + PASS + RING_FREE`` of the last pass before them, and the
  next ``seq_start`` comes at least ``WRITE_SETTLE`` cycles after the last.
- ``drn_req`` is a one-cycle pulse, no earlier than ``c0 + PASS +
  DRAIN_READY``, and at least 17 cycles after the previous request. The 17
  beats then come in cycles ``r + DRN_LATENCY`` to ``r + DRN_LATENCY + 16``,
  and must end before the next pass's result is ready at ``c0 + 2 PASS +
  DRAIN_READY``.

Beat 0 of a row carries the running sum in ``drn_data[16:0]``, upper bits 0.
Beat k, for k = 1 to 16, carries accumulator ``2k-2`` in ``drn_data[23:0]`` and
accumulator ``2k-1`` in ``drn_data[47:24]``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``RING_FREE``
     - 16
     - Cycles after the end of the last pass before ring writes may begin
   * - ``WRITE_SETTLE``
     - 4
     - Cycles from the last ring write beat to the next ``seq_start``
   * - ``DRAIN_READY``
     - 24
     - Cycles after the end of a pass until its row is in the drain register
   * - ``DRN_LATENCY``
     - 2
     - Cycles from ``drn_req`` to the first beat

Pin placement
-------------

The base revision (``attn_engine``, stepping A0) puts the input stream on
the west edge in bit order, south to north, then ``s_axis_tlast``,
``s_axis_tready`` and ``s_axis_tvalid``; the output stream on the north edge
above the output stage at the spine's east end, ``m_axis_tdata[0:255]`` west
to east, then ``m_axis_tlast`` and ``m_axis_tvalid``, in the order of the
output register, so that no bit crosses another on its way up; and
``m_axis_tready``, the AHB-Lite pins, the clocks, the resets and the test
pins in the mouths of the center channel (``m_axis_tready`` north, the rest
south), because an input pin over a partition could not be repeated to the
spine within the slew limit.

The I/O ECO revision (``attn_engine_eco``) moves every
``m_axis_`` pin to the east edge, within the spine's height:
``m_axis_tdata[0:255]`` south to north, then ``m_axis_tlast``,
``m_axis_tvalid`` and ``m_axis_tready``, on the pitch and layers of the west
pins. The output register's bits rise in angle from the middle of that
column with the bit index, so this order again leaves the register without
crossings. Every other pin stays where the base has it.

Each pin's place is in ``pins.rst`` of the level's hand-off folder.

Steppings
---------

Every stepping has the ports, registers and behaviour given above, except
where this section says otherwise. Software tells the steppings apart by
``ID`` bits 7:0. The I/O ECO revision reads as A0, whose function it has.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - ``m_axis_`` pins
     - Function
   * - A0
     - 0x4154_0100
     - north edge
     - Release 1.1's base, with the erratum below
   * - A1
     - 0x4154_0101
     - north edge
     - A metal-only change of A0's base that fixes ``STATUS`` after reset
   * - I/O ECO revision
     - 0x4154_0100
     - east edge
     - A0's, with its erratum, because the revision must prove equivalent to
       the unchanged RTL

A0 erratum: STATUS after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On A0, ``STATUS`` can read 0x0 for one ``fabric_clk`` cycle right after a
core reset, before ``INIT_BUSY`` shows the bias clear. The core's
``init_busy`` resets to 0 and follows the clear one ``core_clk`` cycle after
the reset ends, and ``CORE_RESET`` and ``INIT_BUSY`` cross into
``fabric_clk`` through separate synchronizers. When a ``fabric_clk`` edge
falls in that ``core_clk`` cycle, which happens in about 43% of resets
(1071.8 ps of each 2,500 ps ``fabric_clk`` period),
``CORE_RESET`` clears one cycle before ``INIT_BUSY`` sets. A driver that
polls ``STATUS`` for 0 then writes ``BIAS`` during the clear and gets ERROR.

After ``ahb_hresetn`` alone, bits 1 and 2 read 0 for two ``fabric_clk``
cycles whatever the core is doing, because their synchronizers are reset
with the bus.

Workaround: before the first ``BIAS`` write after either reset, read
``STATUS`` = 0 twice, with the reads at least three ``fabric_clk`` cycles
apart.

A1 behaviour
~~~~~~~~~~~~

- ``init_busy`` resets to 1 in the core, so it is already set when the core
  reset ends.
- ``STATUS`` bit 1 is set only once the core's reset is seen released on
  ``fabric_clk`` (bit 0 clear). ``STATUS`` reads 0x1 in reset, then 0x2 until
  the clear ends, and never 0x0 in between.
- The two status synchronizers have no reset, so bits 1 and 2 are true in
  the first cycle after ``ahb_hresetn`` ends. The bus reset's minimum length
  with ``fabric_clk`` running covers their two stages.

Nothing else changes. A0's workaround does no harm on A1, so one driver
serves both steppings.
