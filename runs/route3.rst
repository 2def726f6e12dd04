Top routed: north outputs under their pins, straight M7 guides
==============================================================

``attn_engine`` was rebuilt from synthesis to GDS at 8 threads on the
partition's ``route2`` views (LEF, and Liberty written one corner per
session from an SDC without a driving cell).

Placement
---------

``route1`` had left the output registers clustered at x 203-249 um while
their north pins spread from 160 to 295 um. The north pins now stand over
the spine between the center channel and the output buffer's halo
(176-247 um), and ``place.tcl`` puts each north output's register, or its
last gate, straight below its pin in the spine's top six rows before global
placement. After legalization the registers sit within 1.4 um of their
pins in x (0.5 um on average). Setup after placement was +54.6 ps at SS with
ideal clocks.

Clock tree and hold
-------------------

Mean register latency at SS was 385 ps for core_clk. Hold before repair at
FF, functional mode, as the new summary in the tree stage counts it::

    hold misses at FF before repair: 1597 endpoints
      scan_input        304, worst  -65.5 ps, total   -4172.4 ps
      flop_data         773, worst  -31.2 ps, total  -16540.4 ps
      macro_or_other    520, worst  -76.3 ps, total  -30931.8 ps

The SRAM data inputs (the macros' 50 ps hold) and the stream input
registers behind zero minimum input delay make most of it. With buffers
alone, repair stopped at its limit::

    [INFO RSZ-0032] Inserted 7392 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With the kit's HB delay cells freed for hold repair, 3,347 buffers sufficed:
setup +26.0 ps at SS and hold -0.8 ps at FF after repair.

Global route
------------

The global router reported 3,158 overflow (M7 1,133, M6 840, M2 462, M4
365). Every vertical overflow entry over ``u_head1`` reads ``capacity:0``,
and M7's original resource (602,992) is about the die's share outside the
four partitions: the router gives M7 no capacity over a hardened partition,
although the top owns M7 there and its tracks are free. It therefore sent
the ``m_axis`` nets sideways on M2, M3 and M6 over ``u_head1``. Setup after
repair was -80.4 ps at SS (``u_head1/scan_out[3]`` to ``scan_out[7]``).

Detailed route, first try
-------------------------

Detailed routing on those guides went 8,208, 2,625, 1,230, 546, 453, 431,
408, 389, 370, 349, 312 violations in eleven passes and was stopped. At the
fifth pass all 431 lay over ``u_head1``: M6 shorts (281), M6 spacing (84),
V6 cut spacing (37) and M7 (29), between ``m_axis_tdata`` nets and VDD, VSS
and the partition's obstruction.

Fix: ``global_route.tcl`` gives each north output net new guides, one M7
column from its pin across the partition and a box on M1-M7 over the cells
it joins in the spine (``flow/straight_guides.tcl``).

Detailed route, second try
--------------------------

5,340, 848, 461, 2, 0 violations: routed clean in 28 minutes. No antenna
rules apply (the kit states none).

ECO stage
---------

Extracted, the routed top read::

    routed, extracted, scan enable 0, ss: setup WNS -37.3 ps, TNS -75.1 ps, hold WNS 23.4 ps
    routed, extracted, scan enable 0, ff: setup WNS 162.7 ps, hold WNS -4.0 ps, TNS -11.1 ps
    routed, extracted, scan enable 1, ss: setup WNS 36.6 ps, hold WNS 23.8 ps
    routed, extracted, scan enable 1, ff: setup WNS 459.7 ps, hold WNS 5.4 ps

The misses are three ``scan_out`` ports in functional mode (the partition's
clock-to-scan_out arc of about 500 ps plus an unbuffered M7 run of about
100 um over the south partitions) and five query-buffer data inputs at FF
(-4.0 ps). The first ECO, with resizing and hold buffers, routed the changed
nets again and stopped in the router (``Error: checkConnectivity break, net
ahb_haddr[2]``); on the partition the same recipe ended in a segmentation
fault. A second, with threshold-flavour swaps only, stopped in
``repair_timing`` (signal 11). The stage now makes only in-place flavour
swaps for hold, which found no cell to swap, so the misses stand on the
pending list. Extraction in the ECO session had also dropped the router's
patches from the database it wrote (7,701 M2 minimum-area markers in
sign-off's routing check); it now runs in a session of its own.

Own checks on this database
---------------------------

- Scan shift: all 21 chains pass (20 in core_clk, one of 81 flops in
  fabric_clk), ``SCAN SHIFT PASS attn_engine``.
- Flat timing (both netlists, SPEF per copy, on the signed database): func
  SS setup -21.3 ps on a scan path from the top into
  ``u_head2/u_softmax.delay_weight[5][9]_reg/SI``, which the hierarchical
  view keeps inside the partition's port budget; func FF hold -4.0 ps on
  the query-buffer inputs that sign-off also finds; shift SS setup +52.3 ps,
  shift FF hold -4.0 ps; hold inside the partitions +10.5 ps flat. The
  script fails on those misses and on reset-path endpoints that it counts
  as unconstrained (``u_core_reset_sync.stage1_reg/D`` in func, seven reset
  registers more in shift), which the SDC leaves untimed on purpose and the
  script does not yet exempt.

Sign-off
--------

The first full run on this database found the partition copies away from
their places in the GDS (``lvs``: ``u_head1 (attn_head) is not at its place
in the GDS``): KLayout's DEF reader had turned the mirrored and rotated
copies about their DEF location while the block's cell was still empty.
``flow/stream.py`` now moves each copy back, and the next full run gave::

    SIGNOFF FAIL attn_engine (not signed off): 25 passed; failed: ir, slack,
    clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

with ``lvs``, ``drc`` (0 beyond 75,841 stock markers, on 162 of 806
windows), ``routing``, ``crossings``, ``rtl``, ``equiv``, ``gatesim``,
``levels`` and ``power`` (143.0 mW) passing. The misses, each now on
``signoff/pending`` with its figure and cause:

- ``slack``: output setup -30.0 ps at SS on three ``scan_out`` ports; hold
  -4.0 ps at FF on five query-buffer data inputs, in both modes.
- ``clocks``: port skew 72.2 ps at SS against 53.6 ps, six of 788 port
  registers, led by the partition reset registers ``head_rst_n[*]``.
- ``electrical``: 106 pins over the 320 ps slew limit at SS, worst 847 ps on
  ``ahb_haddr[6]``, the south-edge ports' unbuffered M7 runs over the
  partitions.
- ``ir``: 2.26% on VDD against 2.2%, over ``u_head1``.
- ``record``: the top had no row in ``runs/signoff.csv``; the closing run
  takes ``--record``.

The closing run, ``signoff run signoff/attn_engine.toml --record`` with
those rows pending, gave::

    SIGNOFF OPEN attn_engine (not signed off): 25 passed; open: ir, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
