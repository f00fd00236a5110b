Runs
====

One row per run that reached a stage. Slack is at the slow corner with 5% derates and 0.25 ns setup uncertainty. Hold is at the slow corner before any clock tree, so it is not a sign-off figure. Area is the standard-cell area reported by the placer, macros included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um²)
     - record
   * - synthesis, LANES = 8
     - 4fe4285
     - synthesis
     - -1.61 (before repair)
     - -512.6
     -
     -
     -
     - 1,700,598
     - ``2026-12-23-size.rst``
   * - synthesis, LANES = 7
     - 2842975
     - synthesis
     - -1.86 (before repair)
     - -528.7
     -
     -
     -
     - 1,669,512
     - ``2026-12-23-size.rst``
   * - first placement
     - 2842975
     - detailed placement
     - 0.00 (worst +0.46)
     - 0.00
     - -0.50 (SRAM input hold)
     - 8% of the die over capacity at the route estimate, peak 150%
     - not routed
     - 1,827,276
     - ``2026-12-23-placement.rst``
