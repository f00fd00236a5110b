Release 1.2
===========

Release 1.2 is commit 94b1381. It adds the SCORE_MIN register and its failure rule to release 1.1 as a functional ECO on release 1.1's routed database (``doc/plan.rst``, "ECO 1: SCORE_MIN"). Release 1.1 stays at 4d20c07, and the same checkout still rebuilds and signs it off.

Run
---

The run was made in a new clone of 94b1381 beside the locked limits, with ``build`` pointing at an empty folder, as ``make signoff SIGNOFF_ARGS=--record``, which wrote release 1.2's figures into ``runs/signoff.csv``. Release 1.1's rows came out unchanged. Under ``--record`` the record check does not apply. It rebuilt release 1.1 from synthesis to GDS and its views, then the ECO on that database and release 1.2's views, ran the project's own checks on both layouts and the ECO's self-tests, and then the sign-off command for both levels side by side. It took 63 minutes. Release 1.1's netlist, final DEF and GDS were byte for byte those of the release 1.1 run (SHA-256 f726a87d1013, e9471d7ef14c and cab3f3ce63f9, first twelve digits).

The sign-off summary, in part:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 1708 s     (30 of 30, 20 of 20; 27 and 18 by the design's own bench)
   PASS  gatesim      24 of 24 items passed, 1538 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  rtl          7 of 7 items passed, 898 s
           note: not a full proof: 841 of 24171 compare points rest on 20000 random cycles (u_corr.g_lane[0].u_lane.acc_ii[10], ...)
   PASS  crossings    12 of 12 items passed, 174 s
   PASS  frozen       7 of 7 items passed, 252 s
           note: placement: frozen.except allows 337 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  routing      6 of 6 items passed, 919 s
   PASS  power        4 of 4 items passed, 1167 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 3210 s
   PASS  lvs          12 of 12 items passed, 851 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  slack        39 of 39 items passed, 384 s
   PASS  electrical   19 of 19 items passed, 372 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s     (cells_added 714 of 800, cells_removed 337 of 400, cells_moved 0 of 0, nets_rerouted 1780 of 2000)
   SIGNOFF PASS fre_eco1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS fre: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks on the ECO's layout, ahead of the sign-off command:

.. code-block:: text

   round 1: 0 registers cut, NOT-EQUIVALENT (exit 1)
   round 2: 11 registers cut, NOT-EQUIVALENT (exit 1)
   round 3: 28 registers cut, EQUIVALENT (exit 0)
   28 changed registers and 16 new ones; the rest proved equal
   PASS outline: die 2364.96 x 1477.98 um, fixed at 2364.96 x 1477.98 um
   PASS utilization: 0.5163 of the core for the synthesized cells with scan flops and the macros (0.5211 when the outline was fixed), 0.5422 as placed
   PASS north pins: 137 pins on the north edge on Metal4: in order (first misplaced: none), halves kept
   PASS west pins: upper 988 to 1455 um; middle 702 to 776 um; lower 29 to 484 um, on the west edge on Metal3
   PASS scan flops: 7465 scan flops (242 resized from sg13g2_sdfrbpq_1), 0 flops without scan
   PASS chain 4: 1067 flops on ['clk'] (want clk)
   PASS regfile distance: 0 paths over 450 um, 0 operand flops fed by no entry, 0 entry flops that feed no operand
   Verdict: EQUIVALENT (exit 0): the routed ECO netlist against the patched RTL, scan_mode=0, scan_en=0
   SCAN PASS: 8 chains
   unknown: XCHECK PASS
   random_1: XCHECK PASS
   random_2: XCHECK PASS
   PASS except list: 355 names, as the edit report gives them
   slow_1p08V_125C: 487 port figures, worst difference -1.9 ps at apb_psel setup
   fast_1p32V_m40C: 487 port figures, worst difference -1.4 ps at mbist_fail[6] output_max
   view timing check passed within 10 ps

How the ECO was closed
----------------------

The register set came out of three equivalence runs of the release's netlist against the patched one: 11 registers of u_ctrl in the first, the 17 read-data and error registers of u_regs in the second, and a proof of the rest in the third. The copied cones hold 631 gates, 467 of them in u_regs, because the read-data multiplexer of bits 15:0 is rebuilt whole.

The first routed ECO missed setup by 1.65 ns in the layout tool's own timing, on the comparator from u_score.peak_score to u_ctrl's state and beat registers. The copied gates carry synthesis' sizes for a compact placement, and here the comparator spans some 700 um from the score unit to u_ctrl, with 0.7 to 1.2 ns on single long wires. Repair of the new cells only, with the release's cells and untouched nets dont_touch, brought it to -0.12 ns routed at the flow's margin of 0.3 ns, and to +0.26 ns at 0.6 ns, which sign-off read as +0.019 ns. A second repair on extracted wires in the route stage, again on new cells only, gave +0.42 ns in the layout tool and +0.185 ns at sign-off.

Two faults were found on the way and mended in the scripts:

- A partial sign-off run failed the parasitics check on 43 nets of the new flops. The new cells and nets had been named u_regs.score_min[0], while the database and the netlist name such cells with escaped brackets, so the extraction read their pins as bus bits. They are now created with escaped names.
- The project's floorplan check on the ECO's DEF found the seven macros PLACED instead of FIXED. The route stage had set every locked cell back to PLACED after its repair, and now restores each cell's own status.

While the first of these was open, the route stage was also changed to take apart after its repair only the nets whose pins changed or moved, rather than every net of a new cell, since the incremental global route guides only what changed. It now fails on any signal net without a wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, removed, resized, moved (of release 1.1's)
     - 
     - 714, 337, 0, 0
   * - nets rerouted
     - 
     - 1,780
   * - synthesized cells
     - 57,050
     - 57,235 (the patched RTL, resynthesized whole)
   * - setup slack, func, slow corner (ns)
     - +0.453
     - +0.185
   * - hold slack, func, fast corner (ns)
     - +0.110
     - +0.109
   * - setup slack, shift, slow corner (ns)
     - +22.54
     - +22.51
   * - hold slack, shift, fast corner (ns), against the 0 ns tester delay
     - +0.110
     - +0.109
   * - power, typical corner (mW)
     - 38.81
     - 38.94
   * - static IR drop, VDD and VSS
     - 0.076%, 0.060%
     - 0.076%, 0.060%
   * - DRC and LVS
     - clean
     - clean
   * - bench_region_cycles (goal 17,843)
     - 17,142
     - 17,142
   * - coverage, lines and branches
     - 99.3%, 98.8%
     - 99.3%, 98.8%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (27 and 18 by the design's own bench)
   * - scan chains on clk
     - 7 x 1,051 to 1,052
     - chain 4 at 1,067, the others as before

Not checked
-----------

- The patched bench checks the beats, the status and the transform beats after a score failure, not that the edge sampler and the fit stay idle for the failed fiducial.
- The four-state reset check holds every control output known after reset with the new flops in the design, but its traffic never takes a job to the end of a search, where SCORE_MIN is read.
- The bench's presetn test of SCORE_MIN runs with the core idle, and its reset sweep cuts template accesses only, never a SCORE_MIN write.
- The ECO has no placed database of its own, so the floorplan check reads its routed DEF against release 1.1's floorplan record. It skips the fit cluster's fences there, which are released before the clock tree, and ``place_check_tool`` (constraints, macros and supplies on the placed database) was not run on it. The sign-off's placement, macro, grid and constraint checks did run on the ECO's layout.
- The ``rtl`` check of ``fre_eco1``, like that of ``fre``, rests the lane accumulator bits on random runs, with a note. The project's own proof covers every register of the ECO's routed netlist against the patched RTL in functional mode.

Picture
-------

``runs/eco1_cells.png`` (``make eco1_picture``, from the ECO's final DEF) shows the 714 new cells in red over the cells of u_regs in blue and of u_ctrl in green, with the SRAM macros in grey. The read-data cone lies in u_regs' area in the north-west, and the comparator runs from there east along u_ctrl towards the score unit. A few buffers sit far from both, at the loads whose nets they split.
