eco_stage: the post-route timing ECO stage on the first pass's partition
=======================================================================

``flow/eco.tcl`` was rebuilt and run on a copy of the first pass's routed
partition (``route2``), read with the partition's new scan budgets.

Causes of the earlier failures, reduced to their smallest sequence:

- ``repair_timing`` on the extracted routed top crashed (signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``) when no
  incremental global route was open. With ``global_route -start_incremental``
  first, it ran and made 15 resizes (setup -37.3 to -4.0 ps).
- Routing a routed database again left 124 spacing violations between the
  clock nets, which carry a non-default rule, and the M1 and M2 rails, and
  the router could not clear them in 64 iterations. With the rule taken off
  first it converged in 4.
- The ``checkConnectivity`` stop on ``ahb_haddr[2]`` and the partition's
  crash were not reproduced; a rerun stopped once on DRT-1231 at a pin that
  no edit touched, which the stage now answers by removing that net's wires
  and routing again.

The stage builds its edits from its own reports at SS and FF, with the scan
enable at 0, at 1 and free: ``replace_cell`` on drivers of setup misses,
kept only if total negative slack and worst hold do not get worse, and an
``insert_buffer`` delay cell before each hold miss. Unchanged cells are
locked around legalization, the wires of every net on a changed cell are
removed, and the nets are routed again; the result is extracted in a
session of its own and judged again.

.. list-table::
   :header-rows: 1

   * - Scan enable, corner
     - Setup WNS before, after (ps)
     - Hold WNS before, after (ps)
   * - 0, SS
     - -26.8, +3.2
     - +19.3, +44.1
   * - 0, FF
     - +89.4, +103.8
     - +7.4, +13.9
   * - 1, SS
     - +42.3, +42.3
     - +44.1, +44.1
   * - 1, FF
     - +519.6, +519.6
     - +13.9, +13.9

Cells touched: 1 HB1xp67 and 1 HB2xp67 added, 1 SDFHx1 from L to SL, 1
BUFx2 to BUFx12f; 11 nets routed again, 0 router violations, 882 s. On that
database the stage did not see shift mode's hold paths from ``scan_en``
(9 endpoints at -12 ps in sign-off's ``slack``), so it now also judges the
free scan enable. It has not been run on a routed top, and its bad-input
cases (an unfixable setup miss, a second round) were not exercised.
