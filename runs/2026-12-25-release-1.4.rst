Release 1.4
===========

Release 1.4 is commit 08303d9. It adds STATUS bit 4, SCORE_FAILED, to release 1.3 as a metal-only ECO on release 1.3's routed database (``doc/plan.rst``, "ECO 2"): nine spare cells are rewired in Metal1 to Metal5 and their vias, and every cell of release 1.3 keeps its master and its place.

Runs
----

The first run was made in a new clone of e2046da beside the locked limits, with ``build`` pointing at an empty folder, as ``make signoff SIGNOFF_ARGS=--record``. It rebuilt release 1.3 from synthesis to GDS and its views, ran release 1.3's own checks and signed off ``fre``: **SIGNOFF PASS fre** (30 passed; frozen, levels, faults and record not applicable), 95 minutes from the start. Beside that sign-off run it built the ECO, and its tap proof stopped after six rounds (see "Taps"), so ``fre_eco2`` was not reached.

The tap queries were then narrowed and the proof allowed more rounds (726a118, 4d03bb7, d4d2341, which change only ``eco/``, ``tools/eco_taps.py`` and documents). In the same clone, pulled to d4d2341, and the same build folder, ``make signoff_eco2 SIGNOFF_ARGS=--record`` rebuilt the ECO from its patched sources on the routed layout that the first run had made (patched synthesis, tap proof, edit, routing, GDS, fingerprint and mask list, views), ran the ECO's own checks and self-tests beside the sign-off, and gave **SIGNOFF PASS fre_eco2** (31 passed; levels, faults and record not applicable) in 102 minutes, most of it the DRC. Both runs wrote their figures into ``runs/signoff.csv`` under ``--record``. The release commit 08303d9 adds only ``scripts/compare_reports.py`` to d4d2341.

The release run proper was then made at the release commit: a whole ``make signoff SIGNOFF_ARGS=--record`` in a new clone of 08303d9 beside the locked limits, from an empty build folder, partly beside the second run. It rebuilt ``fre`` and its own checks, then built the ECO beside ``fre``'s sign-off and ran the ECO's own checks beside ``fre_eco2``'s, and gave **SIGNOFF PASS fre** (30 passed) and **SIGNOFF PASS fre_eco2** (31 passed) with every own check passing, in 118 minutes (exit 0). It wrote the same ``runs/signoff.csv`` as the two steps above. The summaries below are those of the two steps; the release run's items and figures are the same.

The sign-off summary of ``fre``, in part:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  crossings    12 of 12 items passed, 216 s
   PASS  antenna      1 of 1 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 548 s
   PASS  grid         7 of 7 items passed, 548 s
   PASS  placement    3 of 3 items passed, 670 s
   PASS  parasitics   3 of 3 items passed, 704 s
   PASS  electrical   19 of 19 items passed, 706 s
   PASS  slack        39 of 39 items passed, 716 s
   PASS  corners      12 of 12 items passed, 725 s
   PASS  constrained  19 of 19 items passed, 1182 s
   PASS  clocks       16 of 16 items passed, 1183 s
   PASS  exceptions   3 of 3 items passed, 1183 s
   PASS  sdc          21 of 21 items passed, 1183 s
   PASS  lvs          12 of 12 items passed, 1378 s
   PASS  bench        16 of 16 items passed, 1395 s
   PASS  power        4 of 4 items passed, 1494 s
   PASS  coverage     3 of 3 items passed, 1772 s
   PASS  rtl          7 of 7 items passed, 2015 s
   PASS  ir           2 of 2 items passed, 2120 s
   PASS  macros       15 of 15 items passed, 3021 s
   PASS  routing      6 of 6 items passed, 3590 s
   PASS  gatesim      24 of 24 items passed, 3763 s
   PASS  mutants      2 of 2 items passed, 4023 s
   PASS  drc          3 of 3 items passed, 4881 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre: 30 passed; not applicable: frozen, levels, faults, record

The sign-off summary of ``fre_eco2``:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 269 s
   PASS  placement    3 of 3 items passed, 320 s
   PASS  frozen       9 of 9 items passed, 458 s
   PASS  grid         7 of 7 items passed, 580 s
   PASS  crossings    12 of 12 items passed, 629 s
   PASS  parasitics   3 of 3 items passed, 868 s
   PASS  electrical   19 of 19 items passed, 871 s
   PASS  slack        39 of 39 items passed, 875 s
   PASS  corners      12 of 12 items passed, 876 s
   PASS  equiv        6 of 6 items passed, 878 s
   PASS  bench        16 of 16 items passed, 942 s
   PASS  exceptions   3 of 3 items passed, 1080 s
   PASS  constrained  19 of 19 items passed, 1080 s
   PASS  clocks       16 of 16 items passed, 1080 s
   PASS  sdc          21 of 21 items passed, 1080 s
   PASS  power        4 of 4 items passed, 1407 s
   PASS  coverage     3 of 3 items passed, 1420 s
   PASS  lvs          12 of 12 items passed, 1475 s
   PASS  ir           2 of 2 items passed, 1668 s
   PASS  macros       15 of 15 items passed, 2068 s
   PASS  routing      6 of 6 items passed, 2184 s
   PASS  rtl          7 of 7 items passed, 2359 s
   PASS  gatesim      24 of 24 items passed, 4372 s
   PASS  mutants      2 of 2 items passed, 4490 s
   PASS  drc          3 of 3 items passed, 5109 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre_eco2: 31 passed; not applicable: levels, faults, record

The project's own checks of ``fre_eco2``, on the ECO's routed layout and the patched RTL:

.. code-block:: text

   PASS base layers equal on 9 layers: 047352cd45d24dcd1d89ab48a7ffc977fb45ae0bcb53b4b67597d9060f4c8d5b
   masks to make again: Metal1.drawing Metal2.drawing Metal3.drawing Metal4.drawing Metal5.drawing Via1.drawing Via2.drawing Via3.drawing Via4.drawing
   PASS utilization: 0.52109 of the core for the synthesized cells with scan flops, 11939 um2 of spare cells and the macros, at most 0.5211 as when the outline was fixed (0.51759 without the spares), ...
   PASS regfile distance: 0 paths over 450 um, 0 operand flops fed by no entry, 0 entry flops that feed no operand
   FAIL reach: known miss, 47 groups, 10899 of 66789 logic cells beyond 200.0 um (worst 335.4 um at u_corr._22301_), 7703 of 18604 dense-unit cells beyond 120.0 um (worst 297.7 um at u_ctrl._0647_)
   PASS plan reach: 47 groups, 0 of 66789 logic cells beyond 355.3 um (worst 335.4 um at u_corr._22301_), 0 of 18563 dense-unit cells beyond 221.2 um (worst 218.3 um at u_fit._37338_)
   PASS ties: 1017 gate inputs on their group's tie nets (at most 8 loads a net); 0 inputs off the tie nets (none); 0 outputs driving a net (none); 0 tie nets wrong (none); 9 used gates and flops left...
   PASS flops: 94 spare flops (1 used); 0 with D wrong (none); 0 with CLK wrong (none); 0 with SCE wrong (none); 0 with RESET_B wrong (none); 0 with chain wrong (none)
   PASS used: 9 of 9 used spares checked against the edit's report and the release's record; 0 not in the layout (none); 0 not recorded spares (none); 0 named twice (none); 0 changed since the release...
   INFO spares left: 602 of 611 spare cells unused (ties not counted): sg13g2_nand2_1 92 of 94, sg13g2_nor2_1 93 of 94, sg13g2_inv_1 92 of 94, sg13g2_mux2_1 47 of 47, sg13g2_xor2_1 47 of 47, sg13g2_a2...
   INFO groups left: 45 groups with every cell unused, 2 partly used (g030 5 of 13 used, g039 4 of 13 used), 0 with every cell used (none)
   INFO plan reach left: groups with every cell unused, 45 groups, 0 of 66789 logic cells beyond 355.3 um (worst 335.4 um at u_corr._22301_), 28 of 18563 dense-unit cells beyond 221.2 um (worst 238.0 ...
   equivalence of the routed netlist with the patched RTL: EQUIVALENT (exit 0), functional mode (scan_mode = scan_en = 0)
   SCAN PASS: 8 chains
   unknown: XCHECK PASS
   random_1: XCHECK PASS
   random_2: XCHECK PASS
   idle_units in Verilator: BENCH PASS
   presetn_job in Verilator: BENCH PASS
   cut_write in Verilator: BENCH PASS
   no candidate carries the signal of tap wdata4_n
   SCORE_MIN bench idle_units in the simulator: BENCH PASS
   SCORE_MIN bench presetn_job in the simulator: BENCH PASS
   SCORE_MIN bench cut_write in the simulator: BENCH PASS

Taps
----

``make ECO=eco2 eco_taps`` brought every candidate of ``eco/eco2/taps.toml`` out to a port of release 1.3's routed netlist, and each tap's RTL signal to a port of a copy of release 1.3's RTL, and ran the equivalence checker in rounds. In this run it took five rounds: the first two named one differing port each, the third named 18 (and left 7 undecided, which the next round settled), the fourth one more, and the fifth proved the 29 remaining ports equal (exit 0). Each tap, how it was found, and what was proved (``build/eco2/taps/taps.rpt``):

.. list-table::
   :header-rows: 1

   * - tap
     - query in release 1.3's routed netlist
     - candidates
     - proved net
   * - score_fail: ``state == SEARCH && search_done && (search_failed || score_low)`` in u_ctrl
     - outputs behind u_score's search-failed flop, two cells deep
     - 10
     - ``u_ctrl._0294_`` (nor2b)
   * - search_failed: ``failed_q`` in u_score
     - the flop's output and its copies
     - 1
     - ``_0963_``
   * - status_write_n: ``!write_status`` in u_regs
     - inputs of the gate that clears DONE on a write of 1
     - 3
     - ``u_regs._0446_`` (nand3)
   * - wdata4_n: ``!req_wdata[4]``
     - inverters on the bridge's write-data bit 4
     - 1
     - ``u_regs._0020_``
   * - start: ``write_start``
     - the data input of u_regs.start and its copies
     - 1
     - ``u_regs._0400_``
   * - status_access: ``take && in_registers && word[4:0] == 5'd2``
     - every two inputs of the write strobe's nand3, ANDed
     - 3
     - ``u_regs._0234_`` and ``u_regs._0398_``
   * - write: ``req_write``
     - the bridge's req_write flop output and its copies
     - 2
     - ``_0940_`` and ``_1516_`` (an inverter pair); the edit took ``_1516_``, 100 um from its gate
   * - rdata4_load: ack_rdata[4] loads
     - inputs of the AND-OR that feeds ack_rdata[4]'s inverter
     - 4
     - ``net11284`` (A2)
   * - rdata4_value: the value it loads, under the load
     - every two of those inputs, ANDed
     - 6
     - ``net11284`` and ``net15288`` (A2 and A1)

The STATUS read select is not one net in release 1.3's netlist: release 1.2's read term rebuilt the read multiplexer, and the write strobe's nand3 holds the access, the register space and word 2 with the direction. The edit builds the select from two of its inputs and the direction, which takes two gates instead of a decode of the address bits.

The first release run of this ECO used wider queries (the fan-in of u_ctrl.slot_failed[0] to five gates, every output behind req_write and write-data bit 4), 107 candidates of which 96 were wrong. The checker under the load of a parallel sign-off named only the first differing port in most rounds, and the proof stopped after its six rounds. The queries were narrowed as above (21 wrong candidates) and the proof allowed 30 rounds (726a118, 4d03bb7).

Edit
----

``eco/eco2/edit.tcl`` names each spare and connects it (``build/eco2/edit.rpt``). The gates that follow from the taps are nine: one flop and four gates from g030, four gates from g039.

.. list-table::
   :header-rows: 1

   * - spare
     - role
     - inputs
     - output
   * - spare_g030_inv_0
     - not search failed
     - ``_0963_``
     - eco2_search_ok
   * - spare_g030_nand2_0
     - not the set: ``!(score_fail & !search_failed)``
     - ``u_ctrl._0294_``, eco2_search_ok
     - eco2_score_fail_set_n
   * - spare_g030_o21ai_0
     - not the hold: ``!(q & !(write_status & req_wdata[4]))``
     - ``u_regs._0020_``, ``u_regs._0446_``, q
     - eco2_score_failed_hold_n
   * - spare_g030_a21oi_0
     - next state: ``(hold | set) & !write_start``
     - eco2_score_failed_hold_n, eco2_score_fail_set_n, ``u_regs._0400_``
     - eco2_score_failed_next
   * - spare_g030_sdfrbpq_0
     - the SCORE_FAILED flop (u_regs.score_failed of the patched RTL); clock, reset, scan_en and chain as placed
     - D: eco2_score_failed_next
     - q (``spare_g030_sdfrbpq_0.scan_q``, which also carries chain on to the group's second flop)
   * - spare_g039_nand2_0
     - not the STATUS access
     - ``u_regs._0234_``, ``u_regs._0398_``
     - eco2_status_access_n
   * - spare_g039_nor2_0
     - the STATUS read select
     - eco2_status_access_n, ``_1516_``
     - eco2_status_read
   * - spare_g039_a21oi_0
     - not the loaded value: ``!((select & q) | value)``
     - eco2_status_read, q, ``net15288``
     - eco2_rdata4_value_n
   * - spare_g039_inv_0
     - the loaded value, into A1 of u_regs._3057_ in place of ``net15288``
     - eco2_rdata4_value_n
     - eco2_rdata4_value

The flop's group, g030, lies 83 um from the driver of the score-fail net, so the set path ends in a local flop and the long wires carry the flop's output to g039 and the APB strobes from u_regs (302 to 356 um), each with most of a cycle, and the search-failed flop's output from u_score (998 um), which is a register output too. The set path meets setup at the slow corner with +1.613 ns, so the set was not registered again in the group's second flop. The edit touched 23 nets: the 10 nets that it tapped (the flop's output among them), the 8 that it made and the 5 tie nets that the spares' inputs left. The router rerouted those alone, with no violation and no antenna fault, and moved no neighbour (nets_rerouted 23).

Faults of the metal-only tooling at its first use
--------------------------------------------------

The metal-only mode had run only on a test database. At this first real use:

- The copied-cone edit brings the patched netlist's own gates (and3, nand3, a22oi and others), which the spare groups do not hold, and a copied cone of the changed registers would need new cells. The ECO tooling got a hand-written mode (``eco/eco2/edit.tcl``, ``taps.toml``, ``eco_taps``), in which the edit names its spares and taps proved nets.
- The sign-off's frozen ``layers`` are the layers held unchanged, so naming Metal1 to Metal5 and their vias there failed the first trial run on every changed layer. ``fre_eco2`` names TopVia1 and TopMetal1 there, and ``base_layers`` holds everything below Metal1.
- ``eco_inputs`` ran the except-list check and the register-set self-test, which a hand-written edit has no use for. They run only for a copied-cone ECO.
- The base-layer compare fingerprinted release 1.3's GDS again in every run (about seven minutes), and listed only base layers. It now compares with release 1.3's printed fingerprint, checks the base fingerprint against the recorded 047352cd…, and ``gds_fingerprint.py masks`` lists the layers whose wiring differs.
- The spare check did not know used spares and would fail the nine as no longer tied. It now takes the edit's report and holds each used spare to its reported pins (``--used``), with a self-test.
- The ECO's checks ran the head's SCORE_MIN and four-state benches, which read the head's cases, on the patched RTL; the SCORE_MIN bench expected STATUS 0x06 where the patched design reads 0x16. They now run the patched copies.
- The design description was a whole copy in the ECO's folder; it is now patched like the other sources.
- ``make -j 2 signoff`` stopped at once, because the routed netlist is made by the DEF's rule and has none of its own. The sign-off now builds the first level's inputs in order and runs only the two levels side by side.
- The tap proof's first self-test (the set term pointed at the search-failed flop) ran 26 minutes to no answer (exit 2); it now points write-data bit 4's inverse at the bit itself, which fails in five rounds (9 minutes).

Timing of the new paths
-----------------------

Every path through a used spare, from ``make ECO=eco2 eco_new_paths`` on the ECO's views (slack in ns):

.. code-block:: text

   mode corner role point setup hold
   func fast_1p32V_m40C u_ctrl.score_fail_set/search_inv spare_g030_inv_0/Y 7.354 0.469
   func fast_1p32V_m40C u_ctrl.score_fail_set/nand spare_g030_nand2_0/Y 5.744 0.444
   func fast_1p32V_m40C u_regs.score_failed/hold spare_g030_o21ai_0/Y 6.578 0.367
   func fast_1p32V_m40C u_regs.score_failed/next spare_g030_a21oi_0/Y 5.744 0.367
   func fast_1p32V_m40C u_regs.score_failed spare_g030_sdfrbpq_0/D 5.744 0.367
   func fast_1p32V_m40C u_regs.score_failed spare_g030_sdfrbpq_0/SCD 7.565 0.303
   func fast_1p32V_m40C u_regs.score_failed spare_g030_sdfrbpq_0/Q 7.274 0.283
   func fast_1p32V_m40C u_regs.status_read/nand spare_g039_nand2_0/Y 6.724 0.670
   func fast_1p32V_m40C u_regs.status_read/nor spare_g039_nor2_0/Y 6.724 0.670
   func fast_1p32V_m40C u_regs.rdata4_value/aoi spare_g039_a21oi_0/Y 5.736 0.543
   func fast_1p32V_m40C u_regs.rdata4_value/inv spare_g039_inv_0/Y 5.736 0.543
   func slow_1p08V_125C u_ctrl.score_fail_set/search_inv spare_g030_inv_0/Y 6.186 1.294
   func slow_1p08V_125C u_ctrl.score_fail_set/nand spare_g030_nand2_0/Y 1.613 1.223
   func slow_1p08V_125C u_regs.score_failed/hold spare_g030_o21ai_0/Y 3.672 1.059
   func slow_1p08V_125C u_regs.score_failed/next spare_g030_a21oi_0/Y 1.613 1.059
   func slow_1p08V_125C u_regs.score_failed spare_g030_sdfrbpq_0/D 1.613 1.059
   func slow_1p08V_125C u_regs.score_failed spare_g030_sdfrbpq_0/SCD 6.605 1.008
   func slow_1p08V_125C u_regs.score_failed spare_g030_sdfrbpq_0/Q 5.909 0.890
   func slow_1p08V_125C u_regs.status_read/nand spare_g039_nand2_0/Y 4.044 1.885
   func slow_1p08V_125C u_regs.status_read/nor spare_g039_nor2_0/Y 4.044 1.885
   func slow_1p08V_125C u_regs.rdata4_value/aoi spare_g039_a21oi_0/Y 1.287 1.562
   func slow_1p08V_125C u_regs.rdata4_value/inv spare_g039_inv_0/Y 1.287 1.562
   shift fast_1p32V_m40C u_ctrl.score_fail_set/search_inv spare_g030_inv_0/Y 39.021 0.469
   shift fast_1p32V_m40C u_ctrl.score_fail_set/nand spare_g030_nand2_0/Y 37.411 0.444
   shift fast_1p32V_m40C u_regs.score_failed/hold spare_g030_o21ai_0/Y 38.245 0.367
   shift fast_1p32V_m40C u_regs.score_failed/next spare_g030_a21oi_0/Y 37.411 0.367
   shift fast_1p32V_m40C u_regs.score_failed spare_g030_sdfrbpq_0/D 37.411 0.367
   shift fast_1p32V_m40C u_regs.score_failed spare_g030_sdfrbpq_0/SCD 39.232 0.303
   shift fast_1p32V_m40C u_regs.score_failed spare_g030_sdfrbpq_0/Q 38.941 0.283
   shift fast_1p32V_m40C u_regs.status_read/nand spare_g039_nand2_0/Y 38.391 0.670
   shift fast_1p32V_m40C u_regs.status_read/nor spare_g039_nor2_0/Y 38.391 0.670
   shift fast_1p32V_m40C u_regs.rdata4_value/aoi spare_g039_a21oi_0/Y 37.403 0.543
   shift fast_1p32V_m40C u_regs.rdata4_value/inv spare_g039_inv_0/Y 37.403 0.543
   shift slow_1p08V_125C u_ctrl.score_fail_set/search_inv spare_g030_inv_0/Y 37.853 1.294
   shift slow_1p08V_125C u_ctrl.score_fail_set/nand spare_g030_nand2_0/Y 33.279 1.223
   shift slow_1p08V_125C u_regs.score_failed/hold spare_g030_o21ai_0/Y 35.339 1.059
   shift slow_1p08V_125C u_regs.score_failed/next spare_g030_a21oi_0/Y 33.279 1.059
   shift slow_1p08V_125C u_regs.score_failed spare_g030_sdfrbpq_0/D 33.279 1.059
   shift slow_1p08V_125C u_regs.score_failed spare_g030_sdfrbpq_0/SCD 38.272 1.008
   shift slow_1p08V_125C u_regs.score_failed spare_g030_sdfrbpq_0/Q 37.576 0.890
   shift slow_1p08V_125C u_regs.status_read/nand spare_g039_nand2_0/Y 35.711 1.884
   shift slow_1p08V_125C u_regs.status_read/nor spare_g039_nor2_0/Y 35.711 1.884
   shift slow_1p08V_125C u_regs.rdata4_value/aoi spare_g039_a21oi_0/Y 32.954 1.562
   shift slow_1p08V_125C u_regs.rdata4_value/inv spare_g039_inv_0/Y 32.954 1.562

The used flop keeps its scan path: its scan input and scan enable are release 1.3's nets, its output still feeds the scan input of spare_g030_sdfrbpq_1, and the scan shift simulation passes through all eight chains.

Before and after
----------------

Figures of the two sign-off runs (``scripts/compare_reports.py`` on their report.json):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (fre)
     - release 1.4 (fre_eco2)
   * - synthesized cells (files.synth)
     - 57,235
     - 57,320
   * - placed cells
     - 67,544
     - 67,544
   * - cells added
     - not measured
     - 0
   * - cells removed
     - not measured
     - 0
   * - cells moved
     - not measured
     - 0
   * - cells resized
     - not measured
     - 0
   * - nets rerouted
     - not measured
     - 23
   * - registers
     - 7,465
     - 7,466
   * - setup, func, slow (ns)
     - +0.362
     - +0.362
   * - setup, func, typical (ns)
     - +2.543
     - +2.543
   * - setup, func, fast (ns)
     - +3.412
     - +3.411
   * - hold, func, slow (ns)
     - +0.347
     - +0.347
   * - hold, func, typical (ns)
     - +0.215
     - +0.215
   * - hold, func, fast (ns)
     - +0.113
     - +0.113
   * - setup, shift, slow (ns)
     - +21.287
     - +21.286
   * - setup, shift, typical (ns)
     - +24.783
     - +24.783
   * - setup, shift, fast (ns)
     - +26.787
     - +26.787
   * - hold, shift, slow (ns)
     - +0.389
     - +0.389
   * - hold, shift, typical (ns)
     - +0.220
     - +0.220
   * - hold, shift, fast (ns)
     - +0.113
     - +0.113
   * - power, workload, typical (mW)
     - 40.26
     - 40.26
   * - static drop, worst rail (%)
     - 0.060
     - 0.060
   * - static drop, worst rail (mV)
     - 0.72
     - 0.72
   * - router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - wire length (um)
     - 4,750,749
     - 4,752,228
   * - vias
     - 555,233
     - 555,321
   * - clock skew (ns)
     - 0.190
     - 0.190

The synthesized cells of ``fre_eco2`` are its files.synth, the patched RTL synthesized anew, against which the sign-off's equiv check proves the ECO's routed netlist; the layout keeps release 1.3's 67,544 placed cells. The worst setup and hold paths of both levels are release 1.3's (the fit register-file bypass, +0.362 ns at the slow corner; the MBIST write enable into u_fine_tmpl, +0.113 ns at the fast corner). Power and static drop do not move at the figures' precision.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - spares used and left
     - 611 spare cells and 141 tie cells, none used
     - 9 used; 602 left (nand2 92 of 94, nor2 93 of 94, inv 92 of 94, mux2 47, xor2 47, a21oi 45 of 47, o21ai 46 of 47, buf_4 47, sdfrbpq 93 of 94); 45 groups untouched
   * - reach of the unused groups
     - every logic cell within 335.4 um, every dense-zone cell within 221.2 um (plan bound)
     - 45 untouched groups: every logic cell within 335.4 um; 28 of 18,563 dense-zone cells beyond 221.2 um, worst 238.0 um (u_regs._1841_)
   * - GDS file
     - 9944fcac4daa978f…
     - 90f816f6306033b8…
   * - base layers (9)
     - 047352cd45d24dcd1d89ab48a7ffc977fb45ae0bcb53b4b67597d9060f4c8d5b
     - the same
   * - masks to be made again
     -
     - Metal1 to Metal5 and Via1 to Via4; TopVia1 and TopMetal1 unchanged
   * - pin file and LEF geometry
     - the committed copies
     - the committed copies
   * - DRC, LVS, antenna
     - clean
     - clean: 0 DRC violations, LVS and antenna passed

Picture
-------

``runs/eco2_cells.png`` (``make ECO=eco2 eco_picture``) draws the nine used spares in red and the 23 rerouted nets in orange over u_regs (blue), u_ctrl (green) and the macros (grey).

Not checked
-----------

- Whether fewer masks could carry the change: the router was free on all five signal metals.
- The sign-off's mutant draw at ``fre_eco2`` held no mutant in the new logic; the fifteen one-line mutants of ``make ECO=eco2 eco_score_failed_selftest`` each fail the SCORE_FAILED test.
