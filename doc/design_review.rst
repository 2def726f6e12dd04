Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added five cases (R2-1 to R2-5). Every finding below gives
its failing case, its severity (S serious, m minor), the fix or the reason for
none, and the test or run that covers it. Bench runs are those of
``tb/attn_engine_tb.sv`` (selected by ``+test=``), model tests are in
``model/tests/test_model.py``, and flow checks are in ``scripts/``.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 26

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - S
     - A maximum kept with its fraction can only be followed by whole-bit
       shifts. Key 0 at 3.0 with v = 100 and key 1 at 3.5 with v = 0 give
       50 instead of 41.4.
     - The maximum is a whole number (the ceiling of the score in base-2
       units), the weight ``2^(s - M)`` is at most 1 from a 32-entry table,
       and the accumulators fit 24 bits.
     - Model tests against floating-point softmax (2 LSB); bench run
       ``numerics`` with the ``rises`` case.
   * - DR-2
     - S
     - With ``m_axis_tready`` reaching only a flop, the output register
       repeats or drops a beat. ``ahb_hreadyout`` must answer IDLE with zero
       wait.
     - The rule that ports go straight to flops holds for data bits.
       ``m_axis_tready`` drives the output register's enable, and
       ``ahb_hreadyout`` is registered.
     - Bench run ``stalls``; port timing at the budgets.
   * - DR-3
     - S
     - A drain ready registered on both sides of the boundary acts two
       cycles late, and three beats overrun the normalizer.
     - Drain by row request: 17 beats back to back, sum first, requested only
       when the normalizer can take the row.
     - Bench run ``stalls`` with a sink stall longer than a chunk.
   * - DR-4
     - S
     - With 12 lanes the slot is 3 cycles, the chunk takes 6,282 cycles
       against 5,867, and a read spans two SRAM rows.
     - ``LANES`` is 16 or 8 only.
     - Cell count at the first synthesis; ``chunk_cycles`` in run
       ``workload``.
   * - DR-5
     - S
     - After a reset of one side, a toggle handshake sees a phantom or a
       repeated access, depending on the parity of earlier accesses.
     - Each half is held in reset by its own reset or the synchronized copy
       of the other's, so both toggles restart at 0. An access outstanding
       at a core reset ends with ERROR.
     - Bench runs ``reset_core`` and ``reset_fabric``: a reset in every
       cycle of an access after even and odd access counts.
   * - DR-6
     - S
     - ``core_rst_n`` falls just after an edge with ``s_axis_tvalid`` high.
       The ready flop is still high at the next edge, so the source counts a
       beat that the engine drops.
     - Both stream handshakes are gated by the registered core reset, which
       now asserts on the clock (R2-3), so the gate acts in the same cycle as
       the internal reset.
     - Bench run ``reset_core``: a reset at each phase of a beat, beats
       counted at both ends.
   * - DR-7
     - S
     - A fabric reset synchronized by two flops keeps the slave in reset for
       two edges after HRESETn rises, and the first write is lost with OKAY.
     - ``ahb_hresetn`` is used directly, being synchronous to
       ``fabric_clk``. Only its copy into ``core_clk`` is synchronized.
     - Bench runs ``reset_fabric`` and ``reset_core``: an access in the first
       cycle after each reset ends.
   * - DR-8
     - S
     - A clock gate enabled by the load alone gives a stalled register no
       edge during a synchronous reset, so ``m_axis_tvalid`` keeps a stale 1.
     - Every clock gate's enable includes the reset.
     - Four-state reset simulation with a reset during a sink stall
       (``scripts/xprop_reset.py``); bench run ``reset_pass`` (a core reset
       in each cycle from the last slots of a pass through its drain);
       equivalence.
   * - DR-9
     - S
     - 52% utilization on the plan's base is 59% on the tools' base, so the
       flow and the check disagree.
     - Utilization is standard cells with taps, without fill, at global
       placement, over the core less macros and halos. The flow sets the
       core outline from it.
     - Floorplan check in CI (``scripts/check_floorplan.py``).
   * - DR-10
     - S
     - The locked cell ceilings are twice the plan, so the size check passes
       a partition of 78,000 cells.
     - None to the limit, which is a ceiling against runaway synthesis. The
       plan is held by the placed-cell count against 26,000 and 15,000.
     - README targets table, from the floorplan check.
   * - DR-11
     - m
     - A sink stall longer than a chunk lets a pass overwrite unsent output
       rows.
     - A pass starts only with four free output rows.
     - Bench run ``stalls``.
   * - DR-12
     - m
     - A zero weight lets an unwritten entry's X into the maximum, and the
       bias table is read before software writes it.
     - Masking by select on the score and the V operand, and the bias table
       cleared after a core reset.
     - Bench run ``numerics`` with ``masked_low``; gate-level simulation from
       random starts.
   * - DR-13
     - m
     - Restarting by a saturating shift leaves -1 in a negative accumulator.
     - The first valid key of a pass loads.
     - Model tests; bench run ``numerics`` with ``rises``.
   * - DR-14
     - m
     - One score stage (add, scale multiply, bias add) needs about 1.3 ns at
       SS.
     - Two or more stages. The score path is feed-forward.
     - Placed timing at SS.
   * - DR-15
     - m
     - Buses said to pass the keep-out on M5 to M7, but M5 and M7 are
       vertical. Only M6 crosses it east to west.
     - Most signals pass below it on M2 and M4 in the spine.
     - Global-route congestion map of the top.
   * - DR-16
     - m
     - The flop estimates were low.
     - Raised to about 3,700 per head and 3,200 in the top. Chains sized from
       them.
     - First synthesis.
   * - DR-17
     - m
     - Configuration read straight from fabric flops changes mid-pass on a
       fabric reset.
     - Configuration lives in ``core_clk``.
     - Bench run ``reset_fabric``: a fabric reset alone in mid-traffic.
   * - R2-1
     - S
     - A core reset after 100 beats of a chunk: the source sends the
       remaining 92, the engine sees TLAST at position 91, and every later
       chunk is shifted by 92 beats.
     - A chunk with an early TLAST is dropped and the next beat starts a new
       chunk. A chunk without TLAST on beat 191 is dropped and beats are
       discarded through the next TLAST. A dropped chunk does not advance
       the ring.
     - Model tests of the drop rules; bench runs ``malformed`` and
       ``reset_core``.
   * - R2-2
     - S
     - Bias writes accepted about 50 core cycles after a core reset are
       erased later by the 256-cycle clear.
     - ``BIAS`` accesses get ERROR until the clear has finished, a window
       stated in fabric cycles, with ``STATUS.INIT_BUSY`` to poll.
     - Bench run ``reset_core``: an accepted write after the reset persists.
   * - R2-3
     - S
     - The asynchronous assertion of the core reset drops
       ``s_axis_tready`` less than 200 ps before an edge, inside the source's
       40% budget.
     - The core reset asserts and releases through the synchronizer. The
       registered reset gates both handshakes, and the minimum reset length
       includes the synchronizer.
     - Port timing of ``s_axis_tready`` and ``m_axis_tvalid`` at sign-off;
       bench run ``reset_core``.
   * - R2-4
     - S
     - Masked keys with a zero-weight rule still set the maximum and add 512
       each to the sum. With 16 real keys clamped low, outputs are one eighth
       of their value.
     - A masked key has weight 0, does not update the maximum, and the first
       valid key loads the maximum, the sum and the accumulators.
     - Model test of 112 masked keys with low real scores; bench run
       ``numerics`` with ``masked_low``.
   * - R2-5
     - m
     - A score scale written while key 60 of a pass is scored mixes two
       scales in one softmax, and the model cannot predict the row.
     - Both scales are copied at a chunk's first pass and carried with its
       rows. ``BIAS`` accesses get ERROR while a chunk is active, with
       ``STATUS.CHUNK_ACTIVE`` to poll.
     - Bench run ``regs``: scale writes during a chunk.

First full pass
---------------

The first full pass (runs ``route2`` and ``route3``) was read against the
requirements, and the findings below (FP-1 to FP-15) changed the floorplan,
the constraints and the flow. The RTL stayed as frozen.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 26

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - FP-1
     - S
     - The south ports reached the spine on about 95 um of unbuffered M7
       over the south partitions: 106 pins over the 320 ps slew limit,
       worst 847 ps on ``ahb_haddr[6]``.
     - The bus, reset and test ports sit in the south mouth of the center
       channel on M3, M5 and M7, each with a buffer beside its pin and
       BUFx4 repeaters every 30 um up the channel (``flow/channel_ports.tcl``).
       The channel stays 9.95 um wide and holds only those cells, its taps
       and the clock trunks, in an exclusive region.
     - ``electrical`` passes in run ``route6`` (0 pins over 320 ps at any
       corner, ``runs/route6.rst``); pin-side lines of
       ``scripts/check_floorplan.py``.
   * - FP-2
     - S
     - ``m_axis_tready`` had the same unbuffered M7 run over ``u_head1``.
     - Its pin is in the north mouth of the channel, with the same chain
       down to the spine.
     - ``electrical`` in run ``route6``; the ECO revision moves the chain
       to the east pin (``runs/eco_final.rst``).
   * - FP-3
     - S
     - A scan path through a partition pin had half a period inside the
       partition and the top's 40% in series: ``scan_out[7]`` missed by
       30 ps, flat timing by 21.3 ps.
     - Each partition chain starts and ends on a flop placed inside its pin
       (``flow/scan_stitch.tcl``), and the partition's SDC and sign-off
       budgets give its scan ports 75% outside in both modes. The partition
       was hardened again.
     - ``slack`` in runs ``route4`` and ``route6`` (``scan_out[7]``
       +133.9 ps at SS); flat timing on ``route6`` (func SS +17.1 ps).
   * - FP-4
     - S
     - ``scan_en`` was held by case analysis in both modes, so its tree
       was never timed.
     - Shift mode times it as an input with the scan budget at both levels,
       and hold repair frees it with a zero minimum delay.
     - ``slack`` and ``electrical`` in shift mode, runs ``route4`` and
       ``route6``.
   * - FP-5
     - S
     - Hold at five query-buffer inputs went from -0.8 ps at the tree to
       -4.0 ps at sign-off, and the top needed 3,347 hold buffers.
     - The SRAM clocks are tapped 40 ps ahead of the registers' mean, and
       hold repair at the tree widens its margin at SRAM and partition
       clock pins by the shift that ``scripts/hold_shift.tcl`` measured
       (99th percentile 28 ps at SRAM inputs, 11 ps at partition inputs).
     - ``slack`` hold at FF in run ``route6`` (+2.2 ps; 2,113 hold buffers
       at the tree, 789 at global route, 27 in the ECO stage); flat timing
       hold +2.2 ps.
   * - FP-6
     - S
     - The post-route ECO stage could only swap flavours: resizing with
       reroute stopped in the router, and ``repair_timing`` crashed on the
       extracted top.
     - ``flow/eco.tcl`` edits from its own timing reports (``replace_cell``,
       ``insert_buffer`` with delay cells), opens ``global_route
       -start_incremental`` before any edit, which cures the crash, clears
       the clock nets' non-default rules that stalled the router, and routes
       the touched nets again.
     - ``runs/eco_stage.rst`` (the partition of the first pass); run
       ``route4`` passes through it unchanged; on the routed top of
       ``route6`` it repaired 49 hold endpoints, 19 slew pins and 3 far
       clock sinks in three rounds (``runs/route6.rst``).
   * - FP-7
     - S
     - The output register sat 54 to 125 um from the east edge behind the
       output buffer's halo.
     - The output stage stands at the spine's east end under north pins 3
       to 40 um from the east edge, and the ECO script is tried on the
       base through global route at the ECO's budgets.
     - ``runs/eco_trial.rst``; the ECO revision on the signed base
       (``runs/eco_final.rst``).
   * - FP-8
     - S
     - The signed partition was built by an older flow commit.
     - The partition is rebuilt and signed with the committed flow.
     - ``record`` in run ``route4``.
   * - FP-9
     - m
     - Port-register skew was 72.2 ps against 53.6 ps, led by
       ``head_rst_n[*]``.
     - Port registers more than 40 ps from their mean after the tree get a
       tap of their own where it brings them nearer; ``scripts/clock_report.tcl``
       reports skew and insertion per clock and level, flat too.
     - ``clocks`` in run ``route6`` (52.0 ps at SS against 53.6 ps); the
       clock report on ``route6`` (spread from the mean 37.1 ps).
   * - FP-10
     - m
     - The top read 2.26% of drop against 2.2%, and the pending row
       claimed the partition's own drop was in it.
     - The ``ir`` report draws each partition's whole current at one node
       at its center, so the top's figure is the top grid only. M7 straps
       at 7.2 um instead of 10.8 um over the partitions read 1.77% on a
       trial of the new grid.
     - ``ir`` in run ``route6`` with the bump points (1.45% VDD, 1.64% VSS);
       FP-13.
   * - FP-11
     - m
     - Flat timing counted reset endpoints that the SDC bounds on purpose
       as unconstrained.
     - It classes them as the SDC does and still fails on a real
       unconstrained endpoint.
     - ``tests/cases/flat_timing_unbounded_reset.patch``.
   * - FP-12
     - m
     - The README gave the cell ceiling as 1.5 times the plan.
     - The ceiling is twice the plan, and the plan's size is the measured
       one with ``LANES`` = 16.
     - README targets table.
   * - FP-13
     - S
     - The top's sign-off configuration had no feed points, so its ``ir``
       check fed each rail over its whole M9 straps, not at the SoC's
       bumps as the plan's Power section models them; with bump points
       the first grid's estimate read 2.79% to 4.41%.
     - The bumps are feed points (``signoff/attn_engine.sources.toml``,
       generated from the grid), and M8 and M9 model the SoC's top mesh at
       2.0 um straps every 6 um; the hand-off note states both.
     - ``runs/ir_grid.rst``; ``ir`` in run ``route6``.
   * - FP-14
     - S
     - On the routed top, 19 pins were over the slew limit at SS and one
       reset register's clock read 75.4 ps at TT, 99 um from its leaf
       buffer; the ECO stage repaired timing only.
     - The ECO stage repairs slew (a larger driver, else a buffer) and
       buffers clock sinks beyond 80 um of their leaf driver.
     - ``electrical`` and ``clocks`` in run ``route6``.
   * - FP-15
     - S
     - From a clean checkout, the top's ECO stage stopped in its third
       round (ODB-0269): the global router keeps a pointer to the
       congestion report's file name, not a copy, and an incremental route
       takes the name that was set when it was started, so a round wrote
       its report under the freed bytes of the round before, which then
       held a slash.
     - Each round's report name is kept for the whole session and set
       before ``global_route -start_incremental`` (``flow/eco.tcl``); a
       report written under another name is still found by its content
       and counted in the log.
     - Run ``release1`` (``runs/release1.rst``): the three rounds write
       their reports under their names, move none, and give the signed
       ``eco.odb`` and ``final.odb`` byte for byte.

Release 1.0 reading and release 1.1
-----------------------------------

R-1 to R-5 come from a reading of release 1.0 as landed, and RR-1 to RR-7
from a reading of the requirements and of the plan for release 1.1 (spare
cells, leakage recovery and hand-off corrections), checked against the
kit's Liberty. Runs named here are recorded in ``runs/``; ``release11c`` is
the release 1.1 build, from a clean checkout, and ``release11`` and
``release11b`` the candidate build before it.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 26

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R-1
     - S
     - The hand-off SDC sourced the sign-off command's procedure file and
       referred every port budget to the mean clock arrival measured inside
       the block, so an SoC timer could not read it.
     - A plain SDC per revision and mode (``scripts/handoff_sdc.tcl``),
       with the measured arrivals and the derates written in as numbers.
     - ``make handoff-check`` (``sta`` on the hand-off views alone, within
       1 ps of sign-off's WNS and output-port slacks) and ``rebuilt``, run
       ``release11c``; its bad input ``tests/cases/handoff_clock_source.sed``.
   * - R-2
     - S
     - The Liberty views had no supply pins, port limits, leakage or
       shift-mode timing.
     - ``scripts/handoff_liberty.py`` adds supply pins, the signed input
       slew and output load as limits, and leakage per corner; shift-mode
       views per corner.
     - ``checks-negative-handoff``: an SoC driver and load beyond the limits
       (``tests/cases/handoff_soc_overload.sdc``) are reported, the signed
       ones are not; ``rebuilt``.
   * - R-3
     - m
     - The SRAMs were given as 18.6 mW "at their stated figures", but
       sign-off adds the stated figure to the Liberty's clock-pin energy
       and leakage, about 4.65 mW for each 256x64.
     - The specification, README, hand-off note and IR record say how
       sign-off counts the SRAMs and that power and IR are conservative by
       that much.
     - Text of those documents.
   * - R-4
     - m
     - Port-register skew at the top was 52.0 ps against 53.6 ps, because
       the ECO stage buffered ``head_rst_n[0]_reg``, 99 um from its leaf.
     - The tree stage gives every clock sink beyond 80 um of its leaf a
       buffer of its own, aimed at the port mean for a port register, and
       feeds it from the branch net with a pin nearest to it, judged by the
       arrival at that pin plus the buffer's own stage (a macro's tap net
       may serve). ``head_rst_n[0]_reg`` is now fed from a net 9.6 um away
       (352.2 ps by the placement estimate against a mean of 377.1 ps),
       where the driver-only choice had fed it over 133 um of leaf wire
       and left it 71.7 ps late once routed. The ECO stage finds no port
       register beyond the tolerance and adds no clock buffer.
     - ``clocks`` and ``scripts/clock_report.tcl`` in run ``release11c``;
       the ECO stage's log of that run (0 port registers beyond 40 ps).
   * - R-5
     - m
     - The global-route stage passed a temporary report name to the end
       of an incremental route.
     - The name is kept in a variable for the session and set before
       ``-start_incremental``.
     - Runs ``release11`` and ``release11c`` (the stage's log counts
       reports moved from other names).
   * - RR-1
     - S
     - Swapping by setup slack reaches first the short paths that hold
       repair fixed, and an RVT capture flop needs 2.7 to 4.6 ps more hold.
     - Clock-network cells keep their flavour; the leakage stage times hold
       at FF in both modes and refuses a swap that leaves an endpoint under
       +5 ps.
     - ``slack`` at every level after the stage; the stage's log of
       refused swaps, run ``release11c`` (``runs/leakage2.rst``).
   * - RR-2
     - S
     - An RVT driver's transition is about 22% slower, and the nets with
       most slack are the high-fanout ones.
     - Slew and capacitance checked after each batch with a 10% margin;
       drivers of ``scan_en``, resets and nets of 32 loads or more keep
       their flavour.
     - ``electrical`` at every corner in both modes, run ``release11c``.
   * - RR-3
     - S
     - An implant cannot change in a metal-only fix, and an RVT spare NAND2
       costs about 14 ps more than LVT.
     - Spares are LVT; the stage takes cells by leakage saved per ps lost
       and stops at 45% of its input.
     - The stage's record of endpoints by slack before and after
       (``runs/leakage1.rst``, ``runs/leakage2.rst``).
   * - RR-4
     - m
     - Port flops are the larger share of a port path, and the ECO's
       budgets are tighter than the base's.
     - The stream port flops, port buffers and the ``m_axis_tready``
       enable tree keep their flavour; the ECO trial runs again on the 1.1
       base.
     - The ECO trial and the ECO revision's sign-off, run ``release11c``.
   * - RR-5
     - m
     - A +20 ps floor against a +15 ps goal leaves 5 ps for correlation,
       and the SRAMs' 10% derate alone is about 22 ps.
     - The stage times with the extracted parasitics and the SDC's derates
       and is compared with sign-off on the worst endpoints.
     - The correlation tables in ``runs/leakage1.rst`` and
       ``runs/leakage2.rst``.
   * - RR-6
     - m
     - A plain SDC read with only the kit's Liberty leaves every partition
       path untimed at the top, and a budget against the clock source shifts
       every port slack by the mean arrival.
     - The partition's view is named in the read order, and the mean
       arrival is a number in the SDC.
     - As R-1.
   * - RR-7
     - m
     - Without spares in the center channel its repeaters lie up to about
       95 um from the nearest spare.
     - A cluster of buffers and inverters at each channel mouth and one
       more up each side.
     - The floorplan check's spare reach (25 um from every logic cell,
       channel repeaters included) and spare channel, run ``release11c``:
       the channel clusters pass; the top's reach fails on one repeater in
       the spine (26.6 um), see ``runs/release11c.rst``.

Release 1.1 reading and stepping A1
-----------------------------------

R-6 to R-9 come from a reading of release 1.1 as landed, and F-1 to F-4
from a reading of the RTL against the interface note for functional faults.
AR-1 to AR-5 come from a reading of the requirements and of the plan for
stepping A1 (a metal-only fix of ``STATUS`` after reset on A0's final top
database) with A0's hand-off netlist. Runs named here are recorded in
``runs/``; ``a1`` is the stepping's own record.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 26

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R-6
     - S
     - The README named releases by tags and told the reader to check one
       out, but the repository as delivered carries no tags.
     - Every document names a release by its commit.
     - A clean clone in which each named commit was checked out; the
       README's release section.
   * - R-7
     - m
     - The I/O ECO revision's flat timing read +10.3 ps setup at SS on
       ``u_stream_in.g_entry[1].u_gate.u_icg/ENA`` against sign-off's
       +20.0 ps.
     - The path was the same in both but for the input delay's reference
       pin: read flat, the SDC's mean clock arrival also averaged the four
       partition copies' registers, whose deeper tree moved it by about
       12 ps. Flat timing now takes the mean at the top's own registers, as
       sign-off and the hand-off SDC do (``scripts/timing_session.tcl``).
     - Flat timing of the ECO revision at SS: +20.0 ps, equal to sign-off
       (``runs/a1.rst``).
   * - R-8
     - S
     - Main's global-route stage had changed after release 1.1, so
       ``make signoff`` no longer rebuilt A0's base.
     - The change left the base flow; ``eco/a0_top.md5`` fingerprints A0's
       top (md5 of ``final.odb``, and of ``final.gds`` with its header
       dates zeroed), and the A1 target stops when its start differs.
     - The rebuilt top equal by md5 to run ``release11c``'s
       (``runs/a1.rst``); ``checks-negative-a1`` on a wrong fingerprint.
   * - R-9
     - m
     - The top's hold at FF was +2.5 ps after 341 normalizer endpoints came
       out of detailed routing under the ECO stage's margin.
     - Traced: the tree stage's fix of R-4 moved ``head_rst_n[0]_reg``'s
       tap off ``clknet_leaf_0_core_clk``, which also feeds the clock gates
       of ``g_hold[8..11]``. With that leaf lighter, global routing's
       estimate put the capture clock only 58.8 ps late (63.9 ps in the
       candidate), hold repair added about 100 fewer delay cells, and the
       routed skew (59.2 ps) then left those paths about 11 ps shorter.
       A1 routes its changed nets with every other net held.
     - A1's sign-off hold at FF in both modes (``runs/a1.rst``).
   * - F-1
     - S
     - ``init_busy`` reset to 0 and followed the clear a core cycle after
       the reset, while ``CORE_RESET`` and ``INIT_BUSY`` crossed by separate
       synchronizers, so ``STATUS`` could read 0x0 for one fabric cycle
       during the clear (about 43% of resets), and after the bus reset bits
       1 and 2 read 0 for two cycles.
     - Stepping A1 (``eco/a1_rtl.patch``): ``init_busy`` resets to 1,
       ``STATUS`` bit 1 is qualified by ``core_ready``, and the status
       synchronizers have no reset. A0's erratum and its workaround are in
       the interface note.
     - ``a1-erratum``: the A1 testbench's ``status_reset`` and
       ``status_bus_reset`` fail on A0's RTL (108 of 250 release phases)
       and pass on A1's; sign-off's ``bench`` and ``gatesim`` on A1's RTL
       and netlist; A1's ``equiv`` and ``frozen``.
   * - F-2
     - m
     - The fabric side must see ``core_ready`` fall no later than the
       acknowledge toggle that a core reset forces, and the constraints
       bound the reset path only with clock latency ignored.
     - The two-edge condition with clock latencies in the specification,
       measured on A0's routed top by ``scripts/reset_ack_order.tcl``:
       1,635 ps of margin at SS and 1,879 ps at FF, so no constraint is
       added.
     - ``reset_ack`` in ``make project-checks``, seen failing on
       ``tests/cases/reset_ack_slow_reset.sdc``.
   * - F-3
     - m
     - The interface note gave the core reset's latency as 2 to 3 edges
       and said a scale write was used from the next chunk whose first pass
       started after it.
     - The note gives the latency of each reset copy (3 or 4 edges at the
       stream ports and the core, 4 or 5 in the partitions) and the edge at
       which the sequencer copies the scales.
     - The A1 testbench's ``reset_latency`` case at the stream ports. The
       scale-write edge and the partitions' latency are internal, so no
       test of the testbench reaches them.
   * - F-4
     - m
     - A read of ``DROP_COUNT`` followed by a clearing write loses the drops
       that land between the two accesses.
     - Stated in the interface note; no change.
     - None (documentation).
   * - AR-1
     - S
     - The synchronizer flops have only a QN output, so moving D off the
       reset gate would invert bits 1 and 2.
     - Each reset gate stays in the path, its reset input tied to the
       nearest cluster's tie cell (``flow/a1_spares.tcl``).
     - A1's ``equiv``, and the A1 testbench on A1's netlist.
   * - AR-2
     - S
     - An incremental route moves neighbouring nets and clock trunks, which
       a metal-only stepping cannot repair.
     - The changed nets are routed alone with every other net held as
       special wiring and spliced in (``flow/a1_route.py``), which checks
       that no other net's wire changed.
     - A1's ``frozen`` (``nets_rerouted`` against the script's list) and
       hold at FF.
   * - AR-3
     - m
     - A one-cycle premise for the reset and acknowledge order would call
       for a minimum delay that the SDC's hold exception overrides, and
       ignoring clock latency hides the leaf skew.
     - The condition over two edges with clock latencies.
     - As F-2.
   * - AR-4
     - S
     - Nothing tied A1's start database to the released A0.
     - As R-8.
     - As R-8.
   * - AR-5
     - m
     - The four-state reset check required A0's ``ID``.
     - The check reads the stepping's ``ID`` from the RTL it simulates, and
       runs on A1's RTL too.
     - ``xprop_reset`` in ``make project-checks``.

``make signoff`` from a clean checkout
--------------------------------------

S-1 and S-2 come from a report of ``make signoff`` on a clean checkout of
commit 2a16db6, which ended with exit status 2 on two machines, and from
run ``clean27`` (``runs/clean27.rst``), which rebuilt that checkout here.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 26

   * - ID
     - Sev
     - Finding
     - Change
     - Evidence
   * - S-1
     - S
     - The floorplan check fails on the top's spare reach (26.6 um against
       25 um), a property of A0's placement that A1 keeps, so every clean
       build ended with exit status 2; the recipe stopped at that step, and
       the leakage report after it did not run.
     - ``scripts/misses.toml`` lists the miss with its figure, limit and
       reason. The floorplan check reports a listed item as MISS while its
       figure is no worse than listed and ends OPEN; a worse figure, a
       listed item that passes or is not reported, and any failure not
       listed still fail. The limit is unchanged. Every step of the recipe
       runs, and ``scripts/step_verdict.py`` gives each step's verdict and
       the recipe's (PASS, OPEN or FAIL).
     - ``checks-negative``: listed misses on bad inputs, and step logs with
       a missing exit status, a failed sign-off and a missing log; run
       ``clean27``.
   * - S-2
     - m
     - The recipe echoed each check's whole command line, bad inputs first,
       and the logs of the bad inputs (the partition's hand-off views with
       budgets counted from the clock source: -190.33 ps setup, FAIL) read
       like the design's results.
     - Each check prints one line when it starts, its failing lines and its
       verdict, and keeps its output in ``build/checks/project_CHECK.log``;
       the logs of bad inputs that print timing figures start with a
       ``BAD INPUT`` line.
     - Run ``clean27``'s output (``runs/clean27.rst``).
