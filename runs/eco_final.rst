eco1: the I/O ECO revision on the signed base
==============================================

``make eco-final`` (``flow/io_eco.tcl``, STEP=final, flow of commit
357d3d8) on the signed database of run ``route6`` and the unchanged
partition of ``route4``, with the revision's budgets (``s_axis_`` 52%,
``m_axis_`` 50%, AHB-Lite 45%). It moved the 259 ``m_axis_`` pins to the
east edge within the spine (96.66 to 154.71 um), on M4 and M6 every
0.201 um, bit 0 at the south end because the output register's bits rise
in angle with the bit index from the middle of the pin column.

Slack per port group, setup at SS and hold at FF, from the stage's own
timing (placement estimates with the pins moved; global-route estimates
after the edits):

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - Setup, pins moved (ps)
     - Setup, after the edits (ps)
     - Hold, after the edits (ps)
   * - s_axis in
     - 258
     - +50.0
     - +50.0
     - +24.4
   * - s_axis out
     - 1
     - +213.4
     - +213.4
     - +106.7
   * - m_axis in (``m_axis_tready``)
     - 1
     - -377.4
     - +71.7
     - +30.5
   * - m_axis out
     - 258
     - +219.1
     - +219.1
     - +67.5
   * - ahb in
     - 60
     - +596.9
     - +596.9
     - +86.7
   * - ahb out
     - 34
     - +988.1
     - +988.1
     - +119.6

The one path that the ECO had to speed up was ``m_axis_tready`` to the
output stage's enable: at the east pin, its base chain (a buffer at the
north pin and three BUFx4 repeaters down the center channel) would have
run 150 um west to the channel and back. The chain's cells moved instead,
the first to the pin, resized to BUFx6f, the others on the line from the
pin to the two loads (``m_axis_tready: 4 chain cells from the pin (298.1,
151.6) toward its 2 loads at (284.0, 145.3) um``). No output needed a
buffer (``outputs: 0 buffers added``). Edits: 0 cells added, 1 resized,
3 moved; 263 nets routed again; detailed route 0 violations.

Sign-off, ``signoff run signoff/attn_engine_eco.toml`` (frozen start: the
base's ``final.odb``)::

    SIGNOFF PASS attn_engine_eco: 31 passed; not applicable: antenna, faults, record
    frozen: ports, logic, clock_tree, outline, pins, pin_order, layer/M8, layer/M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=1 cells_moved=4 nets_rerouted=269
             setup_slack_ns=0.031297 hold_slack_ns=0.002241 (func, ECO budgets)
             setup_slack_shift_SS_ns=0.159619 power_mw=142.97 ir_drop_pct=1.636

The frozen check counts the resized first cell as moved too (4 moved, of
which 1 resized). Own checks (``make eco-check``): instance budget 5 of at
most 1,996 (10% of the base top's instances), the SDC budgets (52%, 50%,
45%), the east pins and their order, and flat timing of the revision with
the partitions (func: setup +18.8 ps at SS, hold +2.2 ps at FF; shift:
+159.6 ps, +2.2 ps), all PASS.

Layout: ``runs/eco1_attn_engine_eco.png`` (the east pins at the right edge
of the spine).
