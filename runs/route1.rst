First routed partition and its sign-off
=======================================

``attn_head`` went from synthesis to GDS at 8 threads with the two RTL fixes of
the first placement, the scan stitcher that removes dead tie buffers, and
clock-tree, routing and finishing stages. Setup before repair at placement
rose from -118 ps to +68 ps, because the K ring's part select now has one
register for every two lanes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
   * - Placement, ideal clock
     - +68.3
     - -0.6
   * - Clock tree, after repair
     - +46.8
     - +17.8
   * - Global route, after repair
     - +23.7
     - +18.0
   * - Sign-off, extracted
     - +38.8
     - +13.9

Detailed routing ended with 0 router violations. ``signoff run
signoff/attn_head.toml --record`` then passed 26 checks: equivalence of the
final netlist to the synthesized one, structure, crossings, gate-level
simulation from random starts, coverage (99.0% lines, 97.8% branches),
mutants (90% and 90%), every timing check in both modes at SS, TT and FF,
placement, grid, routing, power (31.0 mW, 18.6 mW of it in the four
macros at their stated figures), IR drop (0.60% against the partition's
0.8%), DRC (no marker beyond the stock classes) and LVS. Clock skew at the
port registers was 42 ps and the clock slew 18 ps.

One check failed::

    FAIL  rtl  5 of 6 items passed, 933 s
          fail registers: 96 of 4454 registers' next states differ from the RTL:
          u_score.product[1][0], u_score.product[1][10], ...

Its points list gives 16 differing bits, all of lane 1's product register,
and 80 unmatched registers in the score sum and the weight path. The first
route, before the part select was split into one register per copy, showed
the same 16 bits, so the split did not cause it. The bench passes on the
synthesized and final netlists, and the final netlist is proved equal to the
synthesized one, so the difference lies between the RTL and synthesis. It is
on the pending list with that description until its cause is found.

The scan shift simulation of the routed netlist passed on all 4 chains (1,113,
1,113, 1,113 and 1,114 flops).

Not run on this database: flat timing with the top. Placed cells were 37,428
against the plan's 26,000, because synthesis gave 30,019 cells and the
clock tree, hold and repair buffers added the rest. The SRAMs have typical
views only, so their timing is an estimate under a 10% derate.
