Spare top-up on the legalized placement
=======================================

The spare grid of 55 groups is planned before global placement, and a top-up stage adds groups until every logic cell is within 200 um of a group and every u_fit, u_regs and u_ctrl cell within 120 um. The first trial measured the global placement, and legalization then moved u_ctrl._0404_ 66 um to 135.4 um from its nearest group. The top-up now measures a legalized placement (stage ``5_legalized``), inserts its groups fixed and legalizes again. Its flops take the reset net behind the buffers that feed the grid's flops.

Runs
----

Every figure below comes from one trial on release 1.5's synthesized netlist, 4 threads, through detailed route and finishing, with the code of this commit. The make calls were given ``TOOL_THREADS=4`` and kept the netlist in ``build/flow/synth`` as it was. The trial of the previous commit is shown for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - previous trial
     - this trial
   * - planned + top-up groups
     - 55 + 104
     - 55 + 114
   * - top-up groups in a soft blockage
     - not counted
     - 1 (8 and 2 uncovered cells in two of the three, none in the third)
   * - reach on 7_placed, all cells
     - 180.3 um
     - 180.2 um
   * - reach on 7_placed, u_fit, u_regs, u_ctrl
     - 135.4 um (1 cell)
     - 148.5 um (2 cells)
   * - budgeted utilization
     - 0.52999
     - 0.53074
   * - clk skew after the tree
     - 140.6 ps
     - 172.8 ps
   * - worst setup / hold slack after the tree
     - 0.03 / 0.10 ns
     - 0.20 / 0.10 ns
   * - global route overflow after incremental routing
     - 102 edges, 110 tracks
     - 61 edges, 62 tracks
   * - routed worst setup / hold slack, violations
     - not run
     - 0.17 / 0.12 ns, 0

Release 1.5 closed global route with 90 gcell edges over the adjusted capacity by 103 tracks, all with free tracks. The top-up flops take ``_1544_`` (clk) and ``_1554_`` (pclk), the nets that feed the grid's flops through the rebuffered tree, where the previous trial took the 217-load ``net9361`` and the 7-load ``net3327``. The spare check passes the flops' reset item on both layouts.

Moves after the top-up
----------------------

Legalizing the global placement moves cells a mean of 2.9 um (p99 19.5 um), and inserting the groups and legalizing again moves them a mean of 0.08 um (at most 18.9 um). Between ``5_spares_topup`` and ``7_placed`` the moves of cells that keep their master and sit outside the fences are:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - p95
     - p99
     - over 20 um
   * - within 8 um of a halo or soft blockage
     - 196
     - 42.2 um
     - 282.1 um
     - 24
   * - elsewhere
     - 32,856
     - 9.9 um
     - 25.0 um
     - 471

The 20 um margin covers the second row to about its 98th percentile, so it stays. No margin covers the tail. A dense margin of 30 um needs 132 top-up groups, and one of 40 um leaves fit cells that no free site reaches. Fence members that repair upsizes are taken to another box of their fence (77 of the 200 members moved over 100 um), so every fence box stays covered at the 120 um bound.

The two misses, u_ctrl._0402_ and u_ctrl._0404_, sit in the row under the halos of u_bank2 and u_bank3. Repair before the clock tree adds 679 tie cells, one beside each macro pin tied to a constant, and they took those rows over, pushing the two cells 57 and 81 um along the row. Splitting the ties in the legalize stage with ``repair_tie_fanout`` split only 13, because the macro pins take their ties from repair's wire rule. It left one miss at 126.6 um, so it was not kept.

Tie cells before the top-up
---------------------------

The macro pins held at a constant (A_BM, A_BIST_BM and A_DLY) hang on the tree of inverters and buffers behind the design's one ``sg13g2_tiehi``, which also holds the RESET_B pins of the flops that have no reset. ``repair_tie_fanout`` only parts the loads of the tie net itself, and the buffers directly behind the ties (8 ``sg13g2_buf_1`` on the ``sg13g2_tielo``) drive nothing, so it cannot reach these pins. The legalize stage now runs the tie step of repair itself (``share_tie_cells`` on both tie cells) before legalizing. It gives the same result as repair did in the previous trial, with no buffers removed by hand:

.. code-block:: text

   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 679, moved 0, removed 137 buffers behind them.

The spare tie nets are under dont_touch and are left as they are. Stage ``7_placed`` no longer prints RSZ-9912, so repair adds no tie cells. All 681 design tie cells of ``7_placed`` exist at the top-up, 141 of them move more than 5 um and none more than 13.0 um. The trial was run again on release 1.5's netlist through the clock tree and routing with ``TOOL_THREADS=4``.

.. list-table::
   :header-rows: 1

   * - figure
     - ties added by repair
     - ties added before the top-up
   * - planned + top-up groups
     - 55 + 114
     - 55 + 113
   * - budgeted utilization
     - 0.53074
     - 0.53066
   * - reach on 7_placed, all cells
     - 180.2 um
     - 180.1 um
   * - reach on 7_placed, u_fit, u_regs, u_ctrl
     - 148.5 um (2 cells)
     - 145.3 um (1 cell)
   * - plan reach on 7_placed, dense zones
     - pass
     - 124.5 um (1 cell)
   * - 7_placed worst setup slack / tns
     - -0.24 / -66.91 ns
     - -0.23 / -68.02 ns
   * - clk skew after the tree
     - 172.8 ps
     - 178.0 ps
   * - worst setup / hold slack after the tree
     - 0.20 / 0.10 ns
     - 0.16 / 0.10 ns
   * - global route overflow after incremental routing
     - 61 edges, 62 tracks
     - 79 edges, 81 tracks
   * - routed worst setup / hold slack, violations
     - 0.17 / 0.12 ns, 0
     - 0.16 / 0.12 ns, 0
   * - routed utilization
     - 0.55652
     - 0.56148

u_ctrl._0402_ now moves 8 um and passes. u_ctrl._0404_ still moves 53 um along the row under the u_bank3 halo (1332.0 to 1278.7 um) and ends at 145.3 um. The ties in that row stay within a few microns. The cells that take its place come from repair before the clock tree: slew and rebuffering buffers (``load_slew*``, ``rebuffer*``) on the nets into the macro, and four ``u_bank3.dout_reg`` flops that legalization lifts from the rows below into this one. The first legalization after repair moves cells a mean of 9.6 um and at most 966 um.

The new plan reach miss, u_regs._1606_, is not near a macro. It is an inverter that drives a scan flop at x = 289 um and u_regs gates at x = 840 um, and repair moves it 344 um toward the middle of its loads (223 um in the previous trial), where it ends at 124.5 um.

On this trial ``make spare_check`` fails on reach (1 of 19,186 dense-unit cells beyond 120 um) and plan reach (1 of 19,160), and passes the other items. ``make spare_check_routed`` fails the same two items (2 of 18,290 and 1 of 18,264 cells, worst 145.3 um at u_ctrl._0404_). ``make spare_check_selftest`` and ``route_check`` pass. The other checks of the list above were not run again on this trial.

Checks
------

- ``make spare_check``: FAIL on reach (2 of 19,188 dense-unit cells beyond 120 um). The other items pass, the plan's reach included. ``spare_check_routed`` fails the same way.
- ``make spare_check_selftest``, ``place_check``, ``floorplan_check_selftest`` and ``route_check``: pass. Utilization is 0.53074 against the budget of 0.56, and 0.55652 routed against 0.59.
- ``make spare_used_placed_selftest``: fails on the same reach item in the used-spares fixture, whose other items pass.
- ``make tap_proof_placed``: INCONCLUSIVE, with 474 points that differ. The proof compares release 1.5's netlist with the head's RTL, which now gates the edge sampler, the fit and the ALU, so it cannot pass on this netlist. ``tap_proof_placed_selftest`` waits on that proof and did not finish, so it is unchecked.
- ``make power_estimate`` on 8_cts, with no duty file (every gate enabled): 54.725 mW in all and 23.721 mW of clock. The 338 spare flops take 1.050 mW. The 117 clk and pclk leaf buffers that drive them take 1.965 mW. These buffers drive 918 flops in all, 338 of them spares. The leaf buffer figure came from a ``report_power -instances`` run on the same database, outside the make targets.
- Early sign-off on 7_placed: lock, constrained, exceptions and sdc pass, with 43,522 timed endpoints.

Reach top-up after repair
-------------------------

Repair before the clock tree still moved u_ctrl._0404_ and u_regs._1606_ past 120 um, after the top-up had measured them. A new stage, ``7_spares_reach``, measures every logic cell again on the repaired placement with the spare check's rules and covers the cells beyond their bound less 10 um. Its groups are inserted by ``flow/spare_groups.tcl`` on the freest spot near the cover point, their flops take the nearest scan_en leaf net with room, and the two flops go into the nearest link of a chain of their clock. The clock tree stage reads it, so ``7_placed`` stays repair's database.

The run is on the head's clock-gated RTL, synthesized afresh, through detailed route and finishing with ``TOOL_THREADS=4``. On this netlist's floorplan 55 grid groups no longer meet 1.5 times the bounds (the planner needs 56), so ``spare_groups`` is now 56. Repair left no cell beyond its bound as it stands, so a first pass of the stage added nothing. That run's routed layout had a clock gate (u_fit.g_measured[1].u_measured_gate) at 113.9 um, because the tree stage moves every clock gate to its registers' centroid (a mean of 287 um). The stage now measures each gate there, which found two u_fit gates at 114.1 um and added one group.

.. list-table::
   :header-rows: 1

   * - figure
     - gates where placed
     - gates at their registers
   * - grid + top-up + reach top-up groups
     - 56 + 98 + 0
     - 56 + 98 + 1 (g154)
   * - reach on 7_placed, all / dense-unit cells
     - 186.5 / 106.4 um
     - 186.5 / 114.1 um (gates at their registers)
   * - reach after 7_spares_reach
     - 186.5 / 106.4 um
     - 186.5 / 106.4 um
   * - reach routed
     - 186.5 / 113.9 um
     - 186.5 / 115.9 um
   * - cells moved by the stage's legalization
     - not run (no group)
     - 0
   * - worst setup / hold slack after the tree
     - 0.09 / 0.08 ns
     - 0.15 / 0.05 ns
   * - global route overflow, first / after incremental routing
     - 897 edges 1,559 tracks / 989 edges 1,510 tracks
     - 916 edges 1,282 tracks / 866 edges 1,128 tracks
   * - routed worst setup / hold slack, violations
     - 0.10 / 0.12 ns, 0
     - 0.19 / 0.12 ns, 0

.. code-block:: text

   spares: 154 groups reach 186.5 um, 114.1 um for u_fit, u_regs, u_ctrl on the repaired placement with 120 clock gates at their registers, 2 cells beyond their bound less 10 um (u_fit.g_measured[0].u_measured_gate.u_cell, u_fit.g_measured[1].u_measured_gate.u_cell); g154 (clk) at (1462.3, 1124.5), 60.9 um from its cover point over 0.0 um2 of cells, chain 4 before u_edge.point_entry[1][13]$_DFFE_PP_, scan enables on scan_enable_1_777, scan_enable_1_807; they take the reach to 186.5 um and 106.4 um
   spares: legalizing moved 0 cells, the largest move 0.00 um

The clk tree's skew after the tree is 122.3 ps and the routed utilization 0.55642. The global route overflow is about ten times that of the release 1.5 trials above. It came with the new netlist and is similar with and without the added group.

To try the stage where it has more to do, it was run a second time on the same ``7_placed`` in a copy of the build with ``SPARE_REACH_MARGIN=20`` (bounds of 180 and 100 um). It added six groups, one of them over 5.4 um² of cells, and legalizing moved one cell (rebuffer2389) by 7.56 um. The clk chains came to 1,099 to 1,103 flops.

Checks on the main run: ``make spare_check spare_check_routed spare_check_selftest place_check route_check scan_sim`` all pass. The spare check passes the flops item for all 310 spare flops, g154's included, on both layouts, and the chain items pass with clk chains of 1,098 to 1,100 flops. On the copy with the wider margin ``spare_check``, ``spare_check_selftest``, ``place_check`` and ``scan_sim`` pass with 320 spare flops. The equivalence checks, the sign-off and the power figures were not run on these layouts.

A gate is not always legalized near its registers' centroid. Set at a centroid over a macro, u_edge.u_center_gate ended 943 um away, and u_fit.u_setup_gate, the cell closest to its bound on the routed layout, 283 um away. The 10 um margin covers neither, so a gate can still end beyond 120 um.
