Surviving mutants of the default draw
=====================================

Sign-off's ``mutants`` check passes at both levels on the release
configuration (run ``release1``). The partition's bench caught 27 of 30
mutants over all modules (bar 26) and 18 of 20 in control logic (bar 14),
the top's 29 of 30 and 15 of 20. The prover of the check left the
survivors below undecided. We traced each one in the check's mutated
netlist and looked for a stimulus at the top's ports that shows it. We
found none, so the bench was not changed.

The five partition survivors were also simulated against all twelve runs
of the top's bench (each in the partition as instantiated four times in
the top). All 60 runs ended with BENCH PASS.

The reasons below are our arguments from the RTL, for every input sequence
that keeps the interface rules and the 20 ns minimum reset. They are not
proofs, and the mutants stay listed as survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no port shows it
   * - head 5
     - ``u_drain.beat_data`` resets with bit 29 set
     - The value lives only in reset and the cycle after. The normalizer
       takes it only during its own reset, and each held entry is written
       again by the first row's beats before it is read. The sum field
       (bits 16 to 0) never holds bit 29.
   * - head 14
     - ``u_k_ring.masked_now[4]`` inverted
     - ``masked_count`` stores the inverted value too, so part 0 of each
       slot sees the count with bit 4 flipped and part 1 the true count.
       The score array keeps only part 1's masked and first tags.
   * - head 15
     - ``u_k_ring.slot_active`` stuck at 1
     - Between passes the K ring reads the same pass again. Ring writes
       take the SRAM address first, and the first valid slot of the next
       pass clears the softmax state before any row sum is taken.
   * - head 92
     - ``pass_scale`` loaded on every cycle but a pass's first
     - The scale changes only at a chunk's first pass, which comes after
       that chunk's K and V writes, long after the 4-cycle K pipeline has
       drained. Slot 0 is scaled one cycle after the new scale is loaded
       either way.
   * - head 93
     - ``u_score.product_masked`` stuck at 0
     - Masked keys are always the oldest slots and come before the first
       valid slot, whose load clears the maximum, the sum and the
       accumulators. The V side still gates them by ``value_masked``.
   * - top 11
     - ``u_head0.value_wait`` resets to 8
     - One extra V pass, 7 cycles after reset, with zero weights. It ends
       before the first row is requested, or the first real pass restarts
       it, and the real pass's first valid slot clears the accumulators.
   * - top 92
     - ``u_head1.u_k_ring.reading`` never falls
     - As head 15.
   * - top 95
     - ``u_head2.u_k_ring.read_begin`` inverted
     - As head 92.
   * - top 96
     - hold entry 15 loads whenever ``beat_count`` is 16
     - The 17 drain beats always come back to back, so a count of 16 always
       comes with a valid beat, and the count then rests at 17.
   * - top 98
     - ``u_head1.u_v_ring.reading`` stuck at 1
     - Extra V passes come every 256 cycles and land when a back-to-back
       pass would. All four rows are requested within about 136 cycles of
       ``rows_ready`` whatever the back-pressure, so no row is read after it
       is overwritten. The ``stalls`` run holds the sink for 7,000 cycles.
   * - top 102
     - ``u_head2.operand_run`` has no reset
     - With ``OPERAND_DELAY`` of 2 and a reset ``read_valid``, the stage
       clears within 3 clock edges of reset, and the 20 ns minimum reset
       gives about 18. A stray accumulate would be cleared by the next
       first valid slot.

Not done: a formal proof of any of these with a tool of our own, and
draws with other seeds (``--seed``).
