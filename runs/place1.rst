First placement of both levels
==============================

The first run took both levels from synthesis through detailed placement and
setup repair with the real RTL, constraints and scan chains, in about 10
minutes on 4 threads. Synthesis gave 29,961 cells and 4,445 flops for
``attn_head`` and 14,227 cells and 3,629 flops for the top's own logic, all
LVT. The partition outline came from the 52% utilization rule at 143.64 x
94.50 um, and the top from the partition size and the 58 um spine at 301.59 x
251.37 um.

Setup met at SS on both levels after repair, but each level had one path that
repair only covered by buffering, and both were fixed in the RTL for the next
run.

From ``reports/legal_setup_ss.rpt`` of the partition, before repair::

    u_k_ring.read_part_reg/QN  u_score.product[0][127]_reg/D  -118.20
    u_k_ring.read_part_reg/QN  u_score.product[0][62]_reg/D    -83.25

The part select of the K ring steers the query multiplexer of all 16 lanes,
128 select loads from one flop. The ring now registers one copy of the select
for every two lanes, and synthesis keeps the copies.

From the top, before repair::

    rst_n_reg/QN  m_axis_tvalid (output)  -149.67

The output valid is gated by the registered core reset, whose flop sat near
the reset synchronizer in the middle of the south side, about 100 um from the
north output pins. Each stream port now has its own copy of the registered
reset, taken from the synchronizer at the same stage, so the gating still acts
in the first cycle of reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - attn_head
     - attn_engine
   * - WNS SS before repair (ps)
     - -118.2
     - -149.7
   * - WNS SS after repair (ps)
     - +0.3
     - +38.4
   * - Hold WNS FF, ideal clocks (ps)
     - -0.7
     - -12.8
   * - Utilization, project definition
     - 52.0%
     - 27.0% of the spine
   * - Utilization, tool
     - 55.4%
     - 82.0%

Not run: clock tree, routing, hold repair, IR drop and DRC. The top was
placed on an abstract of the partition without a clock tree, so its figures
are estimates. The SRAMs have typical views only.
