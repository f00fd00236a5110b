Runs
====

One row per run that reached a stage. Setup slack is at the slow corner with 5% derates and 0.25 ns setup uncertainty. Before the clock tree, hold is at the slow corner with ideal clocks and is not a sign-off figure. After it, setup and hold are the worst over modes and corners as the sign-off command reads them on extracted parasitics. Area is the standard-cell and macro area reported by the layout tool.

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
   * - clock tree with fences kept
     - 2842975
     - clock tree
     - not judged
     -
     -
     -
     -
     -
     - ``2026-12-24-clock-tree-and-routing.rst``
   * - first routed
     - 2842975
     - detailed route
     - -0.103
     -
     - +0.034
     - 1,362 edges over adjusted capacity, none over tracks
     - 0
     -
     - ``2026-12-24-clock-tree-and-routing.rst``
   * - second routed
     - 2842975
     - detailed route
     - +0.144
     - 0.00
     - +0.116
     - 1,362 edges over adjusted capacity, none over tracks
     - 0
     -
     - ``2026-12-24-clock-tree-and-routing.rst``
   * - final routed, fit density 0.45
     - 639e65f
     - GDS, whole sign-off
     - +0.276
     - 0.00
     - +0.117
     - 428 edges over adjusted capacity, none over tracks
     - 0
     - 1,866,235
     - ``2026-12-24-signoff.rst``
   * - from-empty rebuild
     - 4cd79fa
     - GDS, whole sign-off
     - +0.276
     - 0.00
     - +0.117
     - 428 edges over adjusted capacity, none over tracks
     - 0
     - 1,866,235
     - ``2026-12-24-from-empty.rst``
   * - scan_en timed in shift, 30 ns flow bound
     - d8a6ce3
     - detailed route, sign-off timing checks
     - +0.526
     - 0.00
     - +0.117
     - 208 edges over adjusted capacity, none over tracks
     - 0
     - 1,867,470
     - ``2026-12-24-scan-enable-and-fit-region.rst``
   * - try: scan_en tree held after repair_design
     - d8a6ce3 with the try
     - detailed route
     - +0.42 (flow)
     - 0.00
     - +0.12 (flow)
     - 680 edges over adjusted capacity
     - 0
     - 1,871,760
     - ``2026-12-24-scan-enable-and-fit-region.rst``
   * - try: scan_en flow bound 10 ns
     - d8a6ce3 with the try
     - detailed route
     - +0.40 (flow)
     - 0.00
     - +0.12 (flow)
     - 409 edges over adjusted capacity
     - 0
     - 1,867,407
     - ``2026-12-24-scan-enable-and-fit-region.rst``
   * - try: fit region down the east strip
     - d8a6ce3 with the try
     - detailed route
     - +0.26 (flow)
     - 0.00
     - +0.12 (flow)
     - 1,043 edges over adjusted capacity
     - 0
     - 1,887,743
     - ``2026-12-24-scan-enable-and-fit-region.rst``
   * - try: platform Liberty in the layout stages
     - 5eff054 with the try
     - detailed route, sign-off slack check
     - +0.124
     - 0.00
     - +0.111
     - 342 edges over adjusted capacity
     - 0
     - 1,868,708
     - ``2026-12-24-scan-enable-and-fit-region.rst``
   * - release run A, from empty
     - 0740e99
     - GDS, whole sign-off (crossings failed)
     - +0.526
     - 0.00
     - +0.117
     - 208 edges over adjusted capacity, none over tracks
     - 0
     - 1,867,470
     - ``2026-12-24-release.rst``
   * - release run A2, from empty
     - 6a2169d
     - GDS, whole sign-off
     - +0.526
     - 0.00
     - +0.117
     - 208 edges over adjusted capacity, none over tracks
     - 0
     - 1,867,470
     - ``2026-12-24-release.rst``
   * - release 1.0, from empty
     - f6c3e99
     - GDS, whole sign-off, views
     - +0.526
     - 0.00
     - +0.117
     - 208 edges over adjusted capacity, none over tracks
     - 0
     - 1,867,470
     - ``2026-12-24-release.rst``
   * - release bars, signoff --release
     - f6c3e99
     - whole sign-off with --release, on the release build
     - +0.526
     - 0.00
     - +0.117
     - 208 edges over adjusted capacity, none over tracks
     - 0
     - 1,867,470
     - ``2026-12-24-release.rst``
   * - synthesis, score unit at the rate of LANES
     - ba71d44
     - synthesis
     - -1.611 (before repair)
     - 
     - 
     - 
     - 
     - 1,653,197
     - ``2026-12-24-score-unit.rst``
   * - scan_en tree on release 1.0's netlist (6 threads)
     - 92b6a38
     - detailed route, sign-off timing groups
     - +0.467
     - 0.00
     - +0.117
     - 241 edges over adjusted capacity
     - 0
     - not counted
     - ``2026-12-24-scan-enable-tree.rst``
   * - new score unit, release 1.0's flow
     - 243b70d
     - detailed route
     - +0.47 (flow)
     - 0.00
     - +0.10 (flow)
     - 413 edges over adjusted capacity
     - 0
     - 1,852,211
     - ``2026-12-24-release-1.1-layout.rst``
   * - new score unit with the tree, fit region at 45%
     - 874b43b
     - detailed route
     - +0.52 (flow)
     - 0.00
     - +0.12 (flow)
     - 583 edges over adjusted capacity
     - 0
     - 1,840,147
     - ``2026-12-24-release-1.1-layout.rst``
   * - tries at global route: fit region, placement density, no tree
     - 874b43b with the tries
     - global route
     - +0.43 to +0.65 (flow)
     - 0.00
     - +0.10 (flow)
     - 45 to 1,393 edges over adjusted capacity
     - 
     - not counted
     - ``2026-12-24-release-1.1-layout.rst``
   * - fit region at 40%, recorded sign-off
     - 0c8a78e
     - GDS, whole sign-off, views
     - +0.453
     - 0.00
     - +0.110
     - 58 edges over adjusted capacity, none over tracks
     - 0
     - 1,846,289
     - ``2026-12-24-release-1.1-layout.rst``
   * - release 1.1, from empty
     - 4d20c07
     - GDS, whole sign-off, views
     - +0.453
     - 0.00
     - +0.110
     - 58 edges over adjusted capacity, none over tracks
     - 0
     - 1,846,289
     - ``2026-12-24-release-1.1.rst``
   * - release bars, signoff --release
     - 4d20c07
     - whole sign-off with --release, on the release build
     - +0.453
     - 0.00
     - +0.110
     - 58 edges over adjusted capacity, none over tracks
     - 0
     - 1,846,289
     - ``2026-12-24-release-1.1.rst``
   * - ECO 1, first route (layout tool's timing)
     - not committed
     - ECO routed
     - -1.65
     - -12.34
     - +0.11
     - incremental, none
     - 0
     -
     - ``2026-12-24-release-1.2.rst``
   * - ECO 1, new cells repaired at 0.6 ns, sign-off slack and frozen checks
     - not committed
     - ECO routed, part of the sign-off
     - +0.019
     - 0.00
     - +0.109
     - incremental, none
     - 0
     -
     - ``2026-12-24-release-1.2.rst``
   * - ECO 1, repaired again on extracted wires, whole sign-off without DRC, power and IR
     - 22b8f83
     - ECO routed, sign-off stopped after 42 minutes
     - slack check passed
     -
     -
     - incremental, none
     - 0
     -
     - ``2026-12-24-release-1.2.rst`` (parasitics failed on 43 nets named with bare brackets)
   * - release 1.2, from empty
     - 94b1381
     - GDS, whole sign-off of fre and fre_eco1, views
     - +0.185
     - 0.00
     - +0.109
     - incremental, none
     - 0
     - 1,850,272
     - ``2026-12-24-release-1.2.rst``
   * - release 1.3, spares planned over the free core area
     - df057a9
     - detailed route (router's own timing)
     - +0.57
     - 0.00
     - +0.12
     - none
     - 0
     - 1,860,882
     - ``2026-12-24-release-1.3.rst``
   * - release 1.3, spares planned over release 1.2's cells, first whole sign-off
     - 992356f
     - GDS, whole sign-off (mutants failed on the SCORE_MIN bench before its fix, record on the new figures)
     - +0.362
     - 0.00
     - +0.113
     - none
     - 0
     - 1,860,383
     - ``2026-12-24-release-1.3.rst``
   * - release 1.3, spares kept out of the register-file slices
     - 992356f, plan changed
     - spare plan (reach 2.85 times the bounds), stopped
     -
     -
     -
     -
     -
     -
     - ``2026-12-24-release-1.3.rst``
   * - release 1.3, from-empty release run
     - 0dbe45b
     - GDS, whole sign-off, views
     - +0.362
     - 0.00
     - +0.113
     - none
     - 0
     - 1,860,383
     - ``2026-12-24-release-1.3.rst``
   * - release 1.4, ECO 2 on release 1.3's database rebuilt at c02f2a3, trial of the logic, timing and layout checks
     - b9b7d97 to 2fbef84
     - metal-only edit, route, GDS; sign-off without the function checks and decks
     - +0.362
     - 0.00
     - +0.113
     - none
     -
     - 1,860,383
     - ``2026-12-25-release-1.4.rst``
   * - release 1.4, first release run
     - e2046da
     - ``fre``: from empty to SIGNOFF PASS; ``fre_eco2``: stopped in the tap proof after six rounds
     - +0.362
     - 0.00
     - +0.113
     - none
     - 0
     - 1,860,383
     - ``2026-12-25-release-1.4.rst``
   * - release 1.4, ``fre_eco2`` in the same build folder after the tap queries were narrowed
     - d4d2341
     - metal-only ECO, views, own checks, whole sign-off
     - +0.362
     - 0.00
     - +0.113
     - none
     - 0
     - 1,860,383
     - ``2026-12-25-release-1.4.rst``
   * - release 1.4, from-empty release run of both levels
     - 08303d9
     - from empty: ``fre`` and ``fre_eco2`` whole sign-off, SIGNOFF PASS at both
     - +0.362
     - 0.00
     - +0.113
     - none
     - 0
     - 1,860,383
     - ``2026-12-25-release-1.4.rst``
   * - trial 1 at 7.142 ns, release 1.4's flow on the merged RTL
     - 617189c's sources
     - routed, flow timing
     - -0.403
     - -75.48
     - +0.12
     - none
     -
     - 1,875,895
     - ``2026-12-25-trial-140mhz.rst``
   * - trial 2, early macro clocks
     - caa8ff9
     - GDS, sign-off timing groups
     - +0.008
     - 0.00
     - +0.121
     - none
     -
     - 1,876,795
     - ``2026-12-25-trial-140mhz.rst``
   * - trial 3, routed setup margin 0.35 ns on the nominal rules
     - caa8ff9 with the margin changed
     - GDS, sign-off timing groups
     - +0.007
     - 0.00
     -
     - none
     -
     -
     - ``2026-12-25-trial-140mhz.rst``
   * - trial 4, routed repair on the sign-off's slow corner
     - 89696f1
     - GDS, sign-off timing groups
     - +0.222
     - 0.00
     - +0.108
     - none
     -
     -
     - ``2026-12-25-trial-140mhz.rst``
   * - release 1.5, first from-empty run
     - 4eb9e02
     - stopped in the floorplan check (fit region at 0.4001)
     -
     -
     -
     -
     -
     -
     - ``2026-12-25-release-1.5.rst``
   * - release 1.5, from-empty release run
     - 7d6d45c
     - from empty: whole sign-off, SIGNOFF PASS
     - +0.162
     - 0.00
     - +0.098
     - none
     - 0
     - 1,874,987
     - ``2026-12-25-release-1.5.rst``
   * - mutant draws, seeds 1 to 5
     - e8d7371 to b51df70 at 8.333 ns; 7d6d45c at 7.142 ns
     - sign-off mutants check
     -
     -
     -
     -
     -
     -
     - ``2026-12-25-mutant-draws.rst``
   * - release 1.6 spare trials, gated spare flops (135 groups)
     - ccc04cf, on release 1.5's netlist
     - clock tree, early sign-off check (failed constrained: 141 unconstrained endpoints)
     - +0.02 (flow)
     -
     -
     -
     -
     -
     - ``2026-12-25-spares-legalized.rst``
   * - release 1.6 spare trials, top-up after global placement and after repair
     - 893823e to 97a255b
     - detailed route
     - +0.19 (flow)
     - 0.00
     - +0.12 (flow)
     - 866 edges over adjusted capacity, all with free tracks
     - 0 (router)
     -
     - ``2026-12-25-spares-legalized.rst``
   * - release 1.6 power trial A, gates where placed
     - 08e9df5 (47 spare groups)
     - whole sign-off, all passed but record
     - +0.165
     - 0.00
     - +0.109
     - 744 edges over adjusted capacity, all with free tracks
     - 0
     -
     - ``2026-12-25-power-trials.rst``
   * - release 1.6 power trial B, gates at their registers
     - 08e9df5 with clock_gates_at_registers 1
     - detailed route
     - +0.18 (flow)
     - 0.00
     - +0.12 (flow)
     - 730 edges over adjusted capacity, all with free tracks
     - 0 (router)
     -
     - ``2026-12-25-power-trials.rst``
   * - release 1.6, from-empty release run
     - f16a5bb
     - from empty: whole sign-off, SIGNOFF PASS
     - +0.287
     - 0.00
     - +0.106
     - 834 edges over adjusted capacity, all with free tracks
     - 0
     - 1,903,356
     - ``2026-12-25-release-1.6.rst``
   * - release 1.6 mutant draws, seeds 1 to 5
     - f16a5bb
     - sign-off mutants check
     -
     -
     -
     -
     -
     -
     - ``2026-12-25-mutant-draws-1.6.rst``
   * - release 1.5 and 1.6 spread, three one-site moves each
     - 7d6d45c, f16a5bb with ``SITE_MOVE``
     - global route
     - -0.14 to +0.25 (flow)
     -
     - +0.10 (flow)
     - 90 to 210 and 834 to 1,013 edges over adjusted capacity
     -
     -
     - ``2026-12-25-layout-figures-1.6.rst``
   * - release 1.7 trials 1 to 5, layout and three one-site moves each
     - d558c52 and later, trial files named in the record
     - global route (trial 4 detailed route)
     - -0.19 to +0.36 (flow)
     -
     - +0.10 (flow)
     - 127 to 1,788 edges over adjusted capacity, all with free tracks
     - 0 (router, trial 4)
     -
     - ``2026-12-25-layout-trials-1.7.rst``
   * - release 1.7, from-empty release run
     - 67525dc
     - from empty: whole sign-off, SIGNOFF PASS
     - +0.332
     - 0.00
     - +0.103
     - 127 edges over adjusted capacity, all with free tracks
     - 0
     - 1,901,128
     - ``2026-12-25-release-1.7.rst``
   * - own-bench stimulus for the seed 1 and 5 survivors, turned board after a core reset
     - 3739234
     - sign-off lock, design and bench checks, and the bench check on two changed copies
     -
     -
     -
     -
     -
     -
     - ``2026-12-26-mutant-stimulus.rst``
   * - release 1.8 benches before any change, at release 1.7's commit
     - 67525dc
     - sign-off lock, design and bench checks, the own bench in the four-state simulator, the gate bench and the workload trace
     -
     -
     -
     -
     -
     -
     - ``2026-12-26-bench-baseline-1.8.rst``
   * - release 1.8, from-empty release run
     - 805b282
     - from empty: whole sign-off, SIGNOFF PASS, the GDS equal to release 1.7's
     - +0.332
     - 0.00
     - +0.103
     - not measured again; the GDS is release 1.7's (127 edges)
     - 0
     - not measured again (release 1.7: 1,901,128)
     - ``2026-12-26-release-1.8.rst``
   * - release 1.9, first layout of the clk-edge core reset
     - 27545fd with b0c006b's spare trace
     - route, and the sign-off's checks but bench, coverage, mutants, gatesim, DRC, LVS and faults on it
     - -0.008
     - -0.09
     - +0.106
     - not measured
     - not run
     -
     - ``2026-12-26-release-1.9.rst``
   * - release 1.9, release run
     - db75149
     - layout from empty at 1960f86, whole sign-off with --record and under --release, SIGNOFF PASS
     - +0.257
     - 0.00
     - +0.107
     - 363 edges
     - 0
     - 1,893,511
     - ``2026-12-26-release-1.9.rst``
