route4: attn_head rebuilt and signed with the committed flow
============================================================

The partition was rebuilt from synthesis to GDS with the flow of the commit
that adds this record, and the scan budgets of the partition's SDC (75% of the period
outside its scan ports in both modes, ``scan_en`` timed as an input in
shift mode). ``signoff run signoff/attn_head.toml --record`` gives
SIGNOFF PASS, 28 checks passed.

Each chain now starts and ends on a flop placed inside its pin::

    scan_stitch: bias_line\[1\]\[0\]_reg placed inside scan_in[0]
    scan_stitch: bias_line\[2\]\[0\]_reg placed inside scan_in[1]

The ECO stage found nothing under its margins (10 ps hold, 0 ps setup, in
the three states of the scan enable) and passed the routed database through::

    eco: before, 0 hold and 0 setup endpoints under the margins (10 ps, 0 ps)
    eco: no endpoint under the margins, the routed database passes unchanged

.. list-table::
   :header-rows: 1

   * - Figure
     - route2 (first pass)
     - route4
   * - Setup, SS, func
     - +42.3 ps
     - +18.8 ps
   * - Hold, FF
     - +7.9 ps
     - +15.5 ps
   * - Setup, SS, shift
     - 
     - +753.3 ps
   * - Port-register skew
     - 
     - 23.2 ps (limit 53.6)
   * - Placed cells
     - 37,391
     - 34,958
   * - Power on the workload
     - 31.0 mW
     - 30.9 mW
   * - Static IR drop
     - 0.48%
     - 0.40%
   * - Die
     - 13,559 um2
     - 13,558.7 um2 (goal 13,700)

Setup fell by 23.5 ps because the chain ends now sit at the pins, so the
flops that serve as chain ends (bias-line and sequencer registers near the
pins) were moved there, and the scan ports keep only a quarter of the
period inside. Hold buffers after the tree were 3,707 with the uniform
20 ps margin.

The scan shift simulation passes on all four chains (`scripts/scan_shift.py`).
Not run on this database: flat timing and the scan shift simulation with a
top built from it, since the top has not been rebuilt (``runs/route5.rst``).
The tree, global route and detailed route stages of this build read
``flow/cts.tcl`` and ``flow/global_route.tcl`` before their last edits,
which only add branches that the partition does not take (port-register
taps, SRAM clock advance, held port nets, legalization distance).

Identity rebuild, flow of commit 9b0f792: the tree, global route and
detailed route stages were run again from this build's ``placed.odb`` in a
folder of their own, at 8 threads, and gave byte-identical databases
(``md5sum``: ``cts.odb`` abaf139c..., ``global_route.odb`` 4fe7f70a...,
``routed.odb`` b3bfd41d..., equal in both folders). The ECO stage
(``flow/eco.tcl`` as committed) found no endpoint under its margins
(setup +18.8 ps at SS, hold +15.5 ps at FF with the scan enable free) and
passed the routed database on unchanged, so ``final.odb`` and the views
stand as signed.

Layout: ``runs/route4_attn_head.png``.
