a1: stepping A1, a metal-only fix of STATUS after reset
=======================================================

Stepping A1 is the patch ``eco/a1_rtl.patch`` mapped onto spare cells of
A0's final top database: ``init_busy`` resets to 1, ``STATUS`` bit 1 is
``init_busy_now`` and ``core_ready``, the two status synchronizers lose
their reset, and ``ID`` reads 0x4154_0101. The partitions, the flow of the
base and every locked limit are unchanged. The figures below come from run
``release12`` (``runs/release12.rst``), whose A1 databases equal by md5 the
ones of the development run recorded here.

A0's fingerprint
----------------

A1 starts only from the A0 of release 1.1. ``eco/a0_top.md5`` holds the md5
of run ``release11c``'s ``build/attn_engine/final.odb`` and of its
``final.gds`` with the dates of the GDS headers zeroed
(``scripts/fingerprint.py``), and the A1 target stops when either differs::

    build/attn_engine/final.odb: f7111e3c647eb61e6f7805f083afd6ed, expected f7111e3c647eb61e6f7805f083afd6ed  PASS
    build/attn_engine/final.gds: e33b9547a26879a649b6b72006038f2d, expected e33b9547a26879a649b6b72006038f2d  PASS

The raw md5 of run ``release11c``'s ``final.gds`` is
fc091f54f1753b29908fddc39036f0d3. Two streams of one database differ in
the BGNLIB and BGNSTR dates alone, which KLayout sets to the time of the
run, so the raw file is not repeatable and the fingerprint leaves the dates
out. Every other stage of run ``release12`` (synthesis to ``final.odb`` at
both levels) came out equal by md5 to run ``release11c``, so no stage of the
base flow is unrepeatable.

The mapping
-----------

``flow/a1_spares.tcl`` checks every pin and net that it uses against A0's
netlist, then takes each gate from the nearest cluster with a free cell of
its kind (distance to the pins that the gate joins). No cell is added,
removed, moved, resized or swapped. The spares are ``dont_touch``, so the
flag is lifted for each reconnection and set again.

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cell
     - Connection
   * - ``init_busy`` resets to 1
     - ``spare_3_nand`` (NAND2)
     - ``rst_n`` NAND ``clearing_reg``'s QN into ``init_busy_reg``'s D;
       the old NOR2 (``_21926_``) keeps its inputs and drives nothing
   * - ``STATUS`` bit 1 qualified by ``core_ready``
     - ``spare_4_nand`` (NAND2), ``spare_4_inverter_0``
     - ``init_busy_now`` NAND ``core_ready`` (``_10431_``), inverted, into
       the read mux's AND4 (``_23688_``) in place of ``init_busy_now``
   * - ``ID`` bit 0 from 0 to 1
     - ``spare_4_mux`` (AO22)
     - the read mux's held-data term OR the load of ``ID`` (the net into
       ``_23585_``), into the B input of bit 0's AO21 (``_23677_``)
   * - status synchronizers without reset
     - ``spare_3_tie_high``, ``spare_3_tie_low``
     - each stage's reset gate stays in the path: stage 1's AND2 B input
       to TIEHI, stage 2's NOR2 B input to TIELO, for both synchronizers

The project's floorplan check is not run on A1: its spare checks (ties,
open outputs, ``dont_touch``) describe unused spares, which the used ones
no longer are, and every cell stands where A0 has it.

Four gates and four tie connections, from clusters ``spare_3`` (132, 109 um)
and ``spare_4`` (156, 109 um) beside the AHB registers. 232 of the top's
236 spare cells are left (the hand-off note gives them per cluster).
The changed nets are the 17 that gain or lose a pin: the logic nets
``rst_n``, ``_00393_``, ``_04017_``, ``_10431_``, ``_10434_``, ``_10475_``,
``_10492_``, ``_10550_``, ``_10557_``, the new nets ``a1_init_busy_next``,
``a1_status_busy_n``, ``a1_status_busy`` and ``a1_read_id``, and the tie
nets ``spare_3_high``, ``spare_3_low``, ``spare_4_high`` and
``spare_4_low``. ``_04017_`` is left with its driver only and keeps no
wire. Equivalence of the mapped database with the resynthesized patch was
proved before routing (sign-off's ``equiv``, 6 of 6).

Routing alone
-------------

``flow/a1_route.py`` writes the patched database as DEF, reads it into a
scratch session and turns every other signal net (20,578) into special
wiring of the same shapes, so that neither router moves it. Only the 17
changed nets are routed, then copied into the patched database opcode by
opcode, and the result is compared with its input net by net: every other
net's wire, the cells, fill, pins, blockages, rows and rules are unchanged.

The router's own checker does not apply M2 and M3 corner spacing against
special wiring, so the first round left three markers, each a new via
diagonally next to a held one, which the same checker finds with every net
regular::

    a1_route: marker Corner Spacing on M3 net:_01324_ net:rst_n at 130.122 124.498 um
    a1_route: marker Corner Spacing on M2 net:net4031 net:a1_init_busy_next at 132.436 109.134 um
    a1_route: marker Corner Spacing on M2 net:out_rdata\[250\] net:a1_status_busy_n at 156.160 108.936 um

With every net regular, the router cleared them by moving the three
neighbours (tried once on the spliced database), which a metal-only change
must not do. The script therefore puts a keep-out over each marker's own
shape in the scratch session and routes the changed nets again. The second
round had 0 router violations and 0 markers on changed nets::

    a1_route [  549.1 s] spacing check: 0 markers on changed nets, 40 between other nets
    a1_route: PASSED: 17 nets routed with no router violation, 20581 nets unchanged

The 40 other markers in the checked window are all between unchanged nets,
and the same check on A0's ``final.odb`` gives the same 40; sign-off's
``routing`` passes on both. Each round takes about 8 minutes on 8 threads,
almost all of it pin access for the whole design.

Sign-off
--------

``signoff run signoff/attn_engine_a1.toml`` on the development databases
passed every check but ``rebuilt`` and ``record``, which need the committed
hand-off views and a recorded row; run ``release12`` gives the release
verdict. ``frozen``, 8 of 8 items with 0 changes (ports, base_layers, pins,
pin_order, outline, clock_tree, M8, M9):

.. list-table::
   :header-rows: 1

   * - Figure
     - A1
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 17, the script's list
   * - Setup WNS, func, SS
     - +20.0 ps (A0 +20.0)
   * - Hold WNS, func and shift, FF
     - +2.5 ps and +2.5 ps (A0 the same, on the same endpoint)
   * - Shift setup WNS, SS
     - +22.3 ps (A0 +22.5)
   * - Port-register skew, func, SS
     - 25.8 ps (A0 25.8)
   * - Power, workload
     - 141.40 mW (A0 141.40)
   * - IR drop
     - 1.62% (A0 1.62%)
   * - Mutants (A1 testbench on A1's RTL)
     - 96.7%, control 75.0%; the six survivors of A0's draw

Hold at FF was the risk of this change (design review R-9 and AR-2), since
A0 has +2.5 ps. With every other wire held, hold at FF is the same as A0's
in both modes, to the femtosecond that sign-off prints, on the same
endpoint (``u_stream_out.port_data[195]_reg/SI``).

Testbench
---------

The A1 testbench is ``eco/a1_tb.patch`` on A0's testbench, chained onto
three base runs (``+then=``) so that the run list stays at twelve.
``make a1-erratum`` runs its new tests on A0's RTL, where they must fail
with the erratum's lines; ``build/attn_engine_a1/erratum.log`` keeps them::

    ERROR: release 2 (20 ps after fabric_clk, 858 ps after core_clk): STATUS read 0 2.0 cycles after core_rst_n rose, then INIT_BUSY read 1 104 times
    ERROR: release 2 (20 ps after fabric_clk, 858 ps after core_clk): BIAS write 4.0 cycles after core_rst_n rose, in the cycle after STATUS read 0, got ERROR
    status_reset: 250 release phases tried (10 ps steps over 2.5 ns of fabric_clk, 3 phases of core_clk), 108 saw STATUS read 0 during the bias clear
    ERROR: bus reset in mid-clear: STATUS in fabric cycle 1 after ahb_hresetn rose: read of 0x004 returned 00000000, expected 00000002
    ERROR: bus reset with a chunk active: STATUS in fabric cycle 1 after ahb_hresetn rose: read of 0x004 returned 00000000, expected 00000004
    A0 ERRATUM PASS

108 of 250 phases (43%) show the fault on A0, as the plan estimated. On
A1's RTL the same tests pass with 0 of 250, and ``checks-negative-a1``
sees the erratum check fail there. Sign-off's ``bench`` passes 16 of 16
items on A1's RTL, and ``gatesim`` 24 of 24 on A1's netlist.

Not checked by the A1 testbench: the edge at which a scale write is taken
and the partitions' reset latency (both internal; the testbench reaches
only the ports).

Sign-off's mutant draw on A1's RTL left six survivors, the same draw
numbers and mutations as A0's (top 11, 92, 95, 96, 98 and 102), none of them
in the changed logic. Each one's argument is in ``runs/mutants.rst``; they
stay listed as survivors.

Reset and acknowledge order (F-2)
---------------------------------

``scripts/reset_ack_order.tcl`` on A0's routed top, one corner a run, with
the condition of the specification (section Reset and acknowledge order)::

    reset and acknowledge order ss: PASS
    reset and acknowledge order ff: PASS

The margin is 1,635.2 ps at SS and 1,878.5 ps at FF with the acknowledge
path taken as 0, and 1,000.9 ps and 1,030.3 ps with the reset path at its
SDC bound, so the existing ``set_max_delay`` on ``rst_n_reg`` is enough and
A1 adds no constraint. It is not a second erratum.

Flat timing of the I/O ECO revision (R-7)
-----------------------------------------

The project's flat timing read +10.3 ps on
``u_stream_in.g_entry[1].u_gate.u_icg/ENA`` where sign-off read +20.0 ps.
Both report the same data path, capture clock, gating setup (59.22 ps),
derates and parasitics, and differ only in the input delay's reference:
sign-off's ``u_load_bus.g_side[0].data[254]_reg/CLK`` at 354.24 ps,
flat timing's ``u_head3/u_score.product[0][6]_reg/CLK`` at 366.24 ps. Read
flat, the SDC's mean-arrival procedure also averaged the partition copies'
registers. ``scripts/timing_session.tcl`` now gives that procedure the top's
own registers only, as sign-off and the hand-off SDC take them, and fails
the session if the procedure no longer asks for them:

.. list-table::
   :header-rows: 1

   * - Flat run
     - Before
     - After
     - Sign-off
   * - ECO revision, func, SS setup
     - +10.3 ps
     - +20.0 ps
     - +20.03 ps
   * - ECO revision, func, FF setup
     - +205.5 ps
     - +215.3 ps
     - +215.33 ps
   * - ECO revision, FF hold
     - +1.7 ps
     - +1.7 ps
     - +1.67 ps

The fix works through the procedure's own name lookup, so it depends on
how the procedure finds its registers. A guard in the session fails when
the SDC takes a mean arrival without asking for them, and
``tests/cases/flat_timing_no_mean.sed`` (budgets set against the clock
source) is seen failing it before the flat timing runs. After the fix, flat
timing of A0 gives func +20.0 ps setup at SS and +2.5 ps hold at FF, and
shift +22.5 ps and +2.5 ps, each equal to sign-off.

Hold of the normalizer endpoints (R-9)
--------------------------------------

Compared on the 384 D and SI pins of ``u_normalizer.g_hold[8..11]``, at FF,
the candidate build of release 1.1 (run ``release11``) against A0:

.. list-table::
   :header-rows: 1

   * - Mean per pin (ps)
     - Candidate, global route
     - Candidate, routed
     - A0, global route
     - A0, routed
   * - Hold slack, worst
     - -0.8
     - +4.8
     - -4.7
     - -11.9
   * - Pins under 2 ps
     - 2
     - 0
     - 113
     - 152
   * - Capture clock minus launch clock
     - 63.9
     - 56.5
     - 58.8
     - 59.2
   * - Data delay
     - 83.6
     - 81.0
     - 72.3
     - 70.1

The tree stage's fix of R-4 moved ``head_rst_n[0]_reg``'s own tap from
``clknet_leaf_0_core_clk``, which also feeds the clock gates of
``g_hold[8..11]``, to ``clknet_macro_6``; that leaf's routed load fell from
36.9 fF to 10.0 fF. In the candidate, global routing's estimate put the
capture clock late (63.9 ps), hold repair padded these paths (753 delay
cells against 653 in A0), and routing then took 7.4 ps of skew away, which
left margin. In A0 the estimate was already close to the routed skew, the
paths were padded about 11 ps less, and routing left them under the
margin for the ECO stage to repair. Not established: why the repair's own
report (+9.0 ps) fell to -4.7 ps after legalization and the incremental
route; only the 384 pins above were compared, not all 341 endpoints.
