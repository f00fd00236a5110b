Release 1.5
===========

Release 1.5 is commit 7d6d45c, the block's 140 MHz grade: release 1.4's function, ports, outline, pin file, supply pins, macro places and abstract, re-implemented from synthesis at 7.142 ns with ECO 2 merged into the sources (``doc/plan.rst``, "Release 1.5"). Release 1.4, commit 08303d9, stays the 120 MHz part.

Run
---

The release run was made in a new clone of 7d6d45c beside the locked limits, with ``build`` pointing at an empty folder, as ``make signoff SIGNOFF_ARGS=--record``. It rebuilt synthesis to GDS and the hand-off views, ran every own check and then the sign-off command at ``fre``: **SIGNOFF PASS fre** (30 passed; frozen, levels, faults and record not applicable) with every own check passing, in 94 minutes (exit 0), beside a CI run and the mutant draws on the same machine. The CI run (``.ci/run`` in a clean clone of 7d6d45c with an empty HOME) passed in 15.0 minutes.

The sign-off summary:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  antenna      1 of 1 items passed, 299 s
   PASS  placement    3 of 3 items passed, 318 s
   PASS  electrical   19 of 19 items passed, 613 s
   PASS  parasitics   3 of 3 items passed, 615 s
   PASS  slack        39 of 39 items passed, 617 s
   PASS  corners      12 of 12 items passed, 617 s
   PASS  grid         7 of 7 items passed, 634 s
   PASS  crossings    12 of 12 items passed, 894 s
   PASS  lvs          12 of 12 items passed, 1133 s
   PASS  routing      6 of 6 items passed, 1181 s
   PASS  clocks       16 of 16 items passed, 1525 s
   PASS  constrained  19 of 19 items passed, 1526 s
   PASS  exceptions   3 of 3 items passed, 1526 s
   PASS  sdc          21 of 21 items passed, 1526 s
   PASS  bench        16 of 16 items passed, 1822 s
   PASS  coverage     3 of 3 items passed, 1843 s
   PASS  macros       15 of 15 items passed, 1860 s
   PASS  power        4 of 4 items passed, 1950 s
   PASS  rtl          7 of 7 items passed, 2306 s
   PASS  ir           2 of 2 items passed, 2478 s
   PASS  gatesim      24 of 24 items passed, 3691 s
   PASS  mutants      2 of 2 items passed, 4065 s
   PASS  drc          3 of 3 items passed, 4625 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre: 30 passed; not applicable: frozen, levels, faults, record

The GDS's base-layer fingerprint, which the next metal-only ECO must keep, is 610bb366d1fbb829483696b6a0f96eb1c8913e683e7d7bd1b76c08efc7884887 over 9 layers (``make fingerprint``).

The own checks before it, in part:

.. code-block:: text

   PASS utilization: 0.52166 of the core for the synthesized cells with scan flops, 11939 um2 of spare cells and the macros, at most the budget of 0.56
   PASS routed utilization: 0.54946 of the core for every placed cell of the routed design (69399 cells, 1046860 um2, fillers and decap cells left out) and the macros, at most the budget of 0.59
   PASS regfile distance: 0 paths over 450 um (longest 323.9 um, u_fit.u_regfile.g_bit[2].g_entry[13] to operand_q[0])
   port paths: 375 cells, 0 paths from input ports into them, 0 from them to output ports
   PASS chain balance: clk chains 1066 to 1067 flops, ratio 1.001 (at most 1.10)
   routed netlist against the RTL: EQUIVALENT (exit 0)
   SCAN PASS: 8 chains
   unknown, random_1, random_2: XCHECK PASS
   taps proved in 1 rounds (tap proof on the routed netlist); wrong tap: no candidate carries the signal of tap start
   PASS used: 5 of 5 used spares checked against the edit's report and the release's record
   PASS plan reach: 47 groups, worst 338.5 um; 216.4 um in the dense zones (bounds of 200 and 120 um a known miss)

Merge
-----

The RTL, model, case generator and cases are exactly what ``eco/eco2/``'s patches make of release 1.3's files (24c4c59). Against the patched copies only the design description and the testbench's case path differ. The design description, against the patched copy:

.. code-block:: diff

   -  "files": ["build/eco2/src/rtl/*.sv"],
   +  "files": ["rtl/*.sv"],
   -    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
   +    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
   -    "files": ["build/eco2/src/tb/fre_tb.sv"],
   +    "files": ["tb/fre_tb.sv"],
   -    "data": ["build/eco2/src/tests/cases"],
   +    "data": ["tests/cases"],
   -  "model": "build/eco2/src/model/fre_model.py",
   +  "model": "model/fre_model.py",

Against release 1.3's, it adds ``score_failed`` to the SCORE_MIN run and the 7.142 ns clock. The locked testbench, against the patched copy:

.. code-block:: diff

   tb/fre_cases_pkg.sv
   -// Case data of the ECO's patched copy of tests/cases/, in the layout that model/gen_cases.py writes.
   +// Case data of tests/cases/, in the layout that model/gen_cases.py writes.
   -  localparam string CASES = "build/eco2/src/tests/cases/";
   +  localparam string CASES = "tests/cases/";
   tb/fre_tb.sv
   -  // These follow model/gen_cases.py. The cases are read from the ECO's patched copy of the
   -  // sources, which the bench finds from the project root.
   -  localparam string CASES = "build/eco2/src/tests/cases/";
   +  // These follow model/gen_cases.py, which writes tests/cases/.
   +  localparam string CASES = "tests/cases/";

``tb/fre_score_tb.sv`` is the patched copy with the clk period taken from ``+period_ns`` (0a69e55), and later the runs that answer the mutant draws (``runs/2026-12-25-mutant-draws.rst``).

Changes after the merge
-----------------------

- The bridge ends an APB access only after its handshake with the core has returned to idle (668b910). At 7.142 ns the locked bench's ``+test=mbist`` failed ("mbist_start at offset 3 of a FINE read: PSLVERR after an earlier request let the read through"): the tail of the previous access ended on a pclk edge that the clk phase decided, so the next request was raised one pclk edge early or late from one access to the next. An answered access now takes 8 to 10 pclk cycles (9 to 11 for a template word), and the pixel and result pins are unchanged cycle for cycle (``bench_region_cycles`` 17,142).
- Each macro is clocked early from an earlier point of the tree (``flow/macro_clocks.tcl``), and the routed repair extracts at the sign-off's slow corner (``flow/scale_rules.py``), both from the trial (``runs/2026-12-25-trial-140mhz.rst``).
- The fit-cluster region grows a row at a time until the rest of the cluster is within its density (7d6d45c). The first release run at 4eb9e02 stopped in the floorplan check at 0.4001 against 0.40.
- No RTL change was made for timing, and no ECO on the routed database was needed.

Before and after
----------------

Release 1.4's figures are those of its release run at 8.333 ns (release 1.3's layout, with nine spares rewired), and release 1.5's those of this run at 7.142 ns, from the two sign-off reports (``scripts/compare_reports.py``). Setup and hold are the sign-off's worst slack in each mode and corner. The tree builder put the registers' latency at 1.52 to 1.67 ns with 150 ps of skew (release 1.4: 1.53 to 1.67 ns, 131 ps); the sign-off's skew over the registers, derates and both edges included, rose from 0.190 to 0.316 ns, and its clocks check, which holds the port registers near the mean arrival, passes. pclk's tree is 0.37 ns deep (0.49 ns at release 1.4).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - synthesized cells (files.synth)
     - 57,235
     - 57,754
   * - placed cells
     - 67,544
     - 69,399
   * - registers
     - 7,465
     - 7,466
   * - setup, func, slow (ns)
     - +0.362
     - +0.162
   * - setup, func, typical (ns)
     - +2.543
     - +1.617
   * - setup, func, fast (ns)
     - +3.412
     - +2.315
   * - hold, func, slow (ns)
     - +0.347
     - +0.295
   * - hold, func, typical (ns)
     - +0.215
     - +0.190
   * - hold, func, fast (ns)
     - +0.113
     - +0.098
   * - setup, shift, slow (ns)
     - +21.287
     - +22.050
   * - setup, shift, typical (ns)
     - +24.783
     - +25.221
   * - setup, shift, fast (ns)
     - +26.787
     - +27.055
   * - hold, shift, slow (ns)
     - +0.389
     - +0.308
   * - hold, shift, typical (ns)
     - +0.220
     - +0.190
   * - hold, shift, fast (ns)
     - +0.113
     - +0.124
   * - power, workload, typical (mW)
     - 40.26
     - 46.71
   * - static drop, worst rail (%)
     - 0.060
     - 0.090
   * - static drop, worst rail (mV)
     - 0.72
     - 1.08
   * - router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - wire length (um)
     - 4,750,749
     - 4,802,330
   * - vias
     - 555,233
     - 563,855
   * - clock skew (ns)
     - 0.190
     - 0.316
   * - static drop per rail (%)
     - VDD 0.060, VSS 0.043
     - VDD 0.09, VSS 0.08
   * - clock insertion at the registers, clk, slow (ns)
     - 1.628
     - 1.598
   * - port-register skew (ns)
     - 0.095
     - 0.169
   * - clock insertion, pclk, slow (ns)
     - 0.482
     - 0.341
   * - clock slew at the clock pins (ps)
     - 59
     - 74
   * - coverage, lines and branches (%)
     - 99.3, 98.8
     - 99.4, 98.9
   * - mutants, default draw
     - 30/30, 20/20
     - 30/30, 20/20
   * - DRC, LVS, antenna
     - clean
     - clean (DRC 0, router 0, LVS 12 of 12, antenna 1 of 1)

The worst setup path at the sign-off is a macro read of u_bank1 (+0.162 ns), and the worst hold path the coarse template macro's address at the fast corner (+0.098 ns). The flow's class table after routing, at the sign-off's slow corner (``make timing_classes``):

.. code-block:: text

   class                     failing   listed  worst ns  worst path
   macro read                      0      368     0.095  u_bank1.u_macro/A_DOUT[50] -> u_bank1.dout_reg[50]
   score                           0      209     0.166  u_score.frame[2] -> u_score.product_q[32]
   MAC                             0       67     0.176  u_fit.u_regfile.g_bit[8].operand_q[0] -> u_fit.u_mac.term_q[46]
   sequencer read address          0       20     0.191  u_fit.u_alu.result_valid -> u_fit.u_sequencer.read_address[3]
   pixel broadcast                 0      419     0.199  u_corr.window[51] -> u_corr.g_lane[6].u_lane.product_q[23]
   edge sampler                    0      111     0.218  u_edge.issue_ray[1] -> u_edge.issue_ray[5]
   port                            0      267     0.222  pix_valid -> u_ingest.buffer_entry[0][33]
   divider                         0      122     0.229  u_fit.u_divsqrt.remainder_q[0] -> u_fit.u_divsqrt.remainder_q[0]
   ingest                          0      173     0.233  u_ingest.bank_addr[3] -> u_ingest.quarter_din[29]
   register file read              0      115     0.252  u_fit.u_mac.result_address[3] -> u_fit.u_regfile.g_bit[0].operand_q[2]
   sequencer                       0       49     0.290  u_fit.u_alu.result_valid -> u_fit.u_sequencer.imm_q[3]
   ALU                             0       32     0.349  u_fit.u_sequencer.execute_op[1] -> u_fit.u_alu.result_data[31]
   register file write             0      165     0.480  u_fit.u_mac.result_address[2] -> g_entry_clock[19] clock-gate enable
   fit cluster                     0       19     0.985  u_ctrl.transform_start -> u_fit.g_field[0].field_q[13]

The early macro clocks (``build/flow/macro_clocks.rpt``; arrivals at the slow corner in ns, slacks after the tree and before repair):

.. code-block:: text

   macro                     capture   before    after     lead     read    input     hold  tap
   u_bank0.u_macro             1.697    1.641    1.143    0.555    0.228    2.222    1.803  clknet_4_2_0_clk
   u_bank1.u_macro             1.678    1.694    1.184    0.494    0.143    1.194    1.918  clknet_4_2_0_clk
   u_bank2.u_macro             1.682    1.711    1.109    0.573    0.217    2.194    1.940  clknet_3_0_0_clk
   u_bank3.u_macro             1.680    1.689    1.029    0.651    0.296    1.028    1.888  clknet_3_5_0_clk
   u_coarse_tmpl.u_macro       1.678    1.671    1.641    0.037    0.373    1.609    1.860  clknet_7_40__f_clk
   u_fine_tmpl.u_macro         1.658    1.622    1.005    0.653    0.316    4.190    1.836  clknet_3_0_0_clk
   u_quarter.u_macro           1.642    1.618    1.595    0.047    0.295    2.886    1.729  clknet_7_31__f_clk

Cells and area by unit, synthesized (``build/flow/synth/cells_by_unit.rpt``; release 1.4's netlist is release 1.3's):

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.4
     - cells, 1.5
     - um², 1.4
     - um², 1.5
   * - u_corr
     - 16,681
     - 16,752
     - 245,894
     - 246,786
   * - u_fit
     - 21,227
     - 21,451
     - 285,118
     - 284,833
   * - u_score
     - 7,884
     - 8,152
     - 104,432
     - 105,784
   * - u_edge
     - 4,927
     - 4,993
     - 65,217
     - 65,616
   * - u_ingest
     - 2,178
     - 2,105
     - 47,084
     - 46,624
   * - u_regs
     - 1,963
     - 1,978
     - 33,648
     - 33,969
   * - u_results, u_mbist, u_ctrl, u_apb_bridge, resets, top
     - 2,007
     - 1,955
     - 29,946
     - 29,642
   * - macros and their wrappers
     - 375
     - 375
     - 846,156
     - 846,156
   * - all
     - 57,242
     - 57,761
     - 1,657,495
     - 1,659,410

Routed cells and area by unit (``make unit_area``; each unit holds its own cells, the macros in theirs, and the cells that the layout adds are grouped by kind; "all" is every placed cell and macro but fillers):

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.4
     - cells, 1.5
     - of core, 1.4
     - of core, 1.5
   * - u_corr
     - 15,153
     - 15,480
     - 7.78%
     - 7.89%
   * - u_fit
     - 16,441
     - 16,533
     - 8.00%
     - 8.01%
   * - u_score
     - 6,943
     - 7,346
     - 3.13%
     - 3.23%
   * - u_edge
     - 4,544
     - 4,665
     - 2.01%
     - 2.03%
   * - u_ingest
     - 1,976
     - 1,949
     - 1.62%
     - 1.62%
   * - u_regs
     - 1,801
     - 1,798
     - 1.12%
     - 1.13%
   * - clock tree
     - 1,422
     - 1,319
     - 0.84%
     - 0.76%
   * - scan enable tree
     - 1,103
     - 1,104
     - 0.23%
     - 0.23%
   * - hold buffers
     - 779
     - 635
     - 0.21%
     - 0.17%
   * - port buffers
     - 242
     - 242
     - 0.05%
     - 0.07%
   * - spares
     - 752
     - 752
     - 0.35%
     - 0.35%
   * - top and repair
     - 13,710
     - 14,928
     - 3.16%
     - 3.45%
   * - all
     - 67,551
     - 69,406
     - 54.52%
     - 54.95%

Carried test items
------------------

- ``+test=resets`` in the project's four-state simulator: the run reads two fine template words that nothing in the test has written, fine word 1023 (the cut job loads no kind-3 template) and fine word 1000 (``measure_access`` reads it before the reset sweep first writes it). The SRAM model gives an unwritten word no value, so in four states the read returns X, and the bench compares with ``!=`` and ``==``, which give X, and its check takes X as a failure ("first write after rst_n answered PSLVERR but took effect", and "apb_prdata xxxxxxxx between accesses"). The write itself was refused: it came before the core's release had reached pclk, the bridge answered PSLVERR from IDLE and raised no request. Verilator starts the memory at zero and passes. With only the fine macro's memory started at zero, the four-state run passes at 7.142 and 8.333 ns on release 1.3's and release 1.5's RTL. It is a fault of the locked testbench, listed in the README.
- Mutant draws with seeds 1 to 5: ``runs/2026-12-25-mutant-draws.rst``.

Not checked or open
-------------------

- Seed 1 of the sign-off's mutant check catches 25 of 30, one below the bar; the default draw, which is signed off, catches 30 of 30 and 20 of 20.
- The locked bench's ``+test=resets`` fails in the project's four-state simulator, as above; the sign-off runs it in Verilator, where it passes.
- Density rules were not run and there is no metal fill. The IR drop uses ideal TopMetal1 sources. Shift-mode reset crossings are taken on their written reason.
- The sign-off's ``rtl`` check rests 864 of 24,174 compare points on random cycles; the project's own equivalence proof of the routed netlist is complete in functional mode.
- The sign-off ran beside a CI run and five mutant draws, so its 94 minutes are those of a loaded machine.
