Runs
====

Each row is one flow run at 1071.8 ps, SS for setup and FF for hold, with
5% OCV and 32 ps of setup uncertainty. Placement figures use ideal clocks.
Runs that decided something have a record of their own beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``place1``
     - attn_head
     - detailed placement
     - +0.3 (-118.2 before repair)
     - 0
     - -0.7 (ideal clock)
     - not routed
     - not run
     - 7,268
   * - ``place1``
     - attn_engine
     - detailed placement
     - +38.4 (-149.7 before repair)
     - 0
     - -12.8 (ideal clock)
     - not routed
     - not run
     - 60,500 with the partitions
   * - ``route1``
     - attn_head
     - routed, GDS, sign-off
     - +38.8 (sign-off, SS, extracted)
     - 0
     - +13.9 (sign-off, FF, extracted)
     - 0
     - 0 router, 0 deck (12,573 stock markers)
     - 5,035 (37,428 placed cells)
   * - ``route1``
     - attn_engine
     - global route (overflow), detailed route not finished
     - -255.9 after repair (-124.5 before)
     - -578.9
     - -9.0
     - 1,090
     - not run
     - not reported
   * - ``route2``
     - attn_head
     - routed, GDS, sign-off PASS
     - +42.3 (sign-off, SS, extracted)
     - 0
     - +7.9 (sign-off, FF, extracted)
     - 0
     - 0 router, 0 deck (13,029 stock markers)
     - 5,030 (37,391 placed cells)
   * - ``route3``
     - attn_engine
     - routed, GDS, sign-off (pending list)
     - -30.0 (sign-off, SS, extracted; scan_out ports)
     - -40.3 (3 port endpoints)
     - -4.0 (sign-off, FF, extracted; 5 SRAM inputs)
     - 3,158 at global route (the router's M7 model over the partitions; straight guides replace it for the north outputs)
     - 0 router, 0 deck (75,841 stock markers)
     - 3,109 own cells (20,222 placed cells)
   * - ``route4``
     - attn_head
     - routed, GDS, sign-off (SIGNOFF PASS)
     - +18.8 (sign-off, SS, extracted)
     - 0
     - +15.5 (sign-off, FF, extracted)
     - 0
     - 0 router
     - 4,962 (34,958 placed cells)
   * - ``trial5``
     - attn_engine
     - global route (see ``runs/route5.rst``); not routed
     - +14.5 (tree, SS, estimates)
     - 0
     - +7.7 (tree, FF, estimates)
     - 3,122 at global route
     - not routed
     - 16,289 own cells at placement
   * - ``route6``
     - attn_engine
     - routed, ECO stage, GDS, sign-off (SIGNOFF PASS, see ``runs/route6.rst``)
     - +31.3 (sign-off, SS, extracted)
     - 0
     - +2.2 (sign-off, FF, extracted)
     - 3,025 at global route, all on the north outputs, which get straight guides
     - 0 router, 0 deck
     - 3,073 own cells (19,965 placed cells)
   * - ``release1``
     - attn_head, attn_engine, attn_engine_eco
     - ``make signoff`` from a clean checkout, sign-off with ``--release`` (SIGNOFF PASS at each level, see ``runs/release1.rst``)
     - +18.8, +31.3, +31.3 (sign-off, SS, extracted)
     - 0
     - +15.5, +2.2, +2.2 (sign-off, FF, extracted)
     - as ``route4`` and ``route6``; every database equal byte for byte
     - 0 router, 0 deck
     - as ``route4``, ``route6`` and ``eco1``
   * - ``release11``
     - attn_head, attn_engine, attn_engine_eco
     - spares, ECO stage, leakage stage, GDS, ECO revision, hand-off views, sign-off with ``--release`` (see ``runs/release11.rst``): PASS, FAIL (port skew), FAIL (port skew)
     - +19.7, +20.0, +20.0 (sign-off, SS, extracted)
     - 0
     - +19.5, +5.3, +4.4 (sign-off, FF, extracted)
     - 0 at the partition; the top's as in ``route6``, with straight guides
     - 0 router, 0 deck
     - 4,996 (35,320 placed cells); 3,066 own cells (19,912)
   * - ``release11b``
     - attn_engine, attn_engine_eco
     - ``release11`` with the ECO stage's port-register repair; leakage stage, GDS, ECO revision, hand-off views, sign-off with ``--release`` (SIGNOFF PASS at both, see ``runs/release11.rst``)
     - +20.0, +20.0 (sign-off, SS, extracted)
     - 0
     - +5.3, +4.4 (sign-off, FF, extracted)
     - as ``release11``
     - 0 router, 0 deck
     - 3,066 own cells (19,911 placed cells)
   * - ``release11c``
     - attn_head, attn_engine, attn_engine_eco
     - ``make signoff`` from a clean checkout of 08349be with ``--release`` (SIGNOFF PASS at each level once the new hand-off views were committed, see ``runs/release11c.rst``)
     - +20.1, +20.0, +20.0 (sign-off, SS, extracted)
     - 0
     - +19.5, +2.5, +1.7 (sign-off, FF, extracted)
     - 0 at the partition; the top's as in ``route6``, with straight guides
     - 0 router, 0 deck
     - 4,996 (35,320 placed cells); 3,066 own cells (19,974 placed cells)
   * - ``a1``
     - attn_engine_a1
     - stepping A1 on A0's final database: spare-cell mapping, 17 nets routed alone in two rounds, finish, GDS, sign-off without the hand-off views (see ``runs/a1.rst``)
     - +20.0 (sign-off, SS, extracted)
     - 0
     - +2.5 (sign-off, FF, extracted, both modes)
     - no global route of the design; 0 router violations on the 17 nets
     - 0 router, 0 deck
     - 3,066 own cells (19,974 placed cells), none added, moved or resized
   * - ``release12``
     - attn_head, attn_engine, attn_engine_eco, attn_engine_a1
     - the base rebuilt from a clean checkout of b08c998, equal by md5 to ``release11c``; A1, hand-off views and sign-off with ``--release`` (see ``runs/release12.rst``)
     - +20.1, +20.0, +20.0, +20.0 (sign-off, SS, extracted)
     - 0
     - +19.5, +2.5, +1.7, +2.5 (sign-off, FF, extracted)
     - as ``release11c``
     - 0 router, 0 deck
     - as ``release11c``; A1 as ``a1``
   * - ``clean27``
     - attn_head, attn_engine, attn_engine_eco, attn_engine_a1
     - ``make signoff`` from a clean checkout: the build at 2a16db6, the later steps at 2d862e5 (see ``runs/clean27.rst``); A0's top equal to its fingerprint
     - +20.1, +20.0, +20.0, +20.0 (sign-off, SS, extracted)
     - 0
     - +19.5, +2.5, +1.7, +2.5 (sign-off, FF, extracted)
     - as ``release11c``
     - 0 router, 0 deck
     - as ``release11c``; A1 as ``a1``
