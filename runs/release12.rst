release12: the release 1.2 build
================================

The base was built by ``make -j2 final THREADS=8`` and ``make eco-final
THREADS=8`` in a fresh clone of commit b08c998 with an empty build folder,
started at 22:51 UTC, on the project's machine (15 cores). Commit b08c998
puts the global-route stage back to release 1.1's (design review R-8), so
its flow files equal those of commit 08349be, the flow of release 1.1.
Stepping A1's flow was written while the base ran. Once the base was
done, the later commits were pulled into the same clone (they add files and
change the Makefile and check scripts, but no file that a base stage
reads), and ``make a1-final``, ``make handoff`` and the sign-off part of
``make signoff`` ran there. No base stage was run again.

Stage times (UTC): partition synthesized 22:52, routed 23:14, views 23:23;
top tree 23:31, global route 23:49, detailed route 00:15, ECO stage 00:48
(one round, 1,983 s), final 00:59; ECO revision 01:13; A1 mapped 01:04,
routed in two rounds and streamed 01:21; hand-off views 01:32.

Repeatability
-------------

Against run ``release11c`` (release 1.1, commit 08349be):

- Every database of the partition, the top and the I/O ECO revision
  (synthesis, floorplan, grid, placement, tree, global and detailed route,
  ECO stage, leakage stage, ``final.odb``), the netlists, the DEF files and
  the partition's LEF and Liberty views are equal by md5, with one
  exception below.
- The SPEF files differ only in their ``*DATE`` line, and the GDS files
  only in the dates of their headers (``scripts/fingerprint.py`` leaves
  them out).
- The top's ``placed.odb`` differs in the orientation of two cells,
  ``_17820_`` (MX against R180) and ``_17823_`` (MY against R0), at the
  same places. The tree stage's legalization sets them again, and its
  database and every later one are equal, so the final layout is
  repeatable. The same two-cell difference was seen in run ``release1``;
  the detailed placement step that leaves it was not traced further.
- The committed hand-off views of ``attn_head``, ``attn_engine`` and
  ``attn_engine_eco`` equal the rebuilt ones, all 36 files.

A0's fingerprint check (``eco/a0_top.md5``) passes, so stepping A1 started
from the released A0. Stepping A1's databases equal by md5 those of its
development run (``runs/a1.rst``): ``patched.odb`` 2cec61c5,
``routed.odb`` and ``final.odb`` 075f922c.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in the same clone at
commit 486fc56 (with A1's recorded row in ``runs/signoff.csv``); ``make``
found every database, GDS and hand-off view up to date and ran the four
sign-offs and the checks. Before the project's checks started, commits
9ea90fd and c2382ef were pulled (``project-checks`` runs every check, and
flat timing's second bad input); they change no flow, constraint or
configuration file::

    SIGNOFF PASS attn_head: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS attn_engine: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS attn_engine_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS attn_engine_a1: 32 passed; not applicable: antenna, faults
    A0 ERRATUM PASS

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
     - Power
     - IR drop
     - Port-register skew, SS
     - ``frozen``
   * - ``attn_head``
     - +20.1 ps
     - +19.5 ps
     - 30.58 mW
     - 0.41%
     - 16.2 ps
     - not applicable
   * - ``attn_engine`` (A0)
     - +20.0 ps
     - +2.5 ps
     - 141.40 mW
     - 1.62%
     - 25.8 ps
     - not applicable
   * - ``attn_engine_eco``
     - +20.0 ps
     - +1.7 ps
     - 141.39 mW
     - 1.62%
     - 25.8 ps
     - 1 cell resized and 4 moved, 285 nets rerouted
   * - ``attn_engine_a1`` (A1)
     - +20.0 ps
     - +2.5 ps
     - 141.40 mW
     - 1.62%
     - 25.8 ps
     - 0 cells added, removed, resized or moved; 17 nets rerouted

Each level's ``record`` check compares with ``runs/signoff.csv``: A0, the
partition and the I/O ECO revision with their rows from run ``release11c``,
A1 with its row from a ``--record`` run of these databases, made before the
release runs (SIGNOFF PASS, 31 checks).

The project's own checks
------------------------

In the recipe, after the sign-off runs:

- ``make a1-erratum``: the A1 testbench's new tests fail on A0's RTL with
  the erratum's lines (``A0 ERRATUM PASS``).
- ``make handoff-check``: the hand-off views of all four levels, timed
  alone in ``sta``, give sign-off's WNS and output-port slacks within
  0.05 ps (A1's largest difference, shift-mode output port at SS), after
  the checks' bad inputs.
- ``make eco-check``: the I/O ECO revision's instance budget (5 of at most
  1,997), budgets, east pins and order pass; its flat timing passes in both
  modes at SS and FF, now at +20.0 ps of setup at SS (design review R-7).
- ``make a1-check``: the routing script's two bad inputs fail as they
  should, scan shift passes through A1's 21 chains with the partitions
  (21,389 flops), and A1's flat timing passes (func +20.0 ps setup at SS
  and +2.5 ps hold at FF, shift +22.3 ps and +2.5 ps).
- ``make project-checks``: scan shift, the reset check on A0's and A1's
  RTL, flat timing (func +20.0 / +2.5 ps, shift +22.5 / +2.5 ps), the
  clock report and the reset and acknowledge order pass. The floorplan
  check fails at the top, as in release 1.1, on the spare reach of A0::

      spare reach   farthest logic cell wire6431 at 26.6 um from a cluster (limit 25 um, center to center)  FAIL

Since ``project-checks`` failed, the recipe stopped before
``make leakage-report``, which was run next by hand on the same databases
together with ``make a1-check`` again at commit ad8cd5c, whose bad input
for the routing comparison names only the extra net (the recipe's run had
grepped only for the failure).

``make leakage-report``: standard-cell leakage of the partition 0.0161 mW
at TT and 0.1605 mW at SS, of the top 0.0113 mW and 0.1108 mW, the figures
of run ``release11c`` (``leakage report attn_head: PASS``,
``leakage report attn_engine: PASS``).
