clean27: make signoff from a clean checkout
===========================================

A fresh clone of commit 2a16db6 with an empty build folder, on the
project's machine (15 cores, 48 GiB, Debian 13.6, OpenROAD 26Q2, Yosys
0.69). ``make -j2 signoff THREADS=8`` was started at 01:25 UTC and stopped
by hand at 01:32, during the partition's detailed placement, so that the
steps after the build would run under the recipe of commit 2d862e5. In the
same folder ``make -j2 final THREADS=8`` (01:32 to 04:51) built both
levels; synthesis and the partition's floorplan, grid and global placement
were kept from the first start, and the stopped stage ran again. The clone
was then moved to commit 2d862e5, which changes the Makefile's sign-off
recipe and check targets, the floorplan check, and adds
``scripts/step_verdict.py``, ``scripts/misses.toml`` and test inputs, but
no file that a build stage reads (``make -n final``: nothing to be done),
and ``make -j4 signoff THREADS=8`` ran every later step (04:51 to 07:57); make returned 0.

Repeatability
-------------

- Partition final timing: setup WNS +20.1 ps at SS, hold WNS +19.5 ps at
  FF (``reports/final_func_ss_ff.rpt``), as in release 1.2.
- A0's top ``final.odb``: md5 f7111e3c, equal to its fingerprint
  (``eco/a0_top.md5``); the A1 target's fingerprint check passed.
- Stepping A1: ``patched.odb`` 2cec61c5, ``routed.odb`` and ``final.odb``
  075f922c, equal to run ``release12``.
- The 48 committed hand-off files of the four levels equal the rebuilt
  ones in ``build/handoff`` (``cmp``), before sign-off's ``rebuilt`` check
  compared them.

Steps
-----

The recipe's last lines (``build/signoff/steps/verdicts.txt``)::

    signoff recipe, every step:
      eco-final                PASS
      a1-final                 PASS
      handoff                  PASS
      signoff-attn_head        PASS
                                 SIGNOFF PASS attn_head: 30 passed; not applicable: frozen, antenna, levels, faults
      signoff-attn_engine      PASS
                                 SIGNOFF PASS attn_engine: 31 passed; not applicable: frozen, antenna, faults
      signoff-attn_engine_eco  PASS
                                 SIGNOFF PASS attn_engine_eco: 32 passed; not applicable: antenna, faults
      signoff-attn_engine_a1   PASS
                                 SIGNOFF PASS attn_engine_a1: 32 passed; not applicable: antenna, faults
      a1-erratum               PASS
      handoff-check            PASS
      eco-check                PASS
      a1-check                 PASS
      project-checks           OPEN
                                 LISTED MISS floorplan attn_engine spare reach: 26.6 um, limit 25 um, listed at 26.6 um
      leakage-report           PASS
    signoff recipe: OPEN (13 steps)

Project checks: floorplan OPEN (the listed miss), scan shift, reset check
(A0 and A1), flat timing, clock report, reset and acknowledge order PASS.
Sign-off ran without ``--release``; its figures (setup at SS +20.1, +20.0,
+20.0, +20.0 ps; hold at FF +19.5, +2.5, +1.7, +2.5 ps) equal release
1.2's.

The floorplan check, from ``build/checks/project_floorplan.log`` (the
lines that do not read PASS; 63 items pass at the two levels)::

    floorplan attn_head: build/attn_head/global_place.odb, final build/attn_head/final.odb, listed misses scripts/misses.toml
    FLOORPLAN PASS attn_head
    floorplan attn_engine: build/attn_engine/placed.odb, final build/attn_engine/final.odb, listed misses scripts/misses.toml
    utilization   30.2% (2789 um2 of cells and taps over 9230 um2, core less 7 macros with 5 um halos)  REPORT
    spare reach   farthest logic cell wire6431 at 26.6 um from a cluster (limit 25 um, center to center)  MISS
    LISTED MISS floorplan attn_engine spare reach: 26.6 um, limit 25 um, listed at 26.6 um
    FLOORPLAN OPEN attn_engine (1 listed misses: spare reach)

Figures in the failure report
-----------------------------

The timing lines of the report (setup worst slack -190.33 ps against
20.11 ps, worst output port -190.33 against 88.91, hold worst slack
-118.80 against 19.54, worst output port 188.76 against 46.28, each FAIL)
are not the design's. They are, to the hundredth, the first lines of
``build/checks/handoff/clock_source.log`` in this run: the hand-off
check's bad input, the partition's hand-off SDC with its port budgets
counted from the clock source, which must fail (``checks-negative-handoff``
then tests for its FAIL lines). That log now starts with a ``BAD INPUT``
line. The hand-off check itself passed at all four levels in this run
(``build/signoff/steps/handoff-check.log``).

The other lines of the report, ``check flat_timing: mkdir -p
build/checks/flat_unbounded && patch ...`` and the like, were the recipe's
echo of each check's command, which starts with its bad inputs; the
recipe now prints ``check NAME: running, its output in
build/checks/project_NAME.log`` and the verdict.
