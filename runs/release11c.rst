release11c: the release 1.1 build from a clean checkout
=======================================================

``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 08349be with an empty build folder, on the project's machine (15
cores), started at 16:48 UTC and not interrupted. No script changed during
the run. Against the candidate of runs ``release11`` and ``release11b``, the
flow differs in three places:

- the tree stage feeds a register's own tap from the branch net with a pin
  nearest to it (design review R-4), so the ECO stage has no port register
  to repair;
- the global-route stage tops up the spare clusters after its repair, for
  cells that the tree and the repairs added beyond the reach;
- the leakage stage keeps every combinational cell on a clock net (the
  tree builder's dummy loads) at its flavour, and tries again, in batches
  of 150, the cells that a halving sent back without evidence.

Stage times (UTC, from the databases' dates): partition synthesized 16:49,
routed 17:13, leakage stage and views 17:22; top floorplan 17:23, tree
17:30, global route 17:49, detailed route 18:15, ECO stage 18:45 (one
round, 1,806 s), leakage stage and final 18:51; ECO revision 19:04;
hand-off views 19:10.

The partition's databases up to ``eco.odb`` are equal by md5 to those of
run ``release11`` (``routed.odb`` and ``eco.odb`` 4de63c9a): the ECO stage
found nothing to repair there, and the partition's spare top-up added
nothing (its farthest logic cell stayed at 23.0 um).

The hand-off views
------------------

The partition's first ``--release`` run in the recipe failed on one check,
``rebuilt``, because the committed views in ``handoff/`` were those of run
``release11``: the partition's clock cells are now LVT and its input
constraints moved by up to 12 ps at SS. ``make handoff-views`` copied the
new views, commit 4eb6b45 committed them (it changes no flow, constraint or
configuration file), and the sign-off part of the recipe was run again on
the same databases with ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``,
which rebuilt nothing.

Sign-off
--------

``signoff run --release`` from the recipe, at commit 4eb6b45, one level
after the other::

    SIGNOFF PASS attn_head: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS attn_engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS attn_engine_eco: 32 passed; not applicable: antenna, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
     - Shift setup, SS
     - Power
     - IR drop
     - Port-register skew, func, SS
   * - ``attn_head``
     - +20.1 ps
     - +19.5 ps
     - +763.8 ps
     - 30.58 mW
     - 0.41%
     - 16.2 ps (23.2 ps is the shift-mode figure, first given here by mistake)
   * - ``attn_engine``
     - +20.0 ps
     - +2.5 ps
     - +22.5 ps
     - 141.40 mW
     - 1.62%
     - 25.8 ps
   * - ``attn_engine_eco``
     - +20.0 ps
     - +1.7 ps
     - +22.5 ps
     - 141.39 mW
     - 1.62%
     - 25.4 ps

Each level was then run with ``--record`` into a folder of its own
(``build/signoff_record/LEVEL``), after its ``--release`` run, and
``runs/signoff.csv`` holds those rows.

Port registers (R-4)
--------------------

The tree stage's log::

    head_rst_n\[0\]_reg from clknet_macro_6: 352.2 ps at SS, was 409.0, target 377.1 ps
    port registers: 877 checked; 9 of 9 clock sinks beyond 40 ps of the mean or 80 um of their leaf kept a buffer of their own, 0 left beyond 80 um

and the ECO stage's::

    eco: before, 0 port registers beyond 40 ps of their clock's mean arrival

Sign-off's port-register skew at SS in the functional mode is 25.8 ps
(at most 53.6 ps), on ``u_stream_in.g_entry[0].word[225]_reg``; it was
36.1 ps in run ``release11b`` and 52.0 ps in release 1.0. The shift-mode
figure (65.3 ps, at most 500 ps) is led by ``u_normalizer.g_hold[8]``.

Hold at the top
---------------

The top's hold at FF is +2.5 ps (+5.3 ps in run ``release11b``), and the
ECO revision's +1.7 ps (+4.4 ps). The routed top came out of detailed
routing with 341 endpoints under the ECO stage's 2 ps margin, at worst
-11.9 ps, nearly all on ``u_normalizer.beat_data`` to
``u_normalizer.g_hold[8..11]`` paths, against 4 in run ``release11b``. The
global-route stage's hold repair had reached +9.0 ps with its margin and
read -6.0 ps after legalization and the incremental route (-8.6 ps in
``release11b``). The ECO stage added 175 RVT delay cells (172
``HB1xp67``, 3 ``HB2xp67``), 7 slew buffers and resized 10 cells in one
round, 298 nets routed again. Why the normalizer's paths came out worse
than in ``release11b`` was not traced; the top's tree and placement differ
from that run's only by the nine port taps and the two spare clusters
that global routing added.

ECO trial on the 1.1 base
-------------------------

``flow/io_eco.tcl`` with ``STEP=trial`` on a copy of this run's top
``final.odb`` (4 threads, finished before the top's sign-off started), in
ps::

    after repair, routed     group       ports   setup ps     TNS ps failing    hold ps
    after repair, routed     s_axis_in     258       12.1        0.0       0       12.0
    after repair, routed     s_axis_out      1      146.9        0.0       0      114.1
    after repair, routed     m_axis_in       1       64.3        0.0       0       55.2
    after repair, routed     m_axis_out    258      237.4        0.0       0       52.9
    after repair, routed     ahb_in         60      387.8        0.0       0       92.6
    after repair, routed     ahb_out        34      940.3        0.0       0      129.2

Every group meets its budget. The ECO revision itself (``make
eco-check``)::

    instance budget                      5 (0 added, 1 resized, 4 moved) of at most 1997              PASS
    check_eco: 0 failed

Hand-off views
--------------

``make handoff-check``: each level's views timed alone in ``sta`` give
sign-off's WNS and worst output-port slack within 0.04 ps in both modes at
SS and FF (partition, top and ECO revision: PASS). Their bad inputs fail
as they should.

Leakage
-------

Both levels meet the goal at both corners (partition 43.8% and 45.4% of
release 1.0's standard-cell leakage at TT and SS, top 47.5% and 48.7%); see
``runs/leakage2.rst``.

Own checks
----------

- Scan shift: SCAN SHIFT PASS at both levels (4 and 21 chains; 31 and 146
  spare flops off the chains, none on a chain).
- Reset simulation: XPROP RESET PASS.
- Flat timing: PASS in both modes at SS and FF for the base (func setup
  +20.0 ps at SS, hold +2.5 ps at FF; shift +22.5 ps and +2.5 ps) and the
  ECO revision (func +10.3 ps and +1.7 ps). The revision's worst setup
  endpoint is ``u_stream_in.g_entry[1].u_gate.u_icg/ENA`` at +10.3 ps,
  where sign-off reads a WNS of +20.0 ps; the candidate build read
  +20.0 ps there. The difference was not traced.
- Clock report: PASS at both levels, both modes, SS and FF.
- ECO checks: ``check_eco: 0 failed``.
- Floorplan: the partition passes (spares 310 and 62 ties in 31 clusters,
  0.89%, farthest logic cell 22.9 um). The top fails one item::

      spare reach     farthest logic cell wire6431 at 26.6 um from a cluster (limit 25 um, center to center)  FAIL

  and passes the others (236 spares and 52 ties in 26 clusters, 1.20% of
  19,686 logic cells; mix, LVT, ties, open outputs, ``dont_touch``, halos,
  keep-out and channel). ``make project-checks`` stops at this failure, so
  the other four checks were run after it with ``PROJECT_CHECKS="scan_shift
  xprop_reset flat_timing clocks"``, and ``make leakage-report`` by hand.

Spare reach at the top
----------------------

``wire6431`` is a repeater that global routing's repair added at
(64.53, 149.31) um, the same place as ``wire6466`` in the candidate build.
The global-route stage's top-up ran after the repair but before
legalization, and leaves out cells that stand on a macro, a halo or a
blockage; it added two clusters elsewhere and none near the repeater, which
legalization then put 26.6 um from the nearest cluster.

A fix, legalizing before the top-up and legalizing the new clusters after
it, was tried on a copy of this run's ``cts.odb`` through the global-route
stage (6 threads): it added three clusters, and the farthest logic cell
from a cluster after the stage was ``delaybuf_8_core_clk`` at 22.4 um (a
script that measures as the floorplan check does; it reads 26.6 um on this
run's final database). The fix is not in this release's flow; it was
committed after the release (commit 696724f). On the same copy the
detailed-route stage then routed with 0 router violations, and the
farthest logic cell was still 22.4 um from a cluster. Its ECO stage
began with 136 hold endpoints under the 2 ps margin, 21 pins over the slew
limit and one port register, ``u_stream_out.g_entry[1].word[115]_reg``,
40.1 ps early (328.2 ps against a mean of 368.3 ps at SS), whose clock pin
it moved to another leaf net of its branch (no buffer added). After two
rounds 12 hold endpoints were still under the margin; the run was stopped
there, before its third round, so the leakage and finish stages and
sign-off were not run on it. The tree-stage fix of R-4 thus left one port
register just outside the ECO stage's 40 ps tolerance on this placement.
