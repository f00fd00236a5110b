Trial at 7.142 ns
=================

The trial takes the merged RTL (release 1.4's function, commit 617189c's sources) through synthesis, release 1.4's floorplan, placement, the clock tree and routing at 7.142 ns, with scan flops, clock gates, 5% OCV and the specification's uncertainties in, and sorts every endpoint within 1.5 ns of failing by class (``make timing_classes``, ``scripts/timing_classes.py``). Each flow run took about 4 minutes on 8 threads.

Synthesis gives 57,897 cells (release 1.4: 57,242), 1,660,510 um² with the macros. The floorplan stage puts the synthesized cells, the 47 spare groups and the macros at 0.5217 of the core against the budget of 0.56, and the floorplan check passes.

Trial 1: the flow as release 1.4 had it
---------------------------------------

With ideal clocks at placement only the macro reads fail. After the tree, and after routing, the classes that the plan expected appear, but far smaller than its estimate (about -0.8 ns for the register file): the flow's repair, with the macros out of the way, takes most of them back. Failing endpoints and the worst path of each class, from ``build/flow/classes/``:

.. list-table::
   :header-rows: 1

   * - class
     - placed, ideal clocks
     - after the tree
     - routed, extracted
     - worst routed path
   * - macro reads
     - 320, -0.212 ns
     - 320, -0.384 ns
     - 320, -0.403 ns
     - u_bank0.u_macro/A_DOUT[63] to u_bank0.dout_reg[63]
   * - sequencer read address (F1)
     - 0, +0.354 ns
     - 20, -0.213 ns
     - 20, -0.271 ns
     - u_fit.u_mac.result_address[4] to u_fit.u_sequencer.read_address[10]
   * - register-file read and bypass
     - 0, +0.339 ns
     - 8, -0.141 ns
     - 5, -0.137 ns
     - u_fit.u_sequencer.read_address[8] to u_fit.u_regfile.g_bit[0].operand_q[1]
   * - sequencer issue (F2)
     - 0, +0.528 ns
     - 4, -0.121 ns
     - 2, -0.130 ns
     - u_fit.u_mac.result_address[4] to u_fit.u_sequencer.rd_q[0]
   * - MAC stages
     - 0, +0.360 ns
     - 16, -0.166 ns
     - 6, -0.129 ns
     - u_fit.u_regfile.g_bit[3].operand_q[0] to u_fit.u_mac.term_q[41]
   * - score compare
     - 0, +0.127 ns
     - 11, -0.161 ns
     - 7, -0.092 ns
     - u_corr.coefficient[1] to u_score.product_q[33]
   * - divider step
     - 0, +0.119 ns
     - 0, +0.048 ns
     - 1, -0.023 ns
     - u_fit.u_divsqrt.divisor_q[20] to u_fit.u_divsqrt.remainder_q[31]
   * - register-file write decode and entry clock-gate enables (F2)
     - 0, +0.851 ns
     - 0, above +0.3 ns
     - 0, +0.673 ns
     - u_fit.u_mac.result_address[4] to an entry flop of slice 28
   * - pixel broadcast into the lanes
     - 0, +0.297 ns
     - 0, +0.056 ns
     - 0, +0.293 ns
     - u_corr.window[27] to u_corr.g_lane[3].u_lane.product_q[23]
   * - pix\_ and res\_ ports
     - 0, +0.693 ns
     - 0, above +0.3 ns
     - 0, +0.691 ns
     - res_ready to u_results.res_data[45]
   * - all
     - 320
     - 379
     - 361
     -

The worst routed path in full: the macro's clock arrives at 1.64 ns and its capture register's at 1.47 ns, and A_DOUT[63] comes 6.79 ns after the clock at the slow corner with the late derate, against 6.42 to 6.73 ns in the kit's Liberty. The capture register sits next to the pin, so the wire adds nothing that placement could take back.

The score path is 38 cells of the product's adder tree (5.9 ns), and the sequencer's read-address path runs from the MAC's result address through the issue check and the branch to the read-address flops (6.6 ns of cells).

Fixes planned
-------------

- Macro reads: each macro is clocked early from an earlier point of the tree than its capture registers (``flow/macro_clocks.tcl``), by the lead that gives 0.3 ns of read slack.
- Register file, sequencer read address and issue: these miss by 0.14 to 0.27 ns, not the 0.8 ns of the plan. They are judged again with the macros fixed, and the register-file changes of the plan (duplicated read-address registers for groups of slices, write enables and bypass selects a cycle early) are prepared in parallel.
- Score, MAC and divider: within 0.13 ns, judged again with the macros fixed.

Trial 2: early macro clocks
---------------------------

With the macros clocked early and nothing else changed, no endpoint fails in the flow's own timing after the tree (worst +0.130 ns) or after routing (worst +0.192 ns, a macro read). The leads from ``build/flow/macro_clocks.rpt``:

.. code-block:: text

   macro                     capture   before    after     lead     read    input     hold  tap
   u_bank0.u_macro             1.695    1.648    0.984    0.711    0.331    1.974    1.813  clknet_3_1__f_clk
   u_bank1.u_macro             1.676    1.626    1.165    0.512    0.227    0.971    1.975  clknet_3_3_0_clk
   u_bank2.u_macro             1.629    1.631    0.989    0.640    0.345    1.860    1.915  clknet_3_1__f_clk
   u_bank3.u_macro             1.655    1.636    0.928    0.727    0.360    2.139    1.885  clknet_2_2__f_clk
   u_coarse_tmpl.u_macro       1.664    1.611    1.388    0.276    0.382    3.374    1.765  clknet_4_8_0_clk
   u_fine_tmpl.u_macro         1.679    1.632    1.129    0.549    0.240    4.538    1.980  clknet_4_0__f_clk
   u_quarter.u_macro           1.653    1.668    1.655   -0.002    0.230    3.747    1.744  clknet_5_31__f_clk

The input paths into the macros keep 0.97 ns or more after the repair, and the capture registers' hold is 1.74 ns or more (both corners). The port-path check finds no path from an input port into a macro or a capture register, and none from them to an output port (375 cells), so the sign-off's rule on port-register skew does not reach them.

The sign-off's timing groups on trial 2's GDS (``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``) all passed, with setup slack +0.008 ns and hold slack +0.121 ns. The sign-off reads the slow corner with 12% more capacitance than the flow's extraction, so its setup comes out 0.18 ns below the flow's. Its worst path is a register-file read, from u_fit.u_sequencer.read_address[3] to u_fit.u_regfile.g_bit[22].operand_q[0], and the next four are register-file reads too (+0.062 to +0.098 ns).

Trials 3 and 4: repair against the sign-off's slow corner
---------------------------------------------------------

Trial 3 raised the routed repair's setup margin from 0.15 to 0.35 ns on the nominal rules. The flow's other classes gained (sequencer +0.39 ns, score +0.35 ns), but the register-file read stayed at +0.340 ns in the flow and +0.007 ns at the sign-off: the repair did not see what it had to fix. The path is mostly wire (the read-address flops drive the 32 slices across the file), so the sign-off's 12% more capacitance costs it 0.33 ns against 0.18 ns on the other classes.

Trial 4 puts the margin back to 0.15 ns and makes the routed repair, the final report and the class table extract with a copy of the kit's rules whose capacitance is scaled by 1.12 (``flow/scale_rules.py``, ``slow_cap_scale``). The flow then reads +0.20 ns after routing, every class between +0.198 ns (sequencer issue) and +0.35 ns (pixel broadcast), and the sign-off's timing groups agree:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.222 ns
     - +0.327 ns
   * - func, typical
     - +1.995 ns
     - +0.197 ns
   * - func, fast
     - +2.567 ns
     - +0.108 ns
   * - shift, slow
     - +21.970 ns
     - +0.341 ns
   * - shift, typical
     - +25.186 ns
     - +0.208 ns
   * - shift, fast
     - +27.029 ns
     - +0.115 ns

Its worst setup path is a macro read of u_bank1 (+0.222 ns); the register-file read, the sequencer's read address and issue, the score and the divider all sit within 0.01 ns of it in the flow's table. The clock tree's insertion at the registers is 1.53 to 1.67 ns with 143 ps of skew, as at release 1.4.

Decision
--------

The block closes at 7.142 ns with the early macro clocks and the repair on the sign-off's corner alone, so no RTL change is made for timing. The register-file changes that the plan allows (duplicated read-address registers, write enables and bypass selects a cycle early) are not needed: the register-file read, the write decode and clock-gate enables, and the sequencer's read-address path (F1, F2) meet the sign-off's slack with the one-cycle read as it stands. A version of the RTL with those changes was built on the side and taken to placement: the 32 entry clock-gate enables, the entry selects and the bypass selects registered a cycle early from the MAC's, ALU's and divider's next-state result ports, the read addresses copied for each group of 8 slices, and the sequencer's fetch reading the ROM at the next, branch-target and entry addresses in parallel with the compares selected late. At placement with ideal clocks it raised the operand flops from +0.339 to +1.075 ns and the sequencer's read address from +0.354 to +0.734 ns, and cost u_fit 1,377 cells and 20,692 um² (+7.2%). It was not routed or signed off and is not merged, because the block closes without it. No path was left for an ECO on the routed database.

Not checked here: the trial ran the sign-off's timing groups alone; the whole sign-off is in the release record.
