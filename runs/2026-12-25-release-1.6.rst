Release 1.6
===========

Release 1.6 is commit f16a5bb, the 140 MHz grade at lower power: release 1.5's function, clock, ports, outline, pin file, supply pins, macro places and abstract, with 48 more clock gates, each gate placed at its registers before the clock tree, and spare groups that meet their reach bounds (``doc/plan.rst``, "Release 1.6"). Release 1.5, commit 7d6d45c, stays buildable from its commit.

Run
---

The release run was made in a new clone of f16a5bb beside the locked limits, with ``build`` pointing at an empty folder, as ``make signoff SIGNOFF_ARGS=--record``. It rebuilt synthesis to GDS and the hand-off views, ran every own check and then the sign-off command at ``fre``: **SIGNOFF PASS fre** (30 passed; frozen, levels, faults and record not applicable) with every own check passing, in 99 minutes (exit 0), beside a CI run and the five mutant draws on the same machine. The CI run (``.ci/run`` in a clean clone of f16a5bb with an empty HOME) passed in 20.2 minutes beside it, and again alone at fabcac9, whose later commits change only records and documents, in 19.1 minutes. Two earlier starts of the release run, at e4754c4 and fd19bb6, were stopped: the first failed its placed floorplan check after the clock-gate stage released the fences, and CI at fd19bb6 found a missing make rule under a parallel make.

The sign-off summary:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  placement    3 of 3 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  grid         7 of 7 items passed, 628 s
   PASS  crossings    12 of 12 items passed, 659 s
   PASS  antenna      1 of 1 items passed, 684 s
   PASS  parasitics   3 of 3 items passed, 716 s
   PASS  electrical   19 of 19 items passed, 716 s
   PASS  slack        39 of 39 items passed, 718 s
   PASS  corners      12 of 12 items passed, 718 s
   PASS  bench        16 of 16 items passed, 1262 s
   PASS  constrained  19 of 19 items passed, 1265 s
   PASS  clocks       16 of 16 items passed, 1265 s
   PASS  exceptions   3 of 3 items passed, 1265 s
   PASS  sdc          21 of 21 items passed, 1265 s
   PASS  power        4 of 4 items passed, 1755 s
   PASS  ir           2 of 2 items passed, 1922 s
   PASS  routing      6 of 6 items passed, 2012 s
   PASS  macros       15 of 15 items passed, 2084 s
   PASS  lvs          12 of 12 items passed, 2383 s
   PASS  coverage     3 of 3 items passed, 3637 s
   PASS  rtl          7 of 7 items passed, 3686 s
   PASS  gatesim      24 of 24 items passed, 3962 s
   PASS  mutants      2 of 2 items passed, 4166 s
   PASS  drc          3 of 3 items passed, 4662 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre: 30 passed; not applicable: frozen, levels, faults, record

The GDS's base-layer fingerprint, which the next metal-only ECO must keep, is 9d5614b1ef1af16999a5aa3f2c2b550b5b037c302345c80e4a1b53f3f6d96b79 over 8 layers (``make fingerprint``).

The own checks before it, in part:

.. code-block:: text

   PASS utilization: 0.52676 of the core for the synthesized cells with scan flops, 39372 um2 of spare cells and the macros, at most the budget of 0.56
   PASS routed utilization: 0.55778 of the core for every placed cell of the routed design (70229 cells, 1075228 um2, fillers and decap cells left out) and the macros, at most the budget of 0.59
   PASS regfile distance: 0 paths over 450 um (longest 325.8 um, u_fit.u_regfile.g_bit[2].g_entry[9] to operand_q[0])
   PASS reach: 155 groups, 0 of 67747 logic cells beyond 200.0 um (worst 186.5 um at scan_enable_buffer_1_29), 0 of 18221 dense-unit cells beyond 120.0 um (worst 116.4 um at u_fit.u_setup_gate.u_cell)
   PASS chain balance: clk chains 1098 to 1100 flops, ratio 1.002 (at most 1.10)
   port paths: 375 cells, 0 paths from input ports into them, 0 from them to output ports
   equivalence of the routed netlist: EQUIVALENT (exit 0)
   SCAN PASS: 8 chains
   workload in Verilator with 48 gate checks: BENCH PASS
   workload in the simulator with 48 gate checks: BENCH PASS
   taps proved in 1 rounds (routed layout)
   view timing check passed within 10 ps (worst 6.1 ps slow, 2.6 ps fast)

Power
-----

The power target of the release is 42.0 mW. The sign-off read **29.52 mW**, 36.8% below release 1.5, over the same locked workload and window (``job_start_ns`` 131,554.1 to ``job_end_ns`` 623,878.7, four regions).

.. list-table:: Power by group (sign-off report)
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - total (``power_mw``)
     - 46.71 mW
     - 29.52 mW
   * - clock
     - 12.23 mW
     - 8.78 mW
   * - sequential
     - 28.24 mW
     - 14.57 mW
   * - combinational
     - 4.06 mW
     - 3.99 mW
   * - macro
     - 2.18 mW
     - 2.18 mW
   * - ``workload_energy_nj``
     - 22,996 nJ
     - 14,535 nJ
   * - energy per region (four regions)
     - 5,749 nJ
     - 3,634 nJ

``make power_breakdown`` on each release's sign-off folder and routed DEF splits the power by unit. The rows hold the unit's flops, gates, logic and macro, and the clock trees are rows of their own.

.. list-table:: Power by unit, cells of the unit (mW)
   :header-rows: 1

   * - unit
     - release 1.5
     - release 1.6
   * - u_corr outside the lanes
     - 6.081
     - 3.478
   * - u_corr.g_lane[0]
     - 1.266
     - 1.261
   * - u_corr.g_lane[1]
     - 1.267
     - 1.281
   * - u_corr.g_lane[2]
     - 1.259
     - 1.274
   * - u_corr.g_lane[3]
     - 1.261
     - 1.279
   * - u_corr.g_lane[4]
     - 1.151
     - 1.156
   * - u_corr.g_lane[5]
     - 0.677
     - 0.679
   * - u_corr.g_lane[6]
     - 0.655
     - 0.662
   * - u_score
     - 4.629
     - 1.457
   * - u_edge
     - 2.789
     - 0.663
   * - u_ingest
     - 1.924
     - 0.567
   * - u_regs
     - 2.512
     - 0.318
   * - u_fit outside u_regfile
     - 1.911
     - 0.829
   * - u_fit.u_regfile
     - 0.963
     - 0.965
   * - u_results
     - 0.754
     - 0.017
   * - u_mbist
     - 0.304
     - 0.084
   * - u_apb_bridge
     - 0.208
     - 0.209
   * - u_ctrl
     - 0.128
     - 0.128
   * - reset synchronizers
     - 0.017
     - 0.017
   * - u_bank0
     - 0.686
     - 0.421
   * - u_bank1
     - 0.696
     - 0.432
   * - u_bank2
     - 0.702
     - 0.440
   * - u_bank3
     - 0.694
     - 0.418
   * - u_quarter
     - 0.794
     - 0.721
   * - u_fine_tmpl
     - 0.365
     - 0.057
   * - u_coarse_tmpl
     - 0.403
     - 0.360
   * - clk tree
     - 11.955
     - 8.350
   * - pclk tree
     - 0.098
     - 0.133
   * - spares
     - 0.560
     - 1.867
   * - total
     - 46.709
     - 29.524

Of the clk tree's 8.35 mW, the trunk takes 3.36 mW (3.71 mW in release 1.5), and the leaves that drive the spare flops 1.02 mW (0.23 mW). The 310 spare flops and their leaves take 2.89 mW of the 29.52 mW, against 0.79 mW for release 1.5's 94. The register file, the lanes, the macros and u_ctrl are unchanged, as planned. Each unit's work and clocked share after the gates is in ``make duty``'s table (the run at 08e9df5, whose RTL equals f16a5bb's): u_corr outside the lanes is clocked 45.7% of the job, u_score 14.7%, u_edge 12.6%, u_fit outside the register file 7.1%, u_ingest 6.0%, u_regs 10.8% (its ungated status and handshake registers) and u_results 1.5%.

Clock network
-------------

From ``make clock_report`` on the release's own databases, with each gate at its measured duty (release 1.5 by the same script on its databases):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - clock gates
     - 72
     - 120
   * - clk buffers after the tree
     - 1,305
     - 1,519
   * - register clock latency at slow, after the tree
     - 1.642 to 1.849 ns
     - 1.836 to 2.023 ns
   * - spread at the register clock pins
     - 0.206 ns
     - 0.187 ns
   * - clk network power, routed (estimate)
     - 12.29 mW
     - 8.72 mW
   * - macro leads (early arrival at the tree step)
     - 0 to 0.65 ns
     - 0.07 to 0.74 ns (u_bank2 1.172 ns, u_bank3 1.270, u_bank1 1.294, u_bank0 1.344, u_fine_tmpl 1.232, u_quarter 1.682, u_coarse_tmpl 1.814)

Every clock gate stands 3.0 um from the centroid of its registers on average and 12.2 um at most after stage ``7_gates``. The tree is longer than release 1.5's because 216 more spare flops hang on it, and each gate roots a subtree of its own. The sign-off's clocks check passed.

Cells and area
--------------

.. list-table:: Synthesized cells and routed area by unit
   :header-rows: 1

   * - unit
     - synthesized cells, 1.5 / 1.6
     - routed area um², 1.5 / 1.6
   * - u_corr
     - 16,752 / 15,658
     - 269,388 / 261,406
   * - u_score
     - 8,152 / 8,429
     - 110,355 / 113,081
   * - u_edge
     - 4,993 / 4,837
     - 69,276 / 67,902
   * - u_fit
     - 21,451 / 21,814
     - 273,221 / 274,317
   * - u_ingest
     - 2,105 / 2,194
     - 55,236 / 55,728
   * - u_regs
     - 1,978 / 1,304
     - 38,518 / 34,027
   * - u_results
     - 540 / 302
     - 11,482 / 9,874
   * - u_mbist
     - 495 / 505
     - 7,582 / 7,729
   * - clock tree
     -
     - 25,815 / 30,515
   * - hold buffers
     -
     - 5,688 / 11,739
   * - spares
     -
     - 11,939 / 39,373
   * - all
     - 57,761 / 56,380
     - 1,874,987 / 1,903,356

Synthesized cells, spares and macros take 52.676% of the core (budget 56%), every placed cell of the routed design 55.778% (budget 59%).

Timing
------

.. list-table:: Worst slack from the sign-off (ns)
   :header-rows: 1

   * - mode, corner
     - setup 1.5
     - setup 1.6
     - hold 1.5
     - hold 1.6
   * - func, slow
     - +0.162
     - +0.287
     - +0.295
     - +0.376
   * - func, typical
     - +1.617
     - +2.110
     - +0.190
     - +0.215
   * - func, fast
     - +2.315
     - +2.631
     - +0.098
     - +0.106
   * - shift, slow
     - +22.050
     - +20.282
     - +0.308
     - +0.396
   * - shift, typical
     - +25.221
     - +24.196
     - +0.190
     - +0.215
   * - shift, fast
     - +27.055
     - +26.466
     - +0.124
     - +0.106

The worst setup path is a macro read (u_bank0.u_macro to u_bank0.dout_reg[5]), and the worst hold path runs from the memory test's address register into u_fine_tmpl.u_macro at the fast corner. ``make timing_classes`` on the release's databases gives the worst path of each class after routing, in the flow's own timing at the sign-off's slow corner:

.. code-block:: text

   class                         failing   listed  worst ns  worst path
   sequencer                           0       66     0.180  u_fit.u_alu.result_valid -> u_fit.u_sequencer.imm_q[2]
   edge sampler                        0      121     0.184  u_edge.finish_ray[0] -> u_edge.point_entry[1][18]
   score                               0      197     0.193  u_score.divisor_q[25] -> u_score.remainder_c[20]
   sequencer read address              0       20     0.205  u_fit.u_alu.result_valid -> u_fit.u_sequencer.read_address[10]
   macro read                          0      368     0.270  u_bank0.u_macro/A_DOUT[5] -> u_bank0.dout_reg[5]
   divider                             0      120     0.286  u_fit.u_divsqrt.divisor_q[22] -> u_fit.u_divsqrt.remainder_q[31]
   MAC                                 0       51     0.296  u_fit.u_regfile.g_bit[0].operand_q[0] -> u_fit.u_mac.term_q[34]
   pixel broadcast                     0      344     0.308  u_corr.window_low[44] -> u_corr.g_lane[5].u_lane.product_q[23]
   register file read                  0      111     0.310  u_fit.u_alu.result_valid -> u_fit.u_regfile.g_bit[2].operand_q[0]
   ingest                              0      107     0.557  u_ingest.bank_addr[2] -> u_ingest.quarter_din[22]
   register file write                 0      158     0.608  u_fit.u_mac.result_address[0] -> u_fit.u_regfile.g_bit[25].g_entry[15].entry_q
   ALU                                 0       31     0.704  u_fit.u_sequencer.execute_op[0] -> u_fit.u_alu.result_data[27]
   clock-gate enables                  0        5     1.026  u_ctrl.circle_start -> u_edge.u_center_gate.u_cell/GATE
   register-file entry enables         0        3     1.133  u_fit.u_mac.result_address[3] -> u_fit.u_regfile.g_entry_clock[12].u_clock_gate.u_cell/GATE

The register-file read keeps +0.310 ns (release 1.5's sign-off read +0.252 ns on its worst read path). The clock-gate enables keep +1.026 ns or more after routing and +1.056 ns or more after the tree, so the early gate clock costs them nothing that binds.

Layout and checks
-----------------

- IR: static drop 0.07% on VDD (0.87 mV) and 0.04% on VSS (0.51 mV), against 3%.
- DRC 0 violations (main and extra rules), LVS clean, antenna clean.
- Global route: 834 gcell edges over the adjusted capacity by 1,080 tracks after the incremental passes, all with free tracks (release 1.5: 90 edges). Detailed routing ended without violation.
- Coverage 99.46% of lines and 98.86% of branches.
- Mutants: the default draw caught 30 of 30 and 20 of 20 (27 and 19 by the design's own bench alone). The draws with seeds 1 to 5 are in ``runs/2026-12-25-mutant-draws-1.6.rst``.
- Views: ``make views`` built the views, whose pin file and LEF geometry equal the committed copies (rebuilt PASS), and their timing agrees with the routed block within 6.1 ps at the slow corner and 2.6 ps at the fast one.
- The layout picture is ``runs/routed.png``, with ``runs/placed.png``, ``runs/congestion.png`` and ``runs/spares.png`` from the same build.

Not checked
-----------

- The duty table and the clock and power estimates at the tree stage were made with the gate duties of the duty run at 08e9df5, not rerun at f16a5bb. Its RTL is the same.
- Release 1.5's 72 gates have no idle check, and seven of the new gates' checks restate their enable.
- The global route overflow on the clock-gated netlist was not traced.
