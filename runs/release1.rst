release1: make signoff from a clean checkout
============================================

``make -j2 signoff THREADS=8`` in a fresh clone of commit 1761d62, with an
empty build folder, on the project's machine (15 cores), started at 21:08
UTC. It builds both levels from synthesis to GDS, the ECO revision, every
level's hand-off views, runs ``signoff run`` at the three levels, then
``make eco-check`` and ``make project-checks``.

Stop and restart
----------------

The run stopped at 23:12 in the third round of the top's ECO stage::

    eco: round 3, 0 unchanged cells moved by legalization, 6 nets to route again
    [ERROR ODB-0269] Unable to open ??/wwU to write markers
    Error: eco.tcl, 698 ODB-0269

The global router keeps a pointer to the congestion report's file name,
not a copy, and its incremental mode takes the name that was set when the
incremental route was started; round 3 wrote its report under the freed
name of round 2, whose bytes held a slash (design review, FP-15). Commit
9e6a618 keeps each round's name for the session and sets it before
``global_route -start_incremental``. The clone took that commit and the run
went on from the stage that changed:

- The partition's ECO stage, the only other stage whose script changed, ran
  again with the fixed script and wrote the same ``eco.odb`` (md5
  b3bfd41d, as before; it finds nothing under its margins and passes the
  routed database through).
- The partition's later outputs and the top's stages up to detailed route
  keep inputs of unchanged content, so their dates were set again in
  dependency order (``touch``) and they were not rebuilt.
- ``make -j2 signoff THREADS=8`` resumed at 23:21 with the top's ECO stage.
  Its three rounds wrote their congestion reports under their own names
  (round 1 had written none before the fix) and moved none from other
  names::

    eco: round 2, congestion report files moved from other names: 0
    eco: round 3, congestion report files moved from other names: 0
    eco: 3 rounds, 2581 s

Stage times (end of each stage's log, UTC): partition synthesis 21:08,
placement 21:12, tree 21:13, global route 21:14, detailed route 21:33,
final and views 21:36; top floorplan 21:36, placement 21:42, tree 21:43,
global route 22:13, detailed route 22:45, ECO stage 23:22 to 00:04, final
00:06; ECO revision 00:06 to 00:20; hand-off views and the three sign-off
runs to 01:00; ECO checks and project checks to 01:30, when make
returned 0.

Databases against the signed ones
---------------------------------

Every stage's database was compared by md5 with the database that the
README's figures come from (runs ``route4``, ``route6``, ``eco1``). GDS
files were compared record by record with the dates of their library and
cell headers left out, by a one-off script run for this record and not
kept in the project.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages equal byte for byte
     - Differs
   * - ``attn_head``
     - synth.v, floorplan, pdn, global_place, placed, cts_tree, cts,
       global_route, routed, eco, final; LEF and Liberty SS, TT, FF
     - final.gds in its header dates only
   * - ``attn_engine``
     - synth.v, floorplan, pdn, global_place, cts_tree, cts,
       global_route, routed, eco_round_1, eco_round_2, eco, final
     - final.gds in its header dates only; placed.odb (see below)
   * - ``attn_engine_eco``
     - eco, final
     - final.gds in its header dates only

The top's ``placed.odb`` differs from the one kept beside the signed
database in the orientation of two cells (``_17820_`` S against FS,
``_17823_`` N against FN, at the same places, read from both as DEF). The
tree stage legalises again and its outputs are equal, so nothing after
placement depends on it. Which run wrote the kept file is not known.

So the signed top database, whose ECO stage's last rename had been done by
hand (``runs/route6.rst``), is the one that the committed flow builds.

Sign-off in the run
-------------------

``make signoff`` runs ``signoff run`` without ``--record`` or
``--release``. In the clone, with no lock folder beside it, ``lock`` is
not applicable; it passes in the project's checkout (below)::

    SIGNOFF PASS attn_head: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS attn_engine: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS attn_engine_eco: 31 passed; not applicable: lock, antenna, faults

The figures equal those of ``runs/signoff.csv``::

    attn_head       setup_slack_ns=0.018791 hold_slack_ns=0.015461 power_mw=30.925 cell_area_um2=4961.9
    attn_engine     setup_slack_ns=0.031317 hold_slack_ns=0.002223 power_mw=142.98 wire_length_um=2.9888e+05
    attn_engine_eco setup_slack_ns=0.031297 hold_slack_ns=0.002241 power_mw=142.97 wire_length_um=2.8259e+05

``rebuilt`` passes at each level (9 of 9 items): the committed hand-off
views equal the ones that this run built.

``make eco-check``::

    instance budget                      5 (0 added, 1 resized, 4 moved) of at most 1996              PASS
    constraints s_axis_*                 259 ports, worst input s_axis_tdata[0] 52.00%                PASS
    constraints m_axis_*                 259 ports, worst input m_axis_tready 50.00%                  PASS
    constraints ahb_*                    94 ports, worst input ahb_haddr[0] 45.00%                    PASS
    east pins                            259 pins, 0 misplaced                                        PASS
    east pin order                       bit order rising to the north, registers give rising         PASS
    flat timing func ss: PASS ... shift ff: PASS

``make project-checks``, each after its bad input failed as expected::

    FLOORPLAN PASS attn_head
    FLOORPLAN PASS attn_engine
    SCAN SHIFT PASS attn_head
    SCAN SHIFT PASS attn_engine
    XPROP RESET PASS
    flat func, ss: setup WNS 17.1 ps, TNS 0.0 ps, hold WNS 19.1 ps, TNS 0.0 ps
    flat func, ff: setup WNS 251.9 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
    flat shift, ss: setup WNS 159.6 ps, TNS 0.0 ps, hold WNS 19.1 ps, TNS 0.0 ps
    flat shift, ff: setup WNS 569.0 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
    clock report func ss: PASS (and func ff, shift ss, shift ff, at both levels)
      attn_engine core_clk: farthest head_rst_n[0]_reg at 382.0 ps, port mean 344.9 ps

The flat timing logs equal those of the signed databases line for line.

Release
-------

``signoff run signoff/LEVEL.toml --release -j 4`` at each level, run side
by side in the project's checkout at commit 9e6a618 (the locked limits
beside it), its build folder pointed at this run's::

    SIGNOFF PASS attn_head: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS attn_engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS attn_engine_eco: 32 passed; not applicable: antenna, faults

``record`` passed at each level (15, 16 and 16 figures within 2% of
``runs/signoff.csv``). The pending list is empty. These runs are release
1.0.

The continuous integration's ``.ci/run``, with an empty HOME in a clean
clone of commit 9e6a618, printed ``ci: 5 passed, 0 failed`` in about 13
minutes.

Not done in this run: ``--seed`` draws of other mutants, and a second
clean run from commit 9e6a618 without the restart.

``flow/global_route.tcl`` still gives ``global_route -end_incremental`` a
temporary report name. There the incremental route starts on the
database of the stage's full route, whose report name is a variable that
lives for the session, so the router does not set itself up again and the
temporary name is never read. This rests on reading the router's code and
on both runs passing; it was not changed or tested on its own.
