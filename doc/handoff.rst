Mascoutah-ATTN hand-off
=======================

Mascoutah-ATTN is delivered to chip integration as one hard block,
``attn_engine``, in two revisions. Both contain four placed copies of the
hardened partition ``attn_head``, have the same ports and registers, and are
built in ASAP7 for a 933 MHz ``core_clk`` (1071.8 ps) and a 400 MHz
``fabric_clk``. What is seen at the ports is specified in the note
Mascoutah-ATTN interface, and the design itself in the Mascoutah-ATTN
specification.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Level (build and sign-off name)
     - Stepping
     - Output stream edge
     - Stream budgets (input, output stream)
   * - Base
     - ``attn_engine``
     - A0
     - north
     - 40%, 40%
   * - Stepping A1
     - ``attn_engine_a1``
     - A1
     - north
     - 40%, 40%
   * - I/O ECO
     - ``attn_engine_eco``
     - a later stepping, with A0's function
     - east
     - 52%, 50%

In a later stepping the NPU vector unit moves to the engine's east side,
so the ECO revision moves the ``m_axis_`` pins from the north edge to the east
edge and meets the tighter stream budgets. The ECO is a script on the base's
routed database and changes the top only. The RTL, the partitions (the same
GDS, LEF and Liberty), the die and every clock tree are frozen, and the ECO
revision is proved equivalent to the unchanged RTL. Its netlist, LEF and
Liberty therefore describe the same module, ``attn_engine``, and the level
name appears only in the file names.

Stepping A1 (``attn_engine_a1``) is a metal-only change of A0's final
top database that fixes ``STATUS`` after reset with spare cells. Every cell,
fill included, keeps its master and place, and the ports, pins, outline,
clock trees, the partitions and M8 and M9 are A0's. Only the connections of
17 nets and their wires change, so A1's LEF and pin table equal A0's and
its Liberty and SDC differ from A0's only where the changed logic is timed.

For the same reason the ECO revision has A0's function, its ``ID``
(0x4154_0100) and A0's erratum of ``STATUS`` after reset, and the SoC's
driver must use A0's workaround with it. Stepping A1, a metal-only change of
the base, fixes the erratum in the base only. The interface note (section
Steppings) gives the erratum, its workaround and A1's behaviour.

Views
-----

``make handoff`` writes every view of every level into
``build/handoff/LEVEL``, and ``make handoff-LEVEL`` writes one level. Make
rebuilds whatever the views depend on, down to synthesis from a clean
checkout. Netlists, GDS and SPEF are not kept in the repository. The small
views (LEF, Liberty and SDC) are also kept in ``handoff/LEVEL``, refreshed by
``make handoff-views``, and sign-off's ``rebuilt`` check holds them equal to a
fresh build.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/LEVEL``
     - View
     - Kept in ``handoff/LEVEL``
   * - ``LEVEL.gds``
     - Layout, streamed from the final DEF with the kit's cell GDS. The top
       contains the partition's GDS.
     - no
   * - ``LEVEL.v``
     - Final netlist, without fill, tap and end cells
     - no
   * - ``LEVEL.lef``
     - Abstract
     - yes
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model of function mode per corner, gzipped (``.lib.gz``) for
       the two top revisions, whose models are over 500 kB each
     - yes
   * - ``LEVEL_shift_ss.lib``, ``LEVEL_shift_tt.lib``, ``LEVEL_shift_ff.lib``
     - Timing model of shift mode per corner, gzipped for the top revisions
     - yes
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Parasitics per corner
     - no
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Plain constraints per mode (see Timing views and constraints)
     - yes
   * - ``LEVEL_scan_chains.txt``
     - Scan chains with their flops in shift order
     - no
   * - ``pins.rst``
     - Pin table of the routed database (``scripts/pin_table.tcl``)
     - no

Each corner's Liberty and SPEF are written by an OpenROAD session of their
own (``flow/abstract.tcl``) from the routed database and its extracted
parasitics. The SDC is read without its port driving cell, because
``write_timing_model`` would otherwise count the driver of the clock port into
every arc, and the clock source latency is set to zero, since it belongs to
the level above. The corners are the kit's libraries:

.. list-table::
   :header-rows: 1

   * - Corner
     - Voltage
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup
   * - TT
     - 0.70 V
     - 25 C
     - clock slew, power and IR drop
   * - FF
     - 0.77 V
     - 0 C
     - hold

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
the same parasitics and differ only in their date line. The process corner
lies in the cell libraries alone.

Timing views and constraints
----------------------------

The SDC files of the hand-off are plain SDC, written by
``scripts/handoff_sdc.tcl`` from the project's SDC of the level and mode.
They use no procedure of the sign-off tools and source no other file, so
``sta`` reads them with only the kit's Liberty, the partition's Liberty view
(at the top), the netlist and the SPEF, in this order:

#. the kit's standard-cell Liberty of the corner and the SRAM views
   (``fakeram_256x64`` in the partition, ``fakeram7_64x256`` and
   ``fakeram7_256x32`` at the top),
#. at the top, the partition's view ``attn_head_CORNER.lib`` from
   ``handoff/attn_head``, since the top's netlist holds the four copies as
   instances of it,
#. ``LEVEL.v``, linked as ``attn_head`` or ``attn_engine`` (the ECO revision
   keeps the base's module name),
#. ``LEVEL_CORNER.spef`` and ``LEVEL_MODE.sdc``.

Sign-off counts every port budget from the mean arrival of the budget's clock
at the block's registers. In the plain SDC each input and output delay is
the budget with the clock's arrival written in as a number, against the
clock itself: the arrival is added to an input delay and taken from an output
delay. The arrival is the one that sign-off's own timing takes at the
register nearest the mean, late at SS in every maximum delay, where setup is
signed, and early at FF in every minimum delay, where hold is signed. Each
SDC states the arrivals in a comment above its first budget, and each delay
carries its budget in a comment at the end of its line. Setup at FF and hold
at SS need that corner's own arrival, which the same comment gives, because
the corners' arrivals differ by about 100 to 120 ps in the partition and an
output would be timed optimistic by that much. The 5% OCV derates, the 10%
derate on the typical-only SRAM views, the clocks, uncertainties, case
analysis and every exception with its reason are those of the project's SDC.

``make handoff-check`` reads the views so, with ``sta`` and nothing else, in
both modes, and compares the setup figures at SS and the hold figures at FF
with the level's last sign-off report (``build/signoff/LEVEL/report.json``).
It compares the worst slack and the worst slack at an output port within
1 ps, and prints the worst slack from an input port, which the report does
not give. It also checks its own bad inputs first: the partition's SDC with
the arrivals taken out must miss sign-off's port slacks, a missing report
must fail, and an SoC driver and load beyond the view's limits must be
reported. On the release 1.1 databases (run ``release11c``) the check gave,
in ps:

===========  =====  ======  =================  ========  ========  ==========
Level        Mode   Corner  Figure             Views     Sign-off  Difference
===========  =====  ======  =================  ========  ========  ==========
attn_head    func   SS      setup WNS          20.11     20.11     0.00
attn_head    func   SS      worst output port  88.91     88.91     0.00
attn_head    func   FF      hold WNS           19.53     19.54     0.00
attn_head    func   FF      worst output port  46.28     46.28     0.00
attn_head    shift  SS      setup WNS          763.78    763.78    0.00
attn_engine  func   SS      setup WNS          20.03     20.03     0.00
attn_engine  func   SS      worst output port  116.29    116.28    0.01
attn_engine  func   FF      hold WNS           2.52      2.52      0.00
attn_engine  func   FF      worst output port  76.82     76.82     0.00
attn_engine  shift  SS      setup WNS          22.49     22.50     -0.01
===========  =====  ======  =================  ========  ========  ==========

The differences are rounded to 0.01 ps; the largest before rounding is the
partition's shift-mode worst output port, 0.04 ps. The partition's shift
setup WNS is a port path (from ``scan_en``). The arrival is measured with
the macros left out of the mean, as sign-off does. With the SRAMs counted
in, the register nearest the mean was another one and the port slacks
moved by 0.7 ps. The ECO revision's views agree with its sign-off within
0.01 ps as well (func setup +20.03 ps, hold +1.67 ps).

Each Liberty view is written by ``write_timing_model`` in a session of its
own and completed by ``scripts/handoff_liberty.py`` with the following.

.. list-table::
   :header-rows: 1

   * - Entry
     - Value
   * - ``voltage_map``, ``pg_pin`` ``VDD`` and ``VSS``
     - The corner's supply (0.63, 0.70 or 0.77 V) and ground, with
       ``related_power_pin`` and ``related_ground_pin`` on every signal pin
   * - ``max_transition`` on every input
     - The slew that sign-off's port driver (``BUFx2_ASAP7_75t_L``) gives
       that port at the corner, raised by at least 0.5 ps to a whole
       picosecond, because the same driver into the view's lumped pin
       capacitance reads up to 0.3 ps more than into the extracted port net
   * - ``max_capacitance`` on every output
     - Sign-off's output load of 10 fF plus the pin's own capacitance, which
       the timer counts into the load that it holds to the limit
   * - ``cell_leakage_power``
     - The timer's leakage of the level at the corner: standard cells, SRAM
       views and, at the top, the partitions' own figure from their views

An SoC driver or load that breaks these limits is timed outside what the
block was signed with, and the SoC's timer reports it as a slew or
capacitance violation at the block's pin.

The shift views are written from the shift SDC, with both clocks at 10 ns
and ``scan_en`` timed as an input. They give the arcs of ``scan_en``,
``scan_in`` and ``scan_out`` against the clocks of the scan chains, which the
function views leave out or give at the function period. The SoC's test
mode reads them in place of the function views.

Pins
----

Every signal pin of a level is listed by edge, west to east along the south
and north edges and south to north along the west and east edges, in
``pins.rst`` of each level's hand-off folder (``handoff/attn_head``,
``handoff/attn_engine``, ``handoff/attn_engine_eco``), which
``scripts/pin_table.tcl`` generates from the final database with every
hand-off. A range such as ``s_axis_tdata[0:255]`` runs from its first bit to
its last in that direction. Supply pins are described under Integration.

Base revision, ``attn_engine`` (die 301.266 x 251.37 um), in summary:

=====  ====================================================  =====  ==========  ===================
Edge   Pins                                                  Count  Layers      Span (um)
=====  ====================================================  =====  ==========  ===================
west   ``s_axis_tdata[0:255]``, ``s_axis_tlast``,            259    M4, M6      99.756 to 151.596
       ``s_axis_tready``, ``s_axis_tvalid``
north  ``m_axis_tready``, in the north mouth of the          1      M7          150.608
       center channel
north  ``m_axis_tdata[0:255]``, ``m_axis_tlast``,            258    M7          259.088 to 296.080
       ``m_axis_tvalid``, above the output stage
south  every AHB-Lite pin, ``core_clk``, ``fabric_clk``,     140    M3, M5, M7  146.853 to 154.384
       ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[0:20]``, ``scan_out[0:20]``, in the south
       mouth of the center channel
=====  ====================================================  =====  ==========  ===================

The south pins take the three layers in turn along the mouth, so that their
order along the edge is that of the repeater columns in the channel, not of
the bus bits; ``pins.rst`` gives each pin's place.

ECO revision, ``attn_engine_eco``, from its final database: the ``m_axis_``
pins leave the north edge, which then has no pins, and the west and south
edges stay as in the base.

=====  =======================  =====  ======  =========  =======
Edge   Pins                     Count  Layers  From (um)  To (um)
=====  =======================  =====  ======  =========  =======
east   ``m_axis_tdata[0:255]``  256    M4, M6  99.756     150.992
east   ``m_axis_tlast``         1      M4      151.212    151.212
east   ``m_axis_tvalid``        1      M6      151.440    151.440
east   ``m_axis_tready``        1      M4      151.596    151.596
=====  =======================  =====  ======  =========  =======

The east pins follow the output register's bit order, so that the bus leaves
its flops without crossing itself: seen from the middle of the pin column,
the registers rise in angle with the bit index, so bit 0 is at the south
end, then ``m_axis_tlast``, ``m_axis_tvalid`` and ``m_axis_tready`` at the
north end, on the same pitch and layers as the base's west pins. The ECO
script (``flow/io_eco.tcl``) sets that order from the placed output register.

Partition, ``attn_head`` (die 143.478 x 94.5 um, all pins on the edge that
faces the spine, shown for the R0 copy ``u_head0``):

=====  ===================  =====  ======  =========  =======
Edge   Pins                 Count  Layers  From (um)  To (um)
=====  ===================  =====  ======  =========  =======
south  ``rst_n``            1      M5      4.812      4.812
south  ``scan_en``          1      M5      5.820      5.820
south  ``scan_in[0:3]``     4      M5      6.828      9.852
south  ``scan_out[0:3]``    4      M5      10.812     13.836
south  ``seq_base[0:6]``    7      M5      17.484     20.940
south  ``seq_bias[0:7]``    8      M5      21.516     25.548
south  ``seq_scale[0:15]``  16     M5      26.124     34.716
south  ``seq_start``        1      M5      35.292     35.292
south  ``seq_valid[0:7]``   8      M5      35.868     39.900
south  ``ld_data[0:255]``   256    M5      43.164     98.172
south  ``ld_entry[0:6]``    7      M5      98.364     99.660
south  ``ld_kind[0:1]``     2      M5      99.900     100.092
south  ``ld_valid``         1      M5      100.332    100.332
south  ``drn_data[0:47]``   48     M5      103.548    125.100
south  ``drn_req``          1      M5      125.580    125.580
south  ``drn_valid``        1      M5      126.012    126.012
south  ``core_clk``         1      M5      141.996    141.996
=====  ===================  =====  ======  =========  =======

The four copies are placed ``u_head0`` R0, ``u_head1`` MY, ``u_head2`` MX and
``u_head3`` R180, so every pin edge faces the spine and every clock pin is
near the center of the die.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Uncertainty, setup and hold
     - Domain
   * - ``core_clk``
     - 1071.8 ps (933 MHz)
     - 10 ns
     - 32 ps, 8 ps
     - datapath, SRAMs, partitions
   * - ``fabric_clk``
     - 2,500 ps (400 MHz)
     - 10 ns
     - 75 ps, 8 ps
     - AHB-Lite front end

The two clocks are asynchronous. Every crossing is a two-flop synchronizer
inside the block, so the SoC needs no relation between them. Port budgets are
measured from the mean arrival of each clock at the block's registers, so the
SoC is assumed to balance its clock to the block's insertion delay, which each
Liberty view gives as the clock tree path of ``core_clk`` and ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum low time
   * - ``core_rst_n``
     - Asynchronous, active low. Both edges pass a two-flop synchronizer.
     - 20 ns with both clocks running (18.7 ``core_clk`` and 8
       ``fabric_clk`` cycles)
   * - ``ahb_hresetn``
     - The bus HRESETn, asserted and released synchronously to
       ``fabric_clk``
     - 20 ns with both clocks running
   * - ``rst_n`` (partition)
     - Synchronous, driven by a register of the top from the synchronized
       core reset
     - follows ``core_rst_n``

The minimum covers each reset's own synchronizer, the partitions' registered
reset and the copy in the other clock domain. What each reset clears, and when
the first access after it is served, are given in the interface note (section
Resets). In shift mode both reset synchronizers are bypassed and the resets
come straight from the pins.

Port budgets
------------

Every budget is a maximum input or output delay at the port, as a share of the
clock period, from the mean clock arrival at the registers. The minimum input
and output delays are 0. Every input is assumed to be driven by a
``BUFx2_ASAP7_75t_L`` and every output to drive 10 fF. The same figures stand
in the SDC and in the sign-off configuration of each level.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Base
     - ECO
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast`` in,
       ``s_axis_tready`` out
     - ``core_clk``
     - 40% (428.7 ps)
     - 52% (557.3 ps)
   * - ``m_axis_tready`` in, ``m_axis_tvalid``, ``m_axis_tdata``,
       ``m_axis_tlast`` out
     - ``core_clk``
     - 40% (428.7 ps)
     - 50% (535.9 ps)
   * - ``ahb_`` inputs and outputs, ``ahb_hresetn`` among them
     - ``fabric_clk``
     - 45% (1,125 ps)
     - 45%
   * - ``scan_in[0:19]``, ``scan_out[0:19]``
     - ``core_clk``
     - 40% (428.7 ps)
     - 40%
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``fabric_clk``
     - 40% (1,000 ps)
     - 40%
   * - ``core_rst_n``
     - none
     - at most 1071.8 ps to its synchronizer, no hold check
     - the same

In shift mode the periods are 10 ns and the same shares apply. ``test_mode``
is static and held by case analysis in both modes. ``scan_en`` is held low in
function mode, and in shift mode it is timed as an input with the scan ports'
budget against each clock, so that its tree to every scan flop and clock gate
is timed.

Inside the engine the partition's ports are budgeted at half a period on each
side of the boundary, because the top registers its side too. The partition's
scan ports are the exception, since their paths run on through the top to a
top scan port with no top flop between. There the partition keeps a quarter of
the period and the top's run takes 75%, in both modes, and ``scan_en`` takes
the same split in shift mode.

Modes and scan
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

In shift mode every clock gate is open through its test enable and both reset
synchronizers are bypassed. Every flop outside the synchronizers is a scan
flop. The top has 21 chains, stitched by placement, and none crosses a level
or a clock domain.

.. list-table::
   :header-rows: 1

   * - Top chains
     - Clock
     - Held in
   * - 0 to 3
     - ``core_clk``
     - ``u_head0``, its chains 0 to 3
   * - 4 to 7
     - ``core_clk``
     - ``u_head1``, its chains 0 to 3
   * - 8 to 11
     - ``core_clk``
     - ``u_head2``, its chains 0 to 3
   * - 12 to 15
     - ``core_clk``
     - ``u_head3``, its chains 0 to 3
   * - 16 to 19
     - ``core_clk``
     - the top
   * - 20
     - ``fabric_clk``
     - the top

Each partition has 4 chains, each starting and ending on a flop placed at its
pin. The flops of each chain, in shift order, are in
``attn_head_scan_chains.txt`` and ``attn_engine_scan_chains.txt``. The ECO
revision keeps the base's chains.

Integration
-----------

- The engine routes on M1 to M7. M8 and M9 belong to the SoC. The database and
  the GDS hold M8 and M9 straps (2.0 um wide at 1.0 um spacing, a ``VDD`` and
  ``VSS`` pair every 6 um) that model the SoC's top mesh over the block, and
  the SoC's mesh over the engine must be at least that dense, since the IR
  figures below rest on it. The LEF gives the M9 straps as the
  ``VDD`` and ``VSS`` pins. The LEF covers M1 to M8 over the block, and M9
  except at the pins, so no SoC signal routes over the engine.
- The block's static IR-drop share is 2.2% at the top and 0.8% inside a
  partition, of 3% per rail. The analysis feeds the M9 straps at points that
  model the SoC's bumps, 40 um apart per rail, ``VDD``'s lattice through the
  die's center and ``VSS``'s half a pitch off in x and y
  (``signoff/attn_engine.sources.toml``), so the drop above those points is
  the SoC's share. Bumps placed otherwise change the figure: on the older
  8% mesh, a lattice 8 um and 20 um from the die's corner read 4.41% where
  the centered one read 2.79% (run ``ir_grid``).
- The keep-out for the SoC's thermal and process monitor is 14 x 14 um, at the
  place that the specification gives (section Floorplan). It has no cells of
  the block and no routing on M1 to M4, and its rows are cut so that no rail
  crosses it. The block's layers above M4 do cross it, and the top's east to
  west routes over it run on M6.
- Over a partition the top routes on M7 only. A top net may cross a partition
  only from a top cell sized for that run, such as an output register placed
  right under its north pin. An input port's net never crosses a partition,
  because its assumed driver cannot drive the run within the slew limit and
  there is no site for a repeater over a partition.
- The partition's LEF covers M1 to M6 and gives its supply pins on M6, where
  the top's M7 straps land their vias.

Spare cells
-----------

Both levels carry spare cells for metal-only fixes of later steppings,
named ``spare_N_ROLE`` (``spare_north0_*`` and ``spare_south0_*`` and the
clusters above them in the top's center channel). The specification's
section Spare cells gives a cluster's cells and how a fix uses them.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Tie cells
     - Scan flops among them
   * - ``attn_head`` (each copy)
     - 31
     - 310
     - 62
     - 31
   * - ``attn_engine``, own cells
     - 26, of them 4 in the center channel (buffers and inverters only)
     - 236
     - 52
     - 22

Every spare input is tied to its cluster's ``TIEHIx1`` or ``TIELOx1``, every
output is open, and the spare flops are on no scan chain, with their clock
tied low. They appear in the netlists and the GDS, not in the scan chain
lists. The ECO revision keeps the base's spares unchanged.

Stepping A1 uses four spare cells and two tie cells of the top, in the
two clusters beside the AHB registers. ``build/attn_engine_a1/spares.rpt``
(written by ``flow/a1_spares.tcl``) lists every connection. Every other
cluster of the top and every partition cluster is left whole, so 232 of
the top's 236 spare cells remain for later steppings.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Used by A1
     - Left
   * - ``spare_3``
     - 130.9, 108.7
     - NAND2 (``init_busy``'s reset value), and its TIEHI and TIELO for
       the synchronizers' reset gates
     - 9 of 10: both inverters, both buffers, NOR2, AOI22, OAI22, AO22,
       the flop
   * - ``spare_4``
     - 154.7, 108.9
     - NAND2 and an inverter (``STATUS`` bit 1), AO22 (``ID`` bit 0)
     - 7 of 10: one inverter, both buffers, NOR2, AOI22, OAI22, the flop

Timing, power and IR drop
-------------------------

Each figure comes from the sign-off run named in its row, on the databases
that the README names. Figures through an SRAM rest on typical-only SRAM
views with a 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Limit
     - Value
     - Run that gives it
   * - ``attn_head``
     - Setup WNS at SS, hold WNS at FF (func); shift setup at SS
     - at least 0 ps
     - +20.1 ps, +19.5 ps; +763.8 ps
     - ``signoff run signoff/attn_head.toml --release`` on run ``release11c``
   * - ``attn_head``
     - Power on the workload
     - none
     - 30.58 mW, of which 18.6 mW in the four SRAMs: sign-off adds each
       SRAM's stated 2.0 mW to its Liberty's clock-pin energy and leakage
       (about 2.6 mW), so power and IR are conservative by that share
     - the same run
   * - ``attn_head``
     - Static IR drop
     - at most 0.8%
     - 0.41%
     - the same run
   * - ``attn_engine``
     - Setup WNS at SS, hold WNS at FF (func); shift setup at SS
     - at least 0 ps
     - +20.0 ps, +2.5 ps; +22.5 ps
     - ``signoff run signoff/attn_engine.toml --release`` on run ``release11c``
   * - ``attn_engine``
     - Power on the workload
     - none
     - 141.40 mW, the partitions at their own 30.58 mW each
     - the same run
   * - ``attn_engine``
     - Static IR drop, ``VDD`` and ``VSS``, at the bump points
     - at most 2.2%
     - 1.62% (the worse rail)
     - the same run
   * - ``attn_engine``
     - Flat timing across the levels, setup at SS and hold at FF (func)
     - at least 0 ps
     - +20.0 ps, +2.5 ps
     - ``make project-checks`` on run ``release11c``
   * - ``attn_engine_eco``
     - Setup WNS at SS, hold WNS at FF (func, ECO budgets); shift setup
     - at least 0 ps
     - +20.0 ps, +1.7 ps; +22.5 ps
     - ``signoff run signoff/attn_engine_eco.toml --release`` on run ``release11c``
   * - ``attn_engine_eco``
     - Power on the workload
     - none
     - 141.39 mW
     - the same run
   * - ``attn_engine_eco``
     - Static IR drop, ``VDD`` and ``VSS``
     - at most 2.2%
     - 1.62% (the worse rail)
     - the same run
   * - ``attn_engine_a1``
     - Setup WNS at SS, hold WNS at FF (func); shift setup at SS
     - at least 0 ps
     - +20.0 ps, +2.5 ps; +22.3 ps
     - ``signoff run signoff/attn_engine_a1.toml --release`` on run ``release12``
   * - ``attn_engine_a1``
     - Power on the workload; static IR drop
     - none; at most 2.2%
     - 141.40 mW; 1.62% (the worse rail)
     - the same run

Not covered and open items
--------------------------

- GDS and SPEF are not committed (7 and 14 MB each gzipped for the
  partition alone); ``make handoff`` rebuilds them into ``build/handoff``.
- The databases whose figures this note gives were built by ``make
  signoff`` from a clean checkout in one run (``release11c``). A second
  clean build of the same flow (run ``release12``) gave every database of
  the partition, the top and the I/O ECO revision equal by md5, and
  stepping A1 was built on it. For release 1.0, a second clean build (run
  ``release1``) gave every level's databases byte for byte equal.
- The top's floorplan check fails its spare reach: one repeater stands
  26.6 um from the nearest cluster, against 25 um. It is part of A0's
  masks, which stepping A1 keeps.
- The Liberty views have no internal or switching power tables, only the
  leakage. Their ``area`` is the standard-cell area, not the outline, which is
  in the LEF.
- The top is timed in shift mode with the partition's function view, as
  sign-off times it, so the partitions' own ``scan_en`` arcs are not in the
  top's shift views.
- The top's ``ir`` analysis draws each partition's whole current at one node,
  not at its M6 pins, so the top's worst node is a partition's and the figure
  overstates the top's share by the spreading around that node.
- How the SoC places and wires its monitor in the keep-out is not settled. The
  LEF covers the keep-out like the rest of the block, because the top's M5 to
  M7 routing and the M8 and M9 straps pass over it.
- The SRAMs have no layout in the kit, so their cells are empty in the GDS.
