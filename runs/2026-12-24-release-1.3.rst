Release 1.3
===========

Release 1.3 is commit 0dbe45b. It merges release 1.2's change into the sources, re-implements the block from synthesis at release 1.0's outline, pin file, supply pins and macro places, and designs in 47 groups of spare cells (``doc/plan.rst``, "Spare cells").

Run
---

The run was made in a new clone of 0dbe45b beside the locked limits, with ``build`` pointing at an empty folder, as ``make signoff SIGNOFF_ARGS=--record``, which wrote release 1.3's figures into ``runs/signoff.csv``. Under ``--record`` the record check does not apply. It rebuilt synthesis to GDS and the hand-off views, wrote the GDS fingerprint, ran the project's own checks and then the sign-off command. It took 104 minutes, the first 15 of them beside the DRC of an earlier sign-off run on the same machine.

The sign-off summary, in part:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  grid         7 of 7 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  placement    3 of 3 items passed, 254 s
   PASS  antenna      1 of 1 items passed, 286 s
   PASS  parasitics   3 of 3 items passed, 674 s
   PASS  electrical   19 of 19 items passed, 678 s
   PASS  slack        39 of 39 items passed, 685 s
   PASS  corners      12 of 12 items passed, 703 s
   PASS  crossings    12 of 12 items passed, 728 s
   PASS  coverage     3 of 3 items passed, 772 s
   PASS  constrained  19 of 19 items passed, 925 s
   PASS  clocks       16 of 16 items passed, 925 s
   PASS  exceptions   3 of 3 items passed, 925 s
   PASS  sdc          21 of 21 items passed, 925 s
   PASS  routing      6 of 6 items passed, 1129 s
   PASS  macros       15 of 15 items passed, 1233 s
   PASS  bench        16 of 16 items passed, 1386 s
   PASS  lvs          12 of 12 items passed, 1529 s
   PASS  power        4 of 4 items passed, 1536 s
   PASS  rtl          7 of 7 items passed, 1702 s
           note: not a full proof: 829 of 24171 compare points rest on 20000 random cycles (u_corr.g_lane[0].u_lane.acc_ii[10], ...)
   PASS  ir           2 of 2 items passed, 1796 s
   PASS  gatesim      24 of 24 items passed, 2048 s
   PASS  mutants      2 of 2 items passed, 2294 s     (30 of 30, 20 of 20)
   PASS  drc          3 of 3 items passed, 5459 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks on the same layout, ahead of the sign-off command:

.. code-block:: text

   slow_1p08V_125C: 487 port figures, worst difference -3.8 ps at mbist_fail[6] output_max
   fast_1p32V_m40C: 487 port figures, worst difference -2.1 ps at scan_out[5] output_max
   view timing check passed within 10 ps
   scan_en slow: 1103 buffers, 7631 scan enables, 5 to 6 levels, insertion 2.98 to 7.12 ns, worst slew 1.378 ns
   scan_en fast: 1103 buffers, 7631 scan enables, 5 to 6 levels, insertion 1.02 to 2.46 ns, worst slew 0.502 ns
   PASS utilization: 0.52109 of the core for the synthesized cells with scan flops, 11939 um2 of spare cells and the macros, at most 0.5211 as when the outline was fixed (0.51759 without the spares), 0.5343 as placed
   PASS fit region: 33 fences sized at 0.399 and 0.396 (at most 0.4), placed 324676 um2 of cells in 802039 um2 at 0.405, densest regfile_slice_3 at 0.433, 0 cells outside their fence, 0 u_fit cells in no fence, anchored at the north-east co...
   PASS scan flops: 7559 scan flops (204 resized from sg13g2_sdfrbpq_1), 0 flops without scan
   PASS chain balance: clk chains 1066 to 1067 flops, ratio 1.001 (at most 1.10)
   PASS chain cover: 7559 of 7559 scan flops on a chain
   PASS regfile distance: 0 paths over 450 um, 0 operand flops fed by no entry, 0 entry flops that feed no operand
   PASS groups: 47 groups (want 47) of 16 cells, 0 groups short or with a wrong master (none), missing none, wrong master none, other spare_* instances none
   PASS inserted: 752 spares checked against the record: 0 differ (none), 0 not FIXED (none), record lines without an instance none, instances without a record line none, groups whose domain is not the planned one none
   FAIL reach: known miss, 47 groups, 10899 of 66789 logic cells beyond 200.0 um (worst 335.4 um at u_corr._22301_), 7703 of 18604 dense-unit cells beyond 120.0 um (worst 297.7 um at u_ctrl._0647_)
   PASS plan reach: 47 groups, 0 of 66789 logic cells beyond 355.3 um (worst 335.4 um at u_corr._22301_), 0 of 18563 dense-unit cells beyond 221.2 um (worst 218.3 um at u_fit._37338_)
   PASS ties: 1034 gate inputs on their group's tie nets (at most 8 loads a net); 0 inputs off the tie nets (none); 0 outputs driving a net (none); 0 tie nets wrong (none)
   PASS flops: 94 spare flops; 0 with D wrong (none); 0 with CLK wrong (none); 0 with SCE wrong (none); 0 with RESET_B wrong (none); 0 with chain wrong (none)
   Verdict: EQUIVALENT (exit 0): the routed netlist against the RTL, scan_mode=0, scan_en=0
   SCAN PASS: 8 chains
   unknown: XCHECK PASS
   random_1: XCHECK PASS
   random_2: XCHECK PASS
   idle_units in Verilator: BENCH PASS
   presetn_job in Verilator: BENCH PASS
   cut_write in Verilator: BENCH PASS
   idle_units in the simulator: BENCH PASS
   presetn_job in the simulator: BENCH PASS
   cut_write in the simulator: BENCH PASS

Merge
-----

The merged RTL, model, case generator and cases are byte for byte what release 1.2's patches make of release 1.1's files, and the design description is release 1.2's patched one with the copy's path prefix removed. The testbench differs from its patched copy in the case path alone:

.. code-block:: text

   diff <release 1.2's patched tb/fre_tb.sv> tb/fre_tb.sv
   4,6c4,5
   <   // These follow model/gen_cases.py. The cases are read from the ECO's patched copy of the
   <   // sources, which the bench finds from the project root.
   <   localparam string CASES = "build/eco1/src/tests/cases/";
   ---
   >   // These follow model/gen_cases.py, which writes tests/cases/.
   >   localparam string CASES = "tests/cases/";

``model/gen_cases.py`` rewrites ``tests/cases/`` unchanged. The merged sources passed the sign-off's function checks (lock, design, bench with test=score_min, coverage, mutants) before any layout work.

Spare cells
-----------

The merged netlist measures 0.51759 of the core with its macros, which leaves 11,977 um² below the 0.5211 that fixed the outline, room for 47 groups of 254 um² (0.52109). Reach bounds of 200 um and 120 um over the area where release 1.2 had cells need 103 groups by the planner's cover (26,200 um², a utilisation of 0.525). We kept the outline's utilisation and planned the 47 groups for the smallest common scale of both bounds. The spare check prints the bounds themselves as a known miss and holds the plan's.

Three faults of the first layouts were found and mended in the scripts:

- The insertion stage first took the RESET_B net that most flops use, which is the tie-high net of the flops without reset. The stage now traces every candidate back to the synchroniser's scan-bypass multiplexer with the reset's own polarity, and takes the largest of those (550 flops on clk).
- Detailed placement failed on twelve scan_en tree buffers placed over spare cells, because the tree stage finds free sites from its own list of taken ones. The spare cells are now entered in that list.
- The spare check found 1,103 u_fit cells in the register-file slice columns and 34 u_ctrl cells in a soft-blockage channel beyond the plan's bounds, because the plan had left both out of its demand. Both now count, the slices with the tighter bound.

Keeping the spares out of the register-file slice columns as well was tried on the plan: the north band east of x = 1,310 um would then hold no group, and the plan's reach grew from 1.68 to 2.85 times the bounds (571 um). That layout was not carried further.

Timing
------

In functional mode the worst setup paths (+0.362 ns at the slow corner) run from ``u_fit.u_mac.result_address[4]`` at x = 2,084 um, through the bypass compare at the east end of the register file's 32 slice columns, to the operand flops of bits 0 to 5 at the west end (x = 1,310 um), about 1,030 um of wire and 5.2 ns of buffers and inverters. Release 1.1's worst path (+0.453 ns) was also a register-file path, from an operand flop to the sequencer's read address. The score compare, which bound release 1.2 at +0.185 ns, keeps +1.40 ns (u_score.peak_score to u_ctrl.beat_valid), so placement holds u_score, u_ctrl and u_regs close enough. The worst hold path in functional mode at the fast corner (+0.113 ns) is the MBIST write enable into u_fine_tmpl's macro, as before.

In shift mode the worst setup slack (+21.29 ns at the slow corner) is the scan_en tree into a fit clock gate's test enable, timed as a tester input, and the worst hold at the fast corner (+0.113 ns) is the same MBIST path. At the slow corner the worst shift hold is a scan path from a spare flop (spare_g018_sdfrbpq_1 into u_corr.row_buffer[295], +0.389 ns).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (94b1381)
     - release 1.3
   * - synthesized cells
     - 57,235 (the patched RTL)
     - 57,235 (the same RTL)
   * - spare groups, cells, area
     - none
     - 47, 752, 11,939 um²
   * - utilisation at the outline, floorplan check
     - 0.5163 (release 1.1's netlist)
     - 0.52109 with the spares, 0.51759 without
   * - routed utilisation
     - 54.2%
     - 54.5% (67,544 placed cells)
   * - setup slack, func, slow corner (ns)
     - +0.185
     - +0.362
   * - hold slack, func, fast corner (ns)
     - +0.109
     - +0.113
   * - setup slack, shift, slow corner (ns)
     - +22.51
     - +21.29
   * - hold slack, shift, fast corner (ns), against the 0 ns tester delay
     - +0.109
     - +0.113
   * - power, typical corner (mW)
     - 38.94
     - 40.26
   * - static IR drop, VDD and VSS
     - 0.076%, 0.060%
     - 0.060%, 0.043%
   * - scan chains
     - 7 on clk (chain 4 at 1,067, the others 1,051 to 1,052), 90 on pclk
     - 5 x 1,067 and 2 x 1,066 on clk, 92 on pclk, 94 spare flops among them
   * - scan_en tree, slow corner
     - 1,091 buffers, 5 to 6 levels, 6.0 ns
     - 1,103 buffers, 7,631 scan enables, 5 to 6 levels, 2.98 to 7.12 ns
   * - clock pins on the trees (func)
     - 7,472
     - 7,566
   * - clock insertion at the port registers, slow corner (ns)
     - 1.684 mean, skew 0.180
     - 1.628 mean, skew 0.190
   * - DRC and LVS
     - clean
     - clean
   * - coverage, lines and branches
     - 99.3%, 98.8%
     - 99.3%, 98.8%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The release 1.2 figures are those of its record and of its README, and the clock-tree figures come from a ``--only clocks,slack`` run of the sign-off on release 1.2's layout rebuilt at its commit, which read the same setup and hold slack as its record.

Fingerprints
------------

The next ECO in metal alone must keep release 1.3's base layers (``scripts/gds_fingerprint.py compare``):

.. code-block:: text

   file 9944fcac4daa978f623db21fc1a11c560c8ef085facb830765f265d6341dca60 build/flow/final/fre_top.gds
   base 047352cd45d24dcd1d89ab48a7ffc977fb45ae0bcb53b4b67597d9060f4c8d5b 9 layers
   layer Activ.drawing 1/0 38c41fc985b9b002e72f1a2356dcd52fd466d709fbf10b95e3943c23dc96fe37 503408
   layer Cont.drawing 6/0 5303aadbecb33272e621c12e6e27e01e181362599d149818481416607a389bed 5318338
   layer DigiBnd.drawing 16/0 c9458249a4d969a3998a966e15b18fb5ddaab6808bb7e3114735bb3f22b5b163 100
   layer GatPoly.drawing 5/0 a8a11bfd31a27972e22cf9d645f079b2528bb4ff17a02204cbff7ff25e71c923 1053248
   layer NWell.drawing 31/0 aa47e7a8cffd4f28e400fe6aa862c81142754e0b04f2a8f76b51fce213974788 4724
   layer Recog.diode 99/31 88c2fe4e67520dfa35a4f51d8b48d73f7b158b04449c36657daac2c8a1beecae 4
   layer SRAM.drawing 25/0 24fd1bbb13bce46f34ad127fcac72821a1bdbbc30e15f01ac3fc32bf6e3c6e1a 57
   layer pSD.drawing 14/0 b32c2100924b4e2d02dc606eb49984133c65b9e5eaac19feac481f2fab2abfe7 31213
   layer prBoundary.boundary 189/4 5927b84762386515f7f1721655a786be6e40bb94751449713cea1faf012c02bd 96

Picture
-------

``runs/spares.png`` (``make pictures``, from the routed DEF) shows the 47 groups, red on clk and purple on pclk, over the cells of u_fit (orange), u_regs (blue) and u_ctrl (green), with the SRAM macros in grey. Twelve groups lie in the fit cluster's fences and eight in its register-file slice columns. The single pclk group sits in the APB bridge's area in the north-west.

Not checked
-----------

- The 200 um and 120 um reach bounds fail as a listed miss of the spare check, for the reason above.
- The SCORE_MIN bench's ``idle_units`` run is a make target, run in CI and before sign-off, and not a run of the sign-off command.
- No ECO was made on this database, so the metal-only mode of the ECO tooling has been run only on a test database with spares placed by hand.
