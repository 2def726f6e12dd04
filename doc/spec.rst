Mascoutah-ATTN specification
============================

Mascoutah-ATTN computes chunked streaming self-attention for the speech NPU. A
chunk is 16 audio frames, and each frame brings INT8 Q, K and V for 4 heads of
32 dimensions. Every query of a chunk attends to the 128 most recent keys of its
head: the 112 frames before the chunk and the 16 frames of the chunk itself, in
both directions within the chunk. The engine is built in ASAP7 at 933 MHz
(1071.8 ps) as a top level, ``attn_engine``, that holds four copies of one
hardened partition, ``attn_head``, one per head. The ports, registers and the
outcome of requests that meet are in the note Mascoutah-ATTN interface.

Function
--------

For a query frame ``t_q`` of head ``h`` the engine computes

.. math::

   o_d = \mathrm{sat8}\Big(\frac{\text{OUT\_SCALE}}{256} \sum_k w_k\, v_{k,d}\Big),
   \qquad w_k = \frac{2^{s_k/32}}{\sum_j 2^{s_j/32}}

over the valid keys ``k`` of the window, where ``s_k`` is the scaled and biased
score of key ``k`` in units of 1/32 of a base-2 exponent. Softmax in base 2 only
rescales the score, and ``SCORE_SCALE`` absorbs the factor of log2(e). The next
section gives the exact fixed-point steps. The reference model
(``model/attn_model.py``) follows them bit for bit, and its tests hold the
result to floating-point softmax of the same scores within 3 LSB, with 99.5% of
outputs within 1 LSB, on random rows (scores spread by 0.5 to 8 units). A legal
row whose keys sit near the end of the weights' range, about 10 units below the
maximum (section Arithmetic), is further off. At a gain of 1, a first key 10
units above 127 keys at ``x = 319`` (weight 1 for an exact 0.51), with V at +127
for that key and -128 for the others, comes out 22 LSB away by the steps below;
with that key at ``x = 31`` and the others at ``x = 320`` (weight 0 for an exact
0.5), 50 LSB.

Arithmetic
----------

All shifts of signed values are arithmetic, so a right shift rounds toward
minus infinity. ``sat(x, n)`` clamps to the n-bit signed range.

Score, for query ``q`` and key ``k`` (INT8 vectors of 32)::

    raw  = sum(q[d] * k[d] for d in 0..31)           21-bit signed
    s    = sat(((raw * SCORE_SCALE) >> 12) + 4 * bias, 16)

``bias`` is the signed byte of the head's ``BIAS`` row at the distance address
``(t_q - t_k) mod 256``, where ``t_q - t_k`` lies in -15 to 127. ``s`` is in
units of 1/32, and a ``SCORE_SCALE`` of 0x1000 gives ``s = raw``. The
saturation applies to the sum of the scaled score and the bias.

Running maximum. ``c = (s + 31) >> 5`` is the ceiling of the score in whole
base-2 units (12-bit signed). The first valid key of a pass sets ``M = c``.
Every later valid key sets ``M' = max(M, c)`` and the shift amount ``sh =
min(M' - M, 24)``. Because ``M`` is a whole number, a rise of the maximum is an
exact shift by whole bits (review finding DR-1).

Weight. ``x = 32 * M' - s`` is at least 0. If ``x >= 320`` the weight is
``p = 0``. Otherwise, with ``k = x div 32``, the weight is ``p = T[x mod 32]``
for ``k = 0`` and ``p = (T[x mod 32] + 2^(k-1)) >> k`` for ``k`` from 1 to 9,
with the 32-entry table ``T[f] = floor(512 * 2^(-f/32) + 0.5)``:

+--------+-----+-----+-----+-----+-----+-----+-----+-----+
| f      | 0   | 1   | 2   | 3   | 4   | 5   | 6   | 7   |
+========+=====+=====+=====+=====+=====+=====+=====+=====+
| T 0-7  | 512 | 501 | 490 | 480 | 470 | 459 | 450 | 440 |
+--------+-----+-----+-----+-----+-----+-----+-----+-----+
| T 8-15 | 431 | 421 | 412 | 403 | 395 | 386 | 378 | 370 |
+--------+-----+-----+-----+-----+-----+-----+-----+-----+
| T 16-23| 362 | 354 | 347 | 339 | 332 | 325 | 318 | 311 |
+--------+-----+-----+-----+-----+-----+-----+-----+-----+
| T 24-31| 304 | 298 | 292 | 285 | 279 | 273 | 267 | 262 |
+--------+-----+-----+-----+-----+-----+-----+-----+-----+

``p`` is at most 512 (1.0), so it has 10 bits. The shift rounds to nearest
because a floor loses up to one step of 1/512 on every key below the maximum.
With 128 keys spread by 2 to 4 units the floor gave errors of up to 12 LSB
against floating-point softmax, and rounding brings the largest error on random
rows down to 3 LSB (``model/tests/test_model.py``). Keys 9 units below the
maximum still get a weight of 1 where the exact value is 0.5 to 1, which is the
known limit of a 10-bit weight.

Sum and accumulators. For the first valid key of a pass::

    S      = p
    acc[d] = p * v[d]                 for d in 0..31

and for every later valid key::

    S      = (S >> sh) + p            17-bit unsigned
    acc[d] = (acc[d] >> sh) + p * v[d]   24-bit signed

The first key loads instead of adding, so a negative accumulator of the
previous pass cannot leave -1 behind (DR-13). The key that sets the final
maximum adds ``p >= T[31] = 262``, so ``S`` ends between 262 and 65,536. With
``p <= 512`` and 128 keys, ``|acc|`` stays within 2^23, and the model asserts
that it never overflows.

Normalizer, once per row::

    R    = floor(2^32 / S)                            24-bit unsigned
    G    = (R * OUT_SCALE) >> 16                      24-bit unsigned
    o[d] = sat((acc[d] * G + 2^23) >> 24, 8)

``OUT_SCALE`` has 8 fraction bits (0x100 is a gain of 1). The output is rounded
half up and saturated to INT8.

Masking
-------

Keys older than the start of the stream are masked. Counting the chunks
accepted since the core reset from 0, chunk ``n`` has ``min(128, 16(n + 1))``
valid keys, and the masked ones are the oldest. A masked key changes nothing:
its weight is 0, it does not update ``M``, and the first valid key of the pass
loads ``M``, ``S`` and the accumulators. The score and the V operand of a
masked key are also replaced by 0 with a select, so a ring entry that was never
written cannot reach the arithmetic, in simulation (X) or in a netlist started
at random. For the same reason the bias table is cleared after every core
reset.

A weight of 0 alone would not do. If the 112 masked keys of the first chunk
came first with the lowest score, each would get ``p = 512`` and the sum would
reach 57,344 before the real keys arrive (second review, case 4).

Chunk schedule
--------------

All four heads run in lock step under one sequencer in the top. A pass is one
query against the 128 keys of its head's ring, in ring order from the oldest
frame. With ``LANES`` = 16 a key slot is 2 cycles: the score array takes 16
dimensions of K (128 bits) per cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Overlaps with
   * - K and V ingest of the chunk, 128 beats
     - 128
     - nothing: the single-port rings are read every cycle of a pass
   * - Query load of pass 0, ring write settle
     - 8
     -
   * - 16 passes of 128 slots of 2 cycles
     - 4,096
     - Q ingest of the next chunk, drain and output of the previous one
   * - Ring free after the last pass (``RING_FREE``)
     - 16
     -
   * - Chunk period
     - 4,248
     - limit 4,400, 3.5% margin

Chunk ``n`` (counted from 0 after the core reset, accepted chunks only) writes
frame ``f`` of its K and V to ring entry ``(16n + f) mod 128``. Its passes start
at the ring base ``16(n + 1) mod 128``, so key slot ``j`` is entry ``(base + j)
mod 128`` and frame offset ``t_q - t_k = f + 112 - j``, where ``f`` is the
pass's query frame. Pass ``p`` of a chunk computes frame ``p`` for all four
heads, and its four rows go to output rows ``4p + h``.

- Q of chunk n+1 is accepted while chunk n computes. A query row is free once
  the pass that uses it has loaded it into its partition, so the stream stalls
  only row by row.
- A chunk's queries are loaded into the partitions only after its last beat
  has been accepted with TLAST, so a dropped chunk never reaches a partition.
- K and V of chunk n+1 wait until the last pass of chunk n has finished its
  ring reads.
- The partition holds the next query in a second register and moves it to the
  first at ``seq_start``. The drain register takes the finished row, so passes
  run back to back.
- A pass starts only when four rows of the output buffer are free for its
  results, counting rows that are reserved and not yet sent.
- ``SCORE_SCALE`` and ``OUT_SCALE`` are copied at the edge that ends the
  cycle in which a chunk's first pass commits, 3 cycles before that pass's
  ``seq_start``. The score scale goes to the partitions with each
  ``seq_start``, and the output scale travels with the chunk's rows to the
  normalizer (second review, case 5).

The throughput figure ``chunk_cycles`` is the largest interval, in ``core_clk``
cycles, between the last output beats of consecutive chunks in the sustained
workload (source and sink never stall), counted after the first two chunks.
With ``LANES`` = 8 the slot is 4 cycles and the limit becomes 8,800.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Stream input
     - ``attn_stream_in``
     - AXI4-Stream slave with a skid buffer. Counts the beat position,
       decodes Q, K and V, checks TLAST and drops malformed chunks.
   * - Query buffer
     - ``attn_sram_64x256`` (``fakeram7_64x256``)
     - Row = (frame, head), written per Q beat, read once per head per pass
   * - Load bus
     - ``attn_load_bus``
     - 256-bit ``ld_data`` with a valid per head. Its driving register is
       duplicated for the west and east partition pairs.
   * - Bias table
     - ``attn_sram_256x32`` (``fakeram7_256x32``)
     - One byte per head per distance, read once per key slot
   * - Sequencer
     - ``attn_sequencer``
     - Chunk and pass schedule, ring base, valid count, bias address, bias
       clear after reset, output row reservation
   * - Normalizer
     - ``attn_normalizer``
     - Requests each finished row, divides, scales, rounds and saturates,
       writes the output buffer
   * - Output buffer
     - ``attn_sram_64x256`` (``fakeram7_64x256``)
     - Row = (frame, head), drained in row order
   * - Stream output
     - ``attn_stream_out``
     - AXI4-Stream master with a skid buffer, TLAST on row 63
   * - Registers
     - ``attn_ahb_regs``, ``attn_core_regs``
     - AHB-Lite front end on ``fabric_clk``, configuration in ``core_clk``,
       joined by a request and acknowledge handshake
   * - K and V rings
     - ``attn_sram_256x64`` (``fakeram_256x64``), two per ring
     - Entry e is row 2e and 2e+1 of both macros, 128 bits per access
   * - Score array
     - ``attn_score``
     - ``LANES`` INT8 products, adder tree, halves added, scaled, bias added
   * - Softmax state
     - ``attn_softmax``
     - Running maximum, exponent table, running sum
   * - Value array
     - ``attn_value``
     - ``LANES`` products of weight and V, 32 accumulators of 24 bits
   * - Drain
     - ``attn_drain``
     - Drain register and the 17-beat row transfer

SRAMs, clock gates and synchronizers sit behind wrappers (``attn_sram_*``,
``attn_clock_gate``, ``attn_sync``, ``attn_reset_sync``). Each SRAM wrapper
has its own behavioural model with plain writes for simulation, because the
kit's model ORs new data into the old word and the 64x256 macro ships only a
stub.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Traffic
   * - K ring, V ring
     - ``fakeram_256x64``
     - 4 per head, 16 in all
     - 16.72 x 42.0
     - 128 bits read every cycle of a pass, 128 bits written per cycle at ingest
   * - Query buffer
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 1 write per Q beat, 4 reads per pass
   * - Output buffer
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 4 writes per pass, 1 read per output beat
   * - Bias table
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 1 read per key slot, AHB accesses between chunks

The macros are single-port, with a 218 ps clock-to-output and a typical view
only, so sign-off derates them by 10%. A read returns data on the edge after
the address. The ring macros have no write mask, so an entry is written as two
whole rows.

Key slot pipeline
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - KR
     - K read, half a key (128 bits)
   * - SM, ST
     - 16 products, adder tree
   * - SC1, SC2
     - halves added and multiplied by the scale, then shifted, biased and
       saturated
   * - MX
     - ``c``, new maximum ``M'``, shift amount, exponent argument ``x``
   * - EX
     - table look-up and shift, weight ``p``
   * - VM
     - ``p`` times V, with the V read timed to meet it
   * - AC
     - ``acc = (acc >> sh) + product`` and ``S = (S >> sh) + p``

The score path is feed-forward and can take extra stages where timing asks for
them. Two recurrences must close inside the slot: MX compares one score with
the running maximum once per slot, and AC updates each half of the
accumulators once per slot, as a single-cycle path from a register through the
shifter and the adder. The shift amount is registered after MX and replicated,
so its fan-out to 384 accumulator bits per cycle is not in the loop.

Clocks and resets
-----------------

- ``core_clk`` (1071.8 ps) runs the datapath, the SRAMs and the partitions.
  ``fabric_clk`` (2,500 ps) runs the AHB-Lite front end and is asynchronous to
  ``core_clk``.
- Crossings are two-flop synchronizers on toggles and levels, with held data
  qualified by them: the request toggle and its held address and data into
  ``core_clk``, the acknowledge toggle and its held read data into
  ``fabric_clk``, each reset's copy into the other domain, and the status
  levels ``INIT_BUSY`` and ``CHUNK_ACTIVE``.
- ``core_rst_n`` goes through a two-flop synchronizer that asserts and releases
  synchronously (second review, case 3). The registered reset drives the core
  flops and gates ``s_axis_tready`` and ``m_axis_tvalid``, so both ports drop
  in the first cycle of reset from a flop, with the same timing as other
  outputs.
- ``ahb_hresetn`` is the bus HRESETn, already synchronous to ``fabric_clk``, so
  the fabric side uses it directly and can take the first access after it.
  Only its copy into ``core_clk`` is synchronized.
- Every flop resets synchronously, because ASAP7 has no scan flop with an
  asynchronous reset. The synchronizers are outside the scan chains.
- Each half of the request and acknowledge handshake is held in reset by its
  own reset or by the synchronized copy of the other domain's reset, so both
  toggles restart from 0 whatever the parity of earlier accesses (DR-5). An
  access outstanding when the core resets ends with ERROR.
- Every clock gate's enable includes the reset, so a gated register sees an
  edge while its reset is asserted (DR-8).

Each reset must be held low for at least 20 ns with both clocks running. That
covers the core synchronizer (3 ``core_clk`` edges), the partitions' registered
reset (2 more), and the other domain's copy (3 ``fabric_clk`` edges, 7.5 ns),
with margin for the copy to be held long enough to clear the far half of the
handshake.

Reset and acknowledge order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read that is outstanding when the core resets must end with ERROR, so the
fabric side must see ``core_ready`` fall no later than the acknowledge toggle
that the core reset forces. The forced toggle comes two ``core_clk`` edges
after the registered reset falls:

- at edge 0, ``rst_n_reg`` falls, which takes ``handshake_rst_n`` low in
  ``attn_core_regs`` and starts the fall toward
  ``u_ahb_regs.u_core_reset_sync.stage1_reg``,
- at edge 1, ``u_core_regs.toggle_rst_n_reg`` takes the low
  ``handshake_rst_n``, and no acknowledge can toggle, because ``acknowledge``
  is qualified by ``handshake_rst_n``,
- at edge 2, ``u_core_regs.ack_toggle_reg`` is reset to 0, and this fall
  travels to ``u_ahb_regs.u_ack_sync.stage1_reg``.

Both first stages are clocked by ``fabric_clk`` and are followed by a second
stage, so the order holds when every ``fabric_clk`` edge that could take the
toggle's fall also takes the reset's fall. With clock arrivals measured from
the ``core_clk`` source, the condition is::

   L(rst_n_reg) + d(reset) + aperture < 2T + L(ack_toggle_reg) + d(acknowledge)

where L is a register's leaf latency (late on the left, early on the right),
d(reset) is the longest falling path from ``rst_n_reg`` to the reset
synchronizer's first stage and d(acknowledge) the shortest falling path from
``ack_toggle_reg`` to the acknowledge synchronizer's first stage. The aperture
is the setup time of the reset's first stage, the hold time of the
acknowledge's first stage and the ``fabric_clk`` skew between the two (the
toggle's leaf late, the reset's leaf early). The condition is checked with
d(acknowledge) = 0, so no minimum delay is needed on the acknowledge path.

We measured the terms on A0's routed top (final netlist and SPEF, the
partition's Liberty view, the ``func`` constraints with their 5% OCV derates)
with ``scripts/reset_ack_order.tcl``, one corner a run.

.. list-table::
   :header-rows: 1

   * - Term
     - SS (ps)
     - FF (ps)
   * - T
     - 1071.8
     - 1071.8
   * - L(``rst_n_reg``), late
     - 336.0
     - 206.0
   * - d(reset), falling, longest
     - 420.7
     - 213.5
   * - setup of the reset's first stage
     - 16.7
     - 10.1
   * - hold of the acknowledge's first stage
     - 18.1
     - 11.1
   * - ``fabric_clk`` skew of the two first stages
     - 14.9
     - 7.8
   * - L(``ack_toggle_reg``), early
     - 298.1
     - 183.5
   * - d(acknowledge), falling, shortest
     - 118.0
     - 56.3
   * - Margin with d(acknowledge) = 0
     - 1635.2
     - 1878.5
   * - Margin with the reset path at the SDC bound
     - 1000.9
     - 1030.3

The constraints bound the reset path with ``set_max_delay`` of one
``core_clk`` period, clock latency ignored, and free it of hold. That bound
holds d(reset) plus the setup time within T, which leaves a margin of T less
the launch skew of the two core leaves (37.9 ps at SS), the hold time and the
``fabric_clk`` skew, about one period at both corners. The bound alone
therefore keeps the order, and the hold exception is safe because the
condition needs no minimum delay. A0 meets the condition, and A1 keeps the
same bound with no added constraint.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``fabric_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1071.8 ps
     - 2,500 ps
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Every flop outside the synchronizers and the spare cells is a scan flop on a
chain. The spare flops are scan flops too, but with every input tied and no
chain through them (see Spare cells). There are 21 chains: 4 in
each partition, 4 on ``core_clk`` and 1 on ``fabric_clk`` in the top. They are
ordered by placement and never cross a level or a clock domain. In shift every
clock gate is open through its test enable (``scan_en``), and ``test_mode``
bypasses both reset synchronizers.

Size
----

The first synthesis at ``LANES`` = 16 gave 29,961 cells and 4,445 flops for
``attn_head`` and 14,227 cells and 3,629 flops for the top's own logic, all
LVT. With ``LANES`` = 8 the partition came to 19,179 cells. The plan's 26,000
cells per partition lies 15% below the 16-lane count and 26% above the 8-lane
one, so ``LANES`` stays at 16. The value array holds 42% of the partition
(12,581 cells in the unit synthesis), most of it in the 16 products and the
accumulate loops. Flops are above the plan's 3,700 per partition because of
the alignment registers that let the V operand and the weight meet the drain
and ring-free times, and the per-lane copies of the shift amount.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan (cells)
     - Synthesis (cells)
     - Flops
     - Locked ceiling
   * - ``attn_head``
     - 26,000
     - 29,961
     - 4,445
     - 52,000
   * - ``attn_engine``, own
     - 15,000
     - 14,227
     - 3,629
     - 30,000

Floorplan
---------

The partition is sized from its cell area. Utilization is the standard-cell
area with taps, without fill, at global placement, over the core area less the
macros and their halos. At 52% the 4,416 um2 of cells and taps need 8,492 um2,
and the four ring macros with their 5 um halos block 4,555 um2, so the core is
13,049 um2. The outline's aspect follows from the top: two partitions side by
side with a 10 um channel, two rows of them and the spine must make a 1.2 to 1
die.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - ``attn_head`` die
     - 143.48 x 94.50
   * - ``attn_head`` core
     - 141.32 x 92.34
   * - ``attn_engine`` die
     - 301.27 x 251.37 (1.198 to 1)
   * - Spine
     - full width x 58.05
   * - Channel between partition columns
     - 9.95
   * - Keep-out
     - 14 x 14 at (113.51, 131.25) to (127.51, 145.25)

In the partition the four ring macros stand along the edge away from the
spine in two mirrored pairs. The K pair faces the score array and the V pair
the value array, with 16 um between the pin edges of each pair for the hold
buffers that fakeram inputs need. Every signal pin is on M5 on the spine
edge, because a mirrored copy can only meet the top's tracks on one vertical
layer, and ``core_clk`` is at the inner corner. ``u_head0`` is placed R0 in the
north-west, ``u_head1`` MY, ``u_head2`` MX and ``u_head3`` R180, so every pin
edge faces the spine and every clock pin is near its center.

In the spine the stream input and the query buffer are at the west end, the
sequencer and the bias table west of the keep-out, the normalizer east of it,
and the output buffer and output stage at the east end under ``u_head1``. The
input stream enters on the west edge, the output stream leaves on the north
edge over ``u_head1`` on M7, and the AHB, clock, reset and test pins are on the
south edge. The keep-out is a placement blockage and a routing blockage on M1
to M4, and its rows are cut, so no rail crosses it. Only M6 crosses it east to
west in the top's own layers.

Power grid
----------

- Partition: M1 and M2 rails, M5 and M6 straps, supply pins on M6.
- Top: the same in the spine, M7 straps over the whole die joined to the
  partitions' M6 pins, and M8 and M9 straps that model the SoC grid, fed at
  modelled bumps on M9.
- The static IR-drop budget of 3% per rail is shared out as 0.8% inside a
  partition and 2.2% in the top, because the drops of the two levels add.
- The SRAMs are analysed at 2.0 mW (256x64), 3.0 mW (64x256) and 1.0 mW
  (256x32). Sign-off adds each stated figure to the clock-pin energy and
  leakage that the SRAM's Liberty already gives (1.345 pJ an edge and
  0.13 mW for the 256x64), so a 256x64 counts at about 4.65 mW and the
  power and IR figures are conservative by the difference.
- LVT is the default, SLVT only on paths that need it (at most 25% of cells).
  After routing, a leakage stage swaps LVT cells to RVT where slack allows
  (see Leakage).

Leakage
-------

The leakage stage runs on each level's routed database after the ECO stage
and before fill. It swaps LVT cells to RVT, and SLVT cells that no longer
need it to LVT, in place, so no net is routed again. Cells are taken in the
order of leakage saved per picosecond of slack lost, timed with the
extracted parasitics and the sign-off derates, and the stage stops once the
standard cells' leakage at TT and at SS is at most 45% of its input's, which
leaves a margin against half of release 1.0's. Swaps go in batches of
1,500; a batch with a miss that its own paths do not explain is sent back
half at a time, and once the candidates are used up the cells so sent back
are tried again in batches of 150.

A swap is refused when it would leave:

- any endpoint's setup slack at SS below +20 ps in either mode,
- any endpoint's hold slack at FF below +5 ps in either mode, or lower one
  already under it,
- any pin within 10% of its slew or capacitance limit.

The +20 ps floor keeps 5 ps over the +15 ps goal for correlation with
sign-off. Clock-network cells (every cell that drives a clock net, and every
combinational cell on one, which takes in the tree builder's dummy loads),
the stream port flops, port buffers, the
``m_axis_tready`` enable tree, the channel repeaters, the drivers of
``scan_en``, the resets and other high-fanout nets, and the spare cells keep
their flavour, so that the trees, the skew and the ECO's port margins do not
move. Hold cells are RVT when they are inserted.

Spare cells
-----------

Each level carries spare cells for metal-only fixes, about 1% of its
instances, in clusters of ten LVT cells placed after scan stitching.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count in a cluster
   * - ``INVx2``
     - 2
   * - ``BUFx2``
     - 2
   * - ``NAND2xp5``, ``NOR2xp33``
     - 1 each
   * - ``AOI22xp5``, ``OAI22xp5``
     - 1 each
   * - ``AO22x1``, a 2-input mux with one of the inverters on its select
     - 1
   * - ``SDFHx1``
     - 1
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each

Every input is tied to the cluster's tie cells and every output is open.
The spare flop's clock is tied low and it is on no chain. The clusters are
spread over the placeable rows so that every logic cell has one within
25 um, and none stands in a macro halo or the keep-out. The clusters are
laid out after global placement; after its timing repair the global-route
stage adds a cluster near any cell that the tree or the repairs placed
beyond the reach, before legalization and routing. At the top a small
cluster of buffers and inverters stands in the center channel's rows at each
mouth, with one more up each side, for the port runs. The spares are LVT,
because a metal-only fix cannot change an implant and an RVT NAND2 costs
about 14 ps more at SS. The combinational spares are ``dont_touch``. The
spare flops are not, because a ``dont_touch`` flop stops the tree builder,
and no repair step touches a cell with no path through it.

A metal-only fix takes the nearest cluster, lifts the tie from the inputs
it needs, connects them and the output by new metal, and reroutes only the
nets that it touches. Sign-off's ``frozen`` check with ``base_layers`` then
shows that the base layers are unchanged.

RTL freeze
----------

The RTL is frozen from commit d233155, with ``LANES`` = 16. The die follows
from the utilization rule and the spine: 301.27 x 251.37 um (75,730 um2) since
synthesis maps each element of a register array to flops of its own, a
change of the synthesis script alone that took 0.32 um off the width
(301.59 x 251.37 um before).
After the freeze an RTL change needs a reason from a report, a review or a
failing test.
