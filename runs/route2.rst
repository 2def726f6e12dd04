Partition rebuilt with one register per array element: SIGNOFF PASS
===================================================================

``route1`` left ``attn_head`` with one failing check, ``rtl``. Its points
list was read again on a netlist-only database of the synthesized
partition (``signoff run --only rtl``) and gave the same 16 differing bits
of ``u_score.product[1]``, together with 112 registers named
``u_score.product[0][16]`` to ``u_score.product[0][127]`` that have no
partner in the RTL, whose product register is sixteen words of 16 bits.

Cause: the score array's products are an unpacked array, which the front
end hands to synthesis as a memory. The memory passes inside ``synth``
widened it into two 128-bit words, and the flops took the names of the
first two elements, so lane 8's product carried the name of lane 1 and the
check compared it with lane 1. The bench and equivalence passed because the
logic was right; only the names were wrong.

Fix (``flow/synth.tcl``): ``memory -nowiden -nordff`` right after ``proc``,
so each element maps to flops of its own name, and no read-side register is
drawn into a memory. A first try with ``-nowiden`` alone moved three control
registers (``u_softmax.sum_update``, ``u_value.accumulate``,
``u_value.accumulate_final``) into memory read ports, where they lost their
names; ``-nordff`` keeps them. On the synthesized netlist the rtl check then
passed (7 of 7 items; 369 of 13,678 points rest on random cycles).

The partition was rebuilt from synthesis to GDS at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
   * - Clock tree, after repair
     - +46.8
     - +17.8
   * - Global route, after repair
     - +23.7
     - +18.0
   * - Flow report, extracted
     - +42.3
     - +7.4
   * - Sign-off, extracted
     - +42.3
     - +7.9

Detailed routing ended with 0 violations. ``signoff run
signoff/attn_head.toml --record`` gave::

    SIGNOFF PASS attn_head: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

with 4,443 registers, 29,808 synthesized and 37,391 placed cells, 60.5%
utilization, power 31.0 mW on the workload (18.6 mW of it in the four
SRAMs at their stated figures), static IR drop 0.48%, clock skew 46 ps,
clock slew 19 ps, coverage 99.0% of lines and 97.8% of branches, mutants
90% and 90%, DRC with no marker beyond the 13 stock classes, and LVS.
The ``rtl`` check passes with 372 of 13,678 points resting on random runs.

The project's scan shift simulation of the final netlist passed on all four
chains (1,110, 1,111, 1,111 and 1,111 flops; ``scripts/scan_shift.py``).

Open for this level: hold at FF is +7.9 ps, and flat timing at the top can
read block hold a few picoseconds worse than the Liberty view does; the
flat run with the top decides it. SRAM timing rests on typical views under
a 10% derate, so every path through an SRAM is an estimate.
