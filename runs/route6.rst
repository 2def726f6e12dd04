route6: attn_engine on the channel-port floorplan, routed and signed
====================================================================

The top was built from synthesis by the committed flow in ``build/``, on
the partition of run ``route4`` (its views unchanged, ``runs/route4.rst``),
at 8 threads. Synthesis, floorplan, tree and global route gave the same
figures as trial ``trial5`` (``runs/route5.rst``); the grid differs in its
M8 and M9 straps (``runs/ir_grid.rst``).

Placement and tree::

    channel ports, bottom: 139 ports, 4 cells each at 2.2 32.2 62.2 92.2
    channel ports, top: 1 ports, 4 cells each at 249.2 219.2 189.2 159.2
    channel fence: 2 boxes, 1820 cells
    port registers: 877 checked, 15 of 15 beyond 40 ps of the mean kept a buffer of their own
    [INFO RSZ-0032] Inserted 2113 hold buffers.
    after repair, ss: setup WNS 14.5 ps, TNS 0.0 ps, hold WNS 17.6 ps, TNS 0.0 ps
    after repair, ff: setup WNS 255.1 ps, TNS 0.0 ps, hold WNS 7.7 ps, TNS 0.0 ps

``scripts/check_floorplan.py attn_engine`` on the placed database:
FLOORPLAN PASS (every south pin and ``m_axis_tready`` in a channel mouth,
channels 9.95 um wide, keep-out clear).

Global route: 3,025 overflow edges, every one on the detoured north
outputs (``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` are the only
nets that ``reports/congestion.rpt`` names), which then get straight M7
guides over ``u_head1``; repair added 789 hold buffers (hold -14.6 ps at FF
on route estimates, scan inputs of the input stream). Setup on global-route
estimates read -1,171.7 ps, all on those detoured outputs.

Detailed route: 29 min 18 s, 0 violations, 298,813 um of wire,
203,231 vias.

ECO stage (``flow/eco.tcl``) on the extracted routed database. Its first
build found 49 hold endpoints under its 2 ps margin (worst -15.9 ps at FF,
scan inputs of the output register) and repaired them in two rounds
(22 delay cells); sign-off then read::

    FAIL  clocks       slew/func/TT: 75.397 ps (at most 60), head_rst_n[0]_reg/CLK; 1 of 3631 pins over
    OPEN  electrical   slew/func/SS: 19 pins over; worst _12988_/Y 0.4293 ns (at most 0.32)
    FAIL  crossings    unlisted/shift: 136 crossings with no [[crossing]] entry

The 19 pins are long nets from the sequencer's bias and scale outputs and
from the normalizer, slow at SS only after extraction; the register sat
99 um from its leaf buffer, where the tree had put it; the crossings were
shift mode's reset-synchronizer bypass. The stage now also repairs slew
(the driver takes a larger size of its family, else a buffer halfway to
the loads) and gives every clock sink beyond 80 um of its leaf driver a
buffer halfway, and the reset crossings are judged in func mode with the
shift bypass listed on its reason. The stage's second build::

    eco: before, 49 hold and 0 setup endpoints under the margins (2 ps, 0 ps)
    eco: before, 19 pins over their slew limit, 3 clock sinks beyond 80 um of their leaf driver
    eco: round 1, added 4 BUFx4f_ASAP7_75t_L
    eco: round 1, added 3 BUFx12_ASAP7_75t_L
    eco: round 1, added 3 HB2xp67_ASAP7_75t_R
    eco: round 1, added 16 HB1xp67_ASAP7_75t_R
    eco: round 1, changed 15 cells to a larger size (INV, BUF, AO21)
    eco: after_round_1, 0 pins over their slew limit, 0 clock sinks beyond 80 um of their leaf driver
    eco: round 2, added 5 HB1xp67_ASAP7_75t_R
    eco: round 3, added 3 HB1xp67_ASAP7_75t_R
    eco: after_round_3, 0 hold and 0 setup endpoints under the margins (2 ps, 0 ps)
    eco: after_round_3, 0 pins over their slew limit, 0 clock sinks beyond 80 um of their leaf driver

In all, the stage added 34 cells and resized 15 in 2,638 s of three
rounds. Its last command, renaming the third round's checkpoint to
``eco.odb``, failed because ``flow/eco.tcl`` was edited while the stage
ran (OpenROAD reads the script as it goes) and was done by hand; the rounds
and their reports ran as committed in 7a075da and b2ee89f, whose stage
logic equals that of the later commit for a build that ends with no miss.
The clean-checkout run ``release1`` built this stage with the flow of
commit 9e6a618 and wrote the same ``eco.odb`` and ``final.odb`` byte for
byte (``runs/release1.rst``).

Sign-off, ``signoff run signoff/attn_engine.toml --record`` on this
database (flow of commit 357d3d8, the partition's sign-off of this session
present for ``levels`` and its power)::

    SIGNOFF PASS attn_engine: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... cell_area_um2=3073.2 wire_length_um=2.9888e+05 power_mw=142.98 period_ns=1.0718
             setup_slack_ns=0.031317 hold_slack_ns=0.002223

.. list-table::
   :header-rows: 1

   * - Figure
     - first routed top (``route3``)
     - ``route6``
   * - Setup at SS, func (shift)
     - -30.0 ps (scan_out ports)
     - +31.3 ps (+159.6 ps)
   * - Hold at FF, both modes
     - -4.0 ps
     - +2.2 ps
   * - Slew over 320 ps
     - 106 pins, worst 847 ps
     - 0 pins
   * - Port-register skew, core_clk, SS
     - 72.2 ps
     - 52.0 ps (limit 53.6 ps; led by ``head_rst_n[0]_reg``, which
       the ECO stage's clock buffer made 52 ps late)
   * - Clock slew at the registers, TT
     - not over
     - 39.5 ps (limit 60 ps)
   * - Static IR drop, VDD / VSS, bump points
     - 2.26% (fed over whole straps)
     - 1.45% / 1.64%, worst node at ``u_head2``
   * - Hold buffers
     - 3,347
     - 2,113 at the tree, 789 at global route, 27 in the ECO stage
   * - Placed cells
     - 20,222
     - 19,965
   * - Power on the workload (partitions at their own run's 30.9 mW)
     - 143.0 mW
     - 143.0 mW

Own checks on this database (``make project-checks``): FLOORPLAN PASS at
both levels with ``--final`` (SLVT 260 of 19,965 cells, 1.3%), SCAN SHIFT
PASS on all 21 chains of the top with the partitions and 4 of the
partition, XPROP RESET PASS.

Layout: ``runs/route6_attn_engine.png``.
