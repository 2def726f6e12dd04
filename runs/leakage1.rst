leakage1: leakage recovery on the 1.1 databases
================================================

The leakage stage (``flow/leakage.tcl``) ran in run ``release11`` (the
top's again in ``release11b``, after the ECO stage's port-register repair)
on each level's routed database after the ECO stage, at 8 threads. It times both
modes at SS and FF with the SPEF that it extracts with the kit's rules and
the SDC's derates, swaps cells in batches of 1,500 by leakage saved per ps
of slack lost, and takes back the cells of a batch that leave an endpoint
under +20 ps of setup or +5 ps of hold, or a net within 10% of its slew or
load limit. It stops at 45% of its input's standard-cell leakage at TT and
at SS, or when no candidate is left.

Leakage
-------

Standard cells only, SRAMs and partitions left out, from
``scripts/leakage_report.tcl`` on each final database (release 1.0's
partition from a rebuild of its commit; its top from the routed database of
that rebuild, because the rebuild stopped in the top's ECO stage, see
``runs/release11.rst``).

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
     - 0.0153
     - 41.6%
   * - ``attn_head``
     - SS, 100 C
     - 0.3533
     - 0.3566
     - 0.1605
     - 45.4%
   * - ``attn_engine``
     - TT, 25 C
     - 0.0238
     - 0.0244
     - 0.0112
     - 47.1%
   * - ``attn_engine``
     - SS, 100 C
     - 0.2276
     - 0.2305
     - 0.1138
     - 50.0%

The partition meets the goal (at most half of 1.0's) at both corners with
a margin. The top reaches 47.1% at TT and 50.0% at SS, at the goal's edge,
because its candidates ran out before the stage's own 45%::

    leakage: goal not met, candidates exhausted at 0.0115 mW at TT and 0.1138 mW at SS, goal 0.0110 and 0.1037 mW

What limits the top is the set of cells that keep their flavour. On the
release 1.0 database, the stream port flops, the clock network, the port
cells, the channel repeaters and the ``m_axis_tready`` enable tree hold
27% of the top's standard-cell leakage at SS, and the swaps refused for
setup another 11%. With the rest at RVT's share (about 16% of LVT's leakage
at SS) the top cannot go much below 48%. Lowering it further needs one of
the kept groups to change, which the plan rules out to protect the trees,
the skew and the ECO's port margins.

Flavour mix at the final databases:

.. list-table::
   :header-rows: 1

   * - Level
     - LVT cells (area)
     - RVT cells (area)
     - SLVT cells (area)
   * - ``attn_head`` 1.0
     - 88.1% (91.1%)
     - 11.4% (8.6%)
     - 0.5% (0.4%)
   * - ``attn_head`` 1.1
     - 41.4% (31.7%)
     - 58.6% (68.3%)
     - 0
   * - ``attn_engine`` 1.0 (routed)
     - 79.6% (84.1%)
     - 19.2% (15.2%)
     - 1.2% (0.8%)
   * - ``attn_engine`` 1.1
     - 33.7% (29.3%)
     - 65.9% (70.4%)
     - 0.4% (0.3%)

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
     - clock 518, ports 366, fanout 81, scan enable and resets 172,
       spares 372
     - 16,931 (185 SLVT to LVT, 16,746 LVT to RVT), 4,399 of them flops
     - 1,718, 0, 38, 5,469
     - 423 s
   * - ``attn_engine``
     - clock 416, ports 657, fanout 56, stream port flops 777,
       ``m_axis_tready`` tree 370, channel repeaters 417, scan enable and
       resets 64, spares 264
     - 9,766 (174 SLVT to LVT, 9,592 LVT to RVT), 2,841 of them flops
     - 1,802, 3, 59, 2,050
     - 285 s

"Taken back" counts cells that the stage returned when a batch left a miss
that its own paths did not explain; it returns the batch's lowest-ranked
half until no miss is left. These cells are mostly sound, and a finer
search would have kept many of them.

Endpoints by slack
------------------

Setup endpoints in the functional mode at SS, from ``scripts/slack_bins.tcl``
on the stage's input and output databases with the stage's SPEF. The
script's session does not time the ``scan_in`` port paths of the partition
(its worst reads 20.1 ps where the stage and sign-off read 19.7 to
19.8 ps), so those few endpoints are missing from the partition's rows.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - ``attn_head`` before
     - ``attn_head`` after
     - ``attn_engine`` before
     - ``attn_engine`` after
   * - 20 to 25
     - 4
     - 65
     - 0
     - 24
   * - 25 to 50
     - 2
     - 88
     - 0
     - 44
   * - 50 to 100
     - 22
     - 154
     - 68
     - 92
   * - 100 to 200
     - 231
     - 313
     - 347
     - 358
   * - 200 and more
     - 8,997
     - 8,636
     - 9,133
     - 9,030
   * - All
     - 9,256
     - 9,256
     - 9,548
     - 9,548

Most endpoints keep their slack. The partition's 153 endpoints between
+20 and +50 ps and the top's 68 are where a later metal fix has the least
room.

Hold cells
----------

Hold repair takes RVT cells only since this release. The partition's final
database holds 3,702 ``HB4xp67_ASAP7_75t_R`` (3,707 and 81 RVT ``BUFx2``
hold buffers in 1.0), and the top's 1,872 RVT delay cells. The stage adds
and removes none.

Correlation with sign-off
-------------------------

The stage's slack on the worst endpoints against the release run of
sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoint
     - Check
     - Stage
     - Sign-off
   * - ``attn_head``
     - ``bias_line[1][0]_reg/SI``
     - setup, func, SS
     - 19.8
     - 19.7
   * - ``attn_head``
     - ``u_value.product[6][16]_reg/D``
     - setup, func, SS
     - 20.1
     - 20.1
   * - ``attn_head``
     - ``u_value.g_lane[4].chain[0][18]_reg``
     - hold, func, FF
     - 19.5
     - 19.5
   * - ``attn_head``
     - ``ld_data_q[109]_reg``
     - hold, func, FF
     - 23.1
     - 22.9
   * - ``attn_engine``
     - ``u_normalizer.part[63]_reg/D``
     - setup, func, SS
     - 20.0
     - 20.0 (WNS)
   * - ``attn_engine``
     - ``u_stream_out.port_data[213]_reg``
     - hold, func, FF
     - 5.3
     - 5.3
   * - ``attn_engine``
     - ``u_core_regs.ack_rdata[19]_reg``
     - setup, shift, SS
     - 26.6
     - 26.8

The stage reads within 0.2 ps of sign-off on every endpoint compared, so
the +20 ps floor holds the +15 ps goal with room. The top's figures are those of run
``release11b``, whose leakage stage made the same 9,766 swaps as run
``release11``'s.

Weak points
-----------

- The clock rule keeps every cell that drives a clock net and every clock
  gate, but not the tree builder's dummy loads (``clkload*``), whose inputs
  hang on clock nets. 279 of them were swapped in the partition and 174 in
  the top. Sign-off's clock and hold checks pass with them, but the plan's
  rule that every clock-network cell keeps its flavour is not met for these
  loads. A fix would change the partition's database and was not made in
  this release.
- The slew check after each batch reads only the swapped cells' own output
  nets, and only where a net's slew is at least half its limit; a net
  upstream whose load changed is left to sign-off's ``electrical`` check.
- The stage's delay estimate for ranking is a fixed share of each cell's
  present delay (a quarter for LVT to RVT), not the Liberty's.
- The top's sign-off SDC procedures record each referenced input delay
  for the whole session, so the stage clears that record before it reads
  the second mode's SDC in the same session.
