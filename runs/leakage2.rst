leakage2: leakage recovery in the release 1.1 build
===================================================

The leakage stage (``flow/leakage.tcl``) of run ``release11c``, on each
level's database after the ECO stage, at 8 threads. Against the stage of
``runs/leakage1.rst`` it differs in two ways:

- every combinational cell with an input on a clock net now keeps its
  flavour with the clock network, which takes in the tree builder's dummy
  loads (``clkload*``, swapped in ``leakage1``);
- once the candidates are used up without meeting the stage's goal, the
  cells that a halving sent back without evidence against them are tried
  again, by the same score, in batches of 150 (``leakage_retry_batch``).

The second change is the stage's second attempt at the top, whose first
(``leakage1``) stopped at 50.0% of release 1.0's leakage at SS. On a copy
of that build's top it reached 0.1123 mW at SS with the clock cells kept,
where the first attempt had reached 0.1138 mW with them swapped.

Leakage
-------

Standard cells only, SRAMs and partitions left out, from ``make
leakage-report`` (``scripts/leakage_report.tcl``) on each final database.
Release 1.0's figures are those of ``runs/leakage1.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Release 1.0 (mW)
     - Stage input (mW)
     - Release 1.1 (mW)
     - 1.1 against 1.0
   * - ``attn_head``
     - TT, 25 C
     - 0.0368
     - 0.0372
     - 0.0161
     - 43.8%
   * - ``attn_head``
     - SS, 100 C
     - 0.3533
     - 0.3566
     - 0.1605
     - 45.4%
   * - ``attn_engine``
     - TT, 25 C
     - 0.0238
     - 0.0242
     - 0.0113
     - 47.5%
   * - ``attn_engine``
     - SS, 100 C
     - 0.2276
     - 0.2294
     - 0.1108
     - 48.7%

Both levels meet the goal, at most half of release 1.0's, at both corners.
The partition's stage met its own goal (45% of its input) in the first
pass. The top's did not, and stopped with every candidate tried::

    leakage: goal not met, candidates exhausted at 0.0114 mW at TT and 0.1108 mW at SS, goal 0.0109 and 0.1032 mW

so its margin against the goal is 1.3 points at SS. What limits it is
unchanged from ``runs/leakage1.rst``: the groups that keep their flavour
and the swaps refused for setup.

Flavour mix at the final databases, by count (area):

.. list-table::
   :header-rows: 1

   * - Level
     - LVT
     - RVT
     - SLVT
   * - ``attn_head``
     - 34.0% (28.1%)
     - 65.5% (71.5%)
     - 0.5% (0.4%)
   * - ``attn_engine``
     - 23.3% (25.4%)
     - 75.7% (74.0%)
     - 1.0% (0.7%)

Of the SLVT cells left, 183 of the partition's 185 and 124 of the top's
201 have a pin on a clock net and keep their flavour. The partition's other
two (``OAI21x1``) were not reached, since its stage met its goal first; the
top's other 77, mostly buffers, were kept by another rule or refused, since
its stage tried every candidate.

Swaps
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Kept by rule
     - Swaps made
     - Refused: setup, hold, slew, taken back
     - Time
   * - ``attn_head``
     - clock 876, ports 366, fanout 81, scan enable and resets 172,
       spares 372
     - 19,181 LVT to RVT, first pass only
     - 2,364, 0, 38, 6,412
     - 450 s
   * - ``attn_engine``
     - clock 664, ports 657, fanout 56, stream port flops 777,
       ``m_axis_tready`` tree 368, channel repeaters 417, scan enable and
       resets 64, spares 288
     - 11,577 (45 SLVT to LVT, 11,532 LVT to RVT); the second pass retried
       3,170 cells
     - 1,713, 4, 70, 131
     - 350 s

The partition leaves 6,412 cells taken back, because it met its goal in the
first pass and the second pass runs only when the goal is not met.

Endpoints by slack
------------------

Setup endpoints in the functional mode at SS, from ``scripts/slack_bins.tcl``
on the stage's input (``eco.odb``) and output (``leakage.odb``) with the
stage's SPEF. As in ``leakage1``, the script's session does not time the
partition's ``scan_in`` port paths (its worst reads 20.1 ps after the stage
where the stage read 19.9 ps).

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - ``attn_head`` before
     - ``attn_head`` after
     - ``attn_engine`` before
     - ``attn_engine`` after
   * - 20 to 25
     - 4
     - 74
     - 0
     - 36
   * - 25 to 50
     - 2
     - 115
     - 0
     - 52
   * - 50 to 100
     - 22
     - 144
     - 126
     - 195
   * - 100 to 200
     - 231
     - 295
     - 288
     - 465
   * - 200 and more
     - 8,997
     - 8,628
     - 9,134
     - 8,800
   * - All
     - 9,256
     - 9,256
     - 9,548
     - 9,548

Hold cells
----------

Hold repair takes RVT delay cells only. The partition's final database
holds 3,702 ``HB4xp67_ASAP7_75t_R``, as in ``leakage1``; the top's 2,024
(1,849 ``HB4xp67`` from global routing's repair, 172 ``HB1xp67`` and 3
``HB2xp67`` from the ECO stage). The leakage stage adds and removes none.

Correlation with sign-off
-------------------------

The stage's worst endpoints against the ``--release`` run of sign-off, in
ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Stage
     - Sign-off
   * - ``attn_head``
     - setup, func, SS
     - 19.9 (``bias_line[1][0]_reg/SI``)
     - 20.1 (WNS, ``u_value.g_lane[9].chain[1][23]_reg/D``)
   * - ``attn_head``
     - hold, func, FF
     - 19.5 (``u_value.g_lane[4].chain[0][18]_reg/SI``)
     - 19.5, same endpoint
   * - ``attn_engine``
     - setup, func, SS
     - 20.0 (``u_normalizer.part[65]_reg/D``)
     - 20.0, same endpoint
   * - ``attn_engine``
     - setup, shift, SS
     - 22.5 (``u_core_regs.ack_rdata[19]_reg/D``)
     - 22.5, same endpoint
   * - ``attn_engine``
     - hold, func, FF
     - 2.5 (``u_stream_out.port_data[195]_reg/SI``)
     - 2.5, same endpoint

The stage reads within 0.2 ps of sign-off on every endpoint compared. The
top's hold (+2.5 ps) was under the stage's +5 ps floor before the stage
(64 endpoints), and the stage let no such endpoint lose more than 0.1 ps.

Weak points
-----------

- The slew check after each batch reads only the swapped cells' own output
  nets, and only where a net's slew is at least half its limit.
- The stage's delay estimate for ranking is a fixed share of each cell's
  present delay, not the Liberty's.
- The top's margin against the goal at SS is 1.3 points; no third attempt
  was needed or made.
