trial5: attn_engine with the channel ports, through global route
================================================================

The top was rebuilt in a trial build folder with the new floorplan: the
south ports and ``m_axis_tready`` in the mouths of the center channel,
each with a buffer at its pin and BUFx4 repeaters every 30 um up the
channel, the output stage at the spine's east end under north pins 3 to
40 um from the east edge, and M7 straps at 7.2 um. The partition's views
were those of an intermediate partition build of this session, not of
``route4``.

Placement::

    channel ports, bottom: 139 ports, 4 cells each at 2.2 32.2 62.2 92.2
    channel ports, top: 1 ports, 4 cells each at 249.2 219.2 189.2 159.2
    channel fence: 2 boxes, 1820 cells

``scripts/check_floorplan.py`` on the placed database: FLOORPLAN PASS,
with every south pin and ``m_axis_tready`` in a channel mouth and the
channels 9.95 um wide.

Clock tree and hold repair::

    port register mean latency at SS: core_clk 371.8 fabric_clk 165.8 ps
    port registers: 877 checked, 15 of 15 beyond 40 ps of the mean kept a buffer of their own
    hold margin of fakeram*: 9 + 19 ps on 3 clock pins
    hold margin of attn_head: 9 + 2 ps on 4 clock pins
    [INFO RSZ-0032] Inserted 2113 hold buffers.
    after repair, ss: setup WNS 14.5 ps, TNS 0.0 ps, hold WNS 17.6 ps, TNS 0.0 ps
    after repair, ff: setup WNS 255.1 ps, TNS 0.0 ps, hold WNS 7.7 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - route3 (first pass)
     - trial5
   * - Hold buffers at the tree
     - 3,347
     - 2,113
   * - Hold misses at FF before repair
     - 2,860 endpoints
     - 1,340 endpoints
   * - Setup after the tree's repair, SS
     - +26.0 ps
     - +14.5 ps

A first version of the port-register taps aimed every port register at the
mean of all registers and gave 690 of them a buffer, which broke the tree
(setup -969 ps). The taps now aim at the port registers' own mean, as the
port budgets count from it, and a tap that does not bring its register
nearer is taken out again.

Global route finished on the last attempt, with 3,122 gcell edges of
overflow (1,614 of them on M7 over the partitions, as in ``route3``). Two
earlier attempts stopped: one in legalization of wire buffers that repair
had put on the north output nets, which the router detours around
``u_head1`` because it gives M7 no capacity over a partition (repair is now
kept off those nets), and one in the straight-guide step, because that run
had read the pattern list from before ``m_axis_tready`` moved into the
channel. On the router's estimates the worst setup paths are those north
outputs (-1,139 ps at SS on ``m_axis_tdata[137]``, all 30 worst in
``global_route_setup_ss.rpt``), whose straight guides replace the detours
for detailed routing; hold after repair reads -3.9 ps at FF. Detailed
routing, extraction and sign-off of this floorplan were not run before the
end of the session.

A trial of the new grid for the top's IR drop, with the partitions' and
SRAMs' powers of ``route3`` drawn as the sign-off draws them (each
partition's whole current at one node at its center) and the sign-off's
feed over the M9 straps: 2.26% with M7 at 10.8 um, 1.98% with M7 twice as
wide, 1.77% at 7.2 um, 1.46% at 5.4 um. The same trial with feed points
every 40 um on the VDD straps (1.6 um squares, one per bump) read 4.41% at
7.2 um, so the 2.2% share rests on feeding the straps, not bumps.
