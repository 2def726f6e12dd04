release11: the release 1.1 build
=================================

``make -j2 signoff THREADS=8`` in a fresh clone of commit 19f3ca3 with an
empty build folder, on the project's machine (15 cores), started at 10:48
UTC and taken on, as the flow's last parts landed, to commit 1448474. It
builds both levels with spare cells and the leakage stage, the ECO
revision on the new base, and the hand-off views. The three sign-off runs
were then made in the project's checkout with ``--release``, pointed at
this build, in place of the recipe's plain runs.

Restarts
--------

The commits that landed during the run changed scripts that earlier
stages had already run. Each time the changed stage was run again on its
unchanged input and gave the same database by md5, and the later outputs
were re-dated in dependency order (``touch``) and not rebuilt:

- Commit a90ef6a added the leakage stage and its settings to
  ``flow/attn_head.tcl``, which the floorplan stage's rule lists. The
  partition had reached detailed route; its stages to ``routed.odb`` read
  none of the new settings and were re-dated.
- The top's ECO stage stopped twice on ``u_normalizer.beat_data[18]_reg/SI``
  (a 114 um scan hop, 328.7 ps against the 320 ps slew limit): its slew
  buffer was judged at 305.2 ps against a 304 ps target, read while the
  driver's net still carried the extracted parasitics of its whole old
  route. Commits f323dca (the buffer's place is taken from the driver, not
  from the net's first pin) and a00b6d7 (the buffer stands if timing
  allows, and the round's extraction judges the slew) fixed it. The
  partition's ECO stage ran again each time and passed ``routed.odb``
  through unchanged (md5 4de63c9a).
- Commit bed2961 made the leakage stage run at the top (commands that
  this OpenROAD lacks, and cells without a state probability). The
  partition's leakage stage ran again with it, at 8 threads, and wrote the
  same ``leakage.odb`` (md5 d9a2db78) and the same swap list; its log and
  reports in the build are those of that run.

With the fixes the top's ECO stage took two rounds (1,617 s), added 3
slew buffers and 2 hold cells, resized 10 cells, and left no endpoint
under its margins and no pin over its slew limit. The ECO revision, the
hand-off views and the layout pictures followed from the recipe. Stage
times (UTC): partition routed 11:21, its leakage stage and views 11:35;
top tree 11:50, global route 12:25, detailed route 12:47, ECO stage 12:50
to 13:30, leakage stage and final 13:36; ECO revision 13:49; hand-off
views 13:56.

Spare cells
-----------

From ``scripts/check_floorplan.py --final``:

.. list-table::
   :header-rows: 1

   * - Level
     - Spares and ties
     - Clusters
     - Share of logic cells
     - Farthest logic cell from a cluster
   * - ``attn_head``
     - 310 and 62
     - 31
     - 0.89%
     - 22.9 um (``clkbuf_macro_3``), PASS
   * - ``attn_engine``
     - 216 and 48
     - 24, of them 4 in the center channel
     - 1.10%
     - 26.6 um (``wire6466``), FAIL against 25 um

The top's reach check fails: ``wire6466``, a repeater that global
routing's repair added after the spares were placed, stands 26.6 um from
the nearest cluster. Every other spare check passes at both levels (mix,
LVT, ties, open outputs, ``dont_touch``, halos, keep-out, channel rows).
Sign-off's ``structure``, ``equiv`` and ``rtl`` pass with the spares in
place, with no entry in the configuration.

ECO trial on the 1.1 base
-------------------------

The ECO script ran through global route on the 1.1 base's ``final.odb``
(``flow/io_eco.tcl`` with ``STEP=trial``, 4 threads, before the base was
signed). Port groups at the revision's budgets, in ps::

    after repair, routed     group       ports   setup ps     TNS ps failing    hold ps
    after repair, routed     s_axis_in     258       33.2        0.0       0        3.4
    after repair, routed     s_axis_out      1      163.4        0.0       0      118.9
    after repair, routed     m_axis_in       1       86.1        0.0       0       45.3
    after repair, routed     m_axis_out    258      168.6        0.0       0       63.5
    after repair, routed     ahb_in         60      450.1        0.0       0       91.7
    after repair, routed     ahb_out        34      952.5        0.0       0      130.1

Every group meets its budget. The ``s_axis_`` inputs keep the least hold
(+3.4 ps).

Sign-off
--------

``signoff run --release -j 4`` at the three levels, side by side, in the
project's checkout at commit 1448474 with the locked limits beside it::

    SIGNOFF PASS attn_head: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL attn_engine (not signed off): 28 passed; failed: clocks, levels, record; not applicable: frozen, antenna, faults
    SIGNOFF FAIL attn_engine_eco (not signed off): 29 passed; failed: clocks, levels, record; not applicable: antenna, faults

The partition passes with setup +19.7 ps at SS, hold +19.5 ps at FF,
30.6 mW on the workload (30.9 mW in 1.0) and port-register skew 23.3 ps.

The top's and the revision's ``levels`` and ``record`` failures are an
error of the run's order, not of the design: both started beside the
partition's run, before its report was written, so ``levels`` found no run
that had judged the partition's GDS and ``power`` counted no partition
(19.1 mW against 143.0 mW recorded). They must run after the partition's.

``clocks`` fails on one register::

    fail port_skew/func/SS/core_clk: 0.071687 ns (at most 0.05359), head_rst_n[0]_reg/CLK at 0.403, mean 0.3314; 1 of 788 port registers over

The tree stage gave ``head_rst_n[0]_reg`` (at the spine's west edge) a tap
buffer of its own, as design review R-4 asks for every sink beyond 80 um
of its leaf, but took the tap from ``clknet_leaf_0_core_clk``, whose driver
stands 133 um away. The placement estimate put it 37 ps late, within the
tree stage's 40 ps tolerance; the routed wire made it 72 ps late. The
project's clock report agrees (64.8 ps at SS in its own reading). Commit
32dc0f4 adds to the ECO stage a repair that feeds the tap again from a
net of the register's own gating branch with a pin near it; on a copy of
this run's routed top it brought the register from 68.6 to 30.8 ps late
in the stage's own extraction, and left the partition's ECO stage
unchanged. That build is run ``release11b`` (below).

Other timing in this run: top setup +20.0 ps at SS and hold +5.3 ps at
FF (func), shift setup +26.8 ps; revision hold +4.4 ps with 1 cell resized
and 4 moved.

Own checks
----------

- Floorplan: the partition passes; the top fails ``spare reach`` (above).
- Scan shift: PASS at both levels, with the spare flops counted off the
  chains (31 and 20).
- Reset simulation: XPROP RESET PASS.
- Flat timing: PASS in both modes at SS and FF (func setup +20.0 ps,
  hold +5.3 ps; shift setup +26.8 ps, hold +5.3 ps).
- Clock report: the partition passes; the top fails in func mode at SS
  and FF on ``head_rst_n[0]_reg``, as sign-off does.
- Not run on this build: ``make handoff-check`` and ``make eco-check``,
  which need the top's sign-off reports from runs made in order.

Release 1.0 rebuilt
-------------------

To measure release 1.0's leakage, commit c81d737 was built again from a
clean clone at the same time (``make -j2 engine-final THREADS=8``). The
partition's databases equal run ``release1``'s (``eco.odb`` md5
b3bfd41d). The top's ECO stage stopped in its first round, with 13 router
violations after a DRT-1231 retry, and its routed top had 56 hold
endpoints under the ECO margin before the stage, so the top did not take
the path that run ``release1`` took. The cause was not found. Release 1.0's
top leakage figure is therefore read on that rebuild's routed database.

release11b: the top with the port-register repair
-------------------------------------------------

Commit 32dc0f4 changes only the ECO stage. Run ``release11b`` is a copy of
this run's build with the clone taken to that commit:

- The partition's ECO stage ran again with the new script and passed
  ``routed.odb`` through unchanged (md5 4de63c9a), so every later
  partition output and the top's stages to ``routed.odb`` were re-dated,
  not rebuilt; the partition's sign-off report of this run stands for it.
- The top's ECO stage ran with the committed script, 8 threads, on a copy
  of this run's routed top (md5 36cfbbcf) in a folder of its own, and its
  ``eco.odb`` and logs were taken into the build::

      eco: before, head_rst_n\[0\]_reg/CLK at 428.7 ps at SS, mean 360.1 ps
      eco: before, 1 port registers beyond 40 ps of their clock's mean arrival
      eco: head_rst_n\[0\]_reg/CLK, 428.7 ps at SS, clkbuf_port_12/A from clknet_leaf_10_core_clk_regs, estimated 393.9 ps, target 360.1 ps
      eco: round 1, router violations: 0
      eco: after_round_1, 0 port registers beyond 40 ps of their clock's mean arrival
      eco: 2 rounds, 1900 s

- The leakage stage, finish, the ECO revision, the hand-off views and the
  pictures then ran from the recipe (``make -j2 engine-final eco-final
  handoff engine-image eco-image THREADS=8``). The leakage stage made the
  same 9,766 swaps.

The stage's own reading put the register 30.8 ps from the mean, inside its
40 ps tolerance. The new tap's net has its nearest pin about 77 um from
the register, because no ungated tree net of ``core_clk`` runs nearer: the
stream flops beside it are behind clock gates. So the repair is made after
routing, not at the tree stage as design review R-4 asks; the tree stage's
choice of tap remains the cause.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release -j 4`` in the project's checkout, pointed at the
``release11b`` build, the top and the revision after the partition's run
above and side by side with each other (commits 94c2ad8 and 3206d9c, with
the top's and the revision's hand-off views and an empty pending list)::

    SIGNOFF PASS attn_engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS attn_engine_eco: 32 passed; not applicable: antenna, faults

``clocks`` at the top::

    port_skew/func/SS/core_clk: 0.036147 ns (at most 0.05359), head_rst_n[0]_reg/CLK at 0.3666, mean 0.3305; 0 of 788 port registers over

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS (func)
     - Hold, FF (func)
     - Shift setup, SS
     - Power
     - IR drop
     - Port skew, SS
   * - ``attn_head``
     - +19.7 ps
     - +19.5 ps
     - +763.1 ps
     - 30.6 mW
     - 0.41%
     - 23.3 ps
   * - ``attn_engine``
     - +20.0 ps
     - +5.3 ps
     - +26.8 ps
     - 141.3 mW
     - 1.62%
     - 36.1 ps
   * - ``attn_engine_eco``
     - +20.0 ps
     - +4.4 ps
     - +26.8 ps
     - 141.3 mW
     - 1.62%
     - within the limit (``clocks`` passes)

Release 1.0 gave 30.9 mW and 143.0 mW; the top's setup fell from +31.3
to +20.0 ps, the leakage stage's floor, and its hold rose from +2.2 to
+5.3 ps. ``record`` passed at each level against release 1.0's figures;
then ``signoff run --record`` on the same databases, in runs of their own,
wrote the 1.1 figures to ``runs/signoff.csv`` (SIGNOFF PASS at each level).

Own checks of release11b:

- ``make handoff-check``: the hand-off views alone in ``sta`` give sign-off's
  WNS and worst output-port slack within 0.01 ps in both modes at the
  partition (func setup +19.65, hold +19.47 ps) and the top (+20.04,
  +5.25 ps), and the ECO revision (+20.03, +4.42 ps); its bad inputs fail as they must.
- ``make eco-check``: instance budget 5 of at most 1,991 (1 resized, 4
  moved), budgets, east pins and their order, flat timing: PASS, with flat timing passing in both modes at SS and FF.
- Flat timing, clock report and scan shift on the base: PASS (func setup
  +20.0 ps at SS, hold +5.3 ps at FF; the clock report's port registers
  within the limit).
- Floorplan: the top's ``spare reach`` fails as in run ``release11``
  (26.6 um on ``wire6466``); the rest passes.
- Leakage report: PASS at both levels (figures in ``runs/leakage1.rst``).
