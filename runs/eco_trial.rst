eco_trial: the I/O ECO script on the first pass's base, through global route
=============================================================================

``flow/io_eco.tcl`` (``make eco-trial``) was run on a copy of the first
pass's routed top (``route3``), before the output stage moved to the spine's
east end, with the ECO's budgets (``s_axis_`` 52%, ``m_axis_`` 50%, AHB
45%). It moved the 259 ``m_axis_`` pins to the east edge on M4 and M6 in the
output register's bit order, made its data-path edits and routed globally
with no overflow. Slack on global-route estimates, setup at SS, hold at FF:

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - Setup after pin moves (ps)
     - Setup after edits (ps)
     - Hold (ps)
   * - s_axis in
     - 258
     - -53.7
     - -20.9
     - +5.2
   * - s_axis out
     - 1
     - +151.5
     - +117.2
     - +166.3
   * - m_axis in
     - 1
     - +67.5
     - +67.5
     - +2.6
   * - m_axis out
     - 258
     - +180.7
     - +180.7
     - +81.1
   * - ahb in
     - 60
     - +386.6
     - +370.6
     - +72.6
   * - ahb out
     - 34
     - +869.0
     - +868.8
     - +130.3

The path that the ECO must speed up is ``s_axis_tvalid`` to the enable pins
of the input stream's entry clock gates. Its largest delay is a hold cell of
the base's repair on the shared port net (HB4xp67, 116 ps), whose own hold
slack (+5.2 ps) leaves no room to swap it faster; it belongs on the branch
that needs it. The frozen check passed on the trial database (0 cells added,
260 resized, 218 moved; 478 of at most 2,022 by ``scripts/check_eco.py``).

Not done: the trial on the new base, which was not routed this session; a
routed ECO database and its sign-off.
