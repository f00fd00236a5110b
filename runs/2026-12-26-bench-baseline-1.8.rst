Testbench baseline for release 1.8
==================================

Release 1.8 changes the benches and leaves the RTL, constraints and layout of release 1.7 (67525dc). Before any bench change we measured what the benches of 67525dc do, so that every later figure has a reference. The RTL, benches and sign-off configuration of 412932e, where the mutant draws with seeds 1 to 5 ran, are byte-equal to 67525dc's (``git diff 67525dc 412932e -- rtl tb tests signoff design.json model`` is empty), so those draws are used here and were not run again.

Own bench in Verilator
----------------------

``make bench`` in a clone of 67525dc (sign-off lock, design and bench): every run BENCH PASS, 16 of 16 items. ``rtl_simulation_s`` is 33.9 s for the twelve runs together, against the sign-off's 40 s. The times are Verilator's wall times from the run logs, on a machine with other work running.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - four-state simulator
   * - test=workload
     - 1.23 s, PASS
     - 4.8 s, PASS
   * - test=boards
     - 1.49 s, PASS
     - 5.5 s, PASS
   * - test=stalls,seed=1
     - 1.07 s, PASS
     - 4.3 s, PASS
   * - test=stalls,seed=2
     - 1.16 s, PASS
     - 3.9 s, PASS
   * - test=apb
     - 1.45 s, PASS
     - 3.7 s, PASS
   * - test=resets
     - 1.07 s, PASS
     - 4.3 s, FAIL
   * - test=framing
     - 6.11 s, PASS
     - 15.3 s, PASS
   * - test=degenerate
     - 2.53 s, PASS
     - 7.9 s, PASS
   * - test=limits
     - 2.80 s, PASS
     - 9.0 s, PASS
   * - test=mbist
     - 3.04 s, PASS
     - 7.6 s, PASS
   * - test=scan
     - 1.20 s, PASS
     - 3.7 s, PASS
   * - test=score_min,score_failed
     - 10.77 s, PASS
     - 21.3 s, PASS

The four-state runs used the kit's cell and SRAM models of ``tests/xcheck/kit.f`` with seed 1, three runs side by side on two threads each; the times include the build. The one failure is the known one::

   ERROR at 75434.100 ns (clk cycle 10562): first write after rst_n answered PSLVERR but took effect

Workload input trace
--------------------

``make workload_trace`` (added for this release) dumps the input pins of ``+test=workload`` in the four-state simulator from a build of its own and writes one line for each time at which a pin changes. The trace of 67525dc's bench has 18 input pins, 319,808 changes and 87,534 clk cycles (SHA-256 ec5df8974a13689fc77d63a37b498df76fbd5bb05226fee2c861a8eda3a1fb14 of the trace text). The job window is 131,554.1 to 623,878.7 ns and ``bench_region_cycles`` is 17,142.

Clock-gate idle bench
---------------------

``make gate_bench`` at 67525dc runs ``+test=workload +pins`` alone: BENCH PASS and GATES PASS in Verilator and the four-state simulator, 48 gates checked, and the 72 gates of release 1.5 listed without a check. u_results.u_spare_gate and u_mbist.u_engine_gate are never busy in the workload, and the u_regs words are busy only in their one configuration write.

.. list-table::
   :header-rows: 1

   * - gate
     - idle edges checked
     - busy edges
   * - u_regs.u_control_gate
     - 87518
     - 1
   * - u_regs.u_edge_min_gate
     - 87518
     - 1
   * - u_regs.u_score_min_gate
     - 87518
     - 1
   * - u_regs.g_slot[0].u_origin_gate
     - 87518
     - 1
   * - u_regs.g_slot[0].u_nominal_x_gate
     - 87518
     - 1
   * - u_regs.g_slot[0].u_nominal_y_gate
     - 87518
     - 1
   * - u_regs.g_slot[1].u_origin_gate
     - 87518
     - 1
   * - u_regs.g_slot[1].u_nominal_x_gate
     - 87518
     - 1
   * - u_regs.g_slot[1].u_nominal_y_gate
     - 87518
     - 1
   * - u_regs.g_slot[2].u_origin_gate
     - 87518
     - 1
   * - u_regs.g_slot[2].u_nominal_x_gate
     - 87518
     - 1
   * - u_regs.g_slot[2].u_nominal_y_gate
     - 87518
     - 1
   * - u_regs.g_slot[3].u_origin_gate
     - 87518
     - 1
   * - u_regs.g_slot[3].u_nominal_x_gate
     - 87518
     - 1
   * - u_regs.g_slot[3].u_nominal_y_gate
     - 87518
     - 1
   * - u_regs.u_memory_gate
     - 84319
     - 3200
   * - u_ingest.u_unit_gate
     - 79311
     - 8208
   * - u_corr.u_search_gate
     - 37635
     - 49884
   * - u_corr.u_buffer_high_gate
     - 37635
     - 49884
   * - u_corr.u_window_low_gate
     - 37635
     - 49884
   * - u_corr.u_image_low_gate
     - 37635
     - 49884
   * - u_corr.u_buffer_low_gate
     - 66687
     - 20832
   * - u_corr.u_window_high_gate
     - 66687
     - 20832
   * - u_corr.u_image_high_gate
     - 66687
     - 20832
   * - u_corr.u_template_high_gate
     - 66687
     - 20832
   * - u_score.u_score_gate
     - 37333
     - 50186
   * - u_score.u_template_gate
     - 83023
     - 4496
   * - u_score.u_peak_gate
     - 41879
     - 45640
   * - u_score.u_result_gate
     - 41879
     - 45640
   * - u_score.u_variance_gate
     - 41887
     - 45632
   * - u_score.u_numerator_gate
     - 41887
     - 45632
   * - u_score.u_advance_gate
     - 41829
     - 45690
   * - u_score.u_divider_gate
     - 41829
     - 45690
   * - u_edge.u_ray_gate
     - 78287
     - 9232
   * - u_edge.u_center_gate
     - 87515
     - 4
   * - u_fit.u_alu.u_result_gate
     - 85708
     - 1811
   * - u_fit.u_control_gate
     - 77011
     - 10508
   * - u_fit.u_setup_gate
     - 87514
     - 5
   * - u_results.u_output_gate
     - 87513
     - 6
   * - u_results.u_spare_gate
     - 87519
     - 0
   * - u_mbist.u_engine_gate
     - 87519
     - 0
   * - u_quarter.u_dout_gate
     - 61919
     - 25600
   * - u_coarse_tmpl.u_dout_gate
     - 61919
     - 25600
   * - u_bank0.u_dout_gate
     - 82122
     - 5397
   * - u_bank1.u_dout_gate
     - 81894
     - 5625
   * - u_bank2.u_dout_gate
     - 81884
     - 5635
   * - u_bank3.u_dout_gate
     - 82112
     - 5407
   * - u_fine_tmpl.u_dout_gate
     - 84959
     - 2560

Mutant draws by the own bench alone
-----------------------------------

The default draw is release 1.7's run (``signoff run --release`` at 67525dc), the seeds are the draws at 412932e. "Own" counts the design's own bench alone, as ``--release`` does.

.. list-table::
   :header-rows: 1

   * - draw
     - all, every bench
     - control, every bench
     - all, own
     - control, own
   * - default
     - 30/30
     - 20/20
     - 27
     - 19
   * - seed 1
     - 26/30
     - 18/20
     - 22
     - 18
   * - seed 2
     - 27/30
     - 19/20
     - 24
     - 19
   * - seed 3
     - 26/30
     - 16/20
     - 24
     - 16
   * - seed 4
     - 29/30
     - 18/20
     - 29
     - 18
   * - seed 5
     - 27/30
     - 18/20
     - 25
     - 18

Survivors of the own bench and their planned catches
----------------------------------------------------

Every mutant that the own bench alone leaves, with the catch planned before any bench change. "Extra" names the extra bench that catches it at 67525dc. The reasons for mutants planned as "reason" are in ``runs/2026-12-25-mutant-draws-1.6.rst``; they are to be given again, with a proof or a named measurement, in the release record.

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - extra
     - planned catch
     - run that carries it
   * - default, 13
     - u_corr.quarter_read: the COARSE cycle window stuck at 1
     - pin bench, scan
     - none needed for the bar (27 of 30); the quarter read rules stay in the pin bench
     - extra bench
   * - default, 22
     - u_quarter A_MEN not gated by scan_mode
     - pin bench, scan
     - as above
     - extra bench
   * - default, 30
     - u_mbist.op_write stuck at 1 in bist_ren
     - pin bench, mbist
     - as above
     - extra bench
   * - default, 109 (control)
     - u_corr.active_lanes set on the wrong cycle of a fine pass
     - pin bench, scan
     - as above
     - extra bench
   * - 1, 6
     - u_score.numerator[10] inverted
     - none
     - reason: equivalent at seven lanes
     -
   * - 1, 7
     - u_fit.point_ready stuck at 1 in the point buffer's load
     - none
     - new legal stimulus: the edge sampler two points ahead of the fit (res_ready held low across a region)
     - a chained run
   * - 1, 10
     - DIVIDE constant in the divider's numerator load
     - SCORE_MIN bench, boards
     - the SCORE_MIN ``boards`` run moved into the own bench
     - boards
   * - 1, 18
     - u_bank3 A_MEN held by the ingest and correlator terms
     - pin bench, scan
     - new stimulus or reason
     - open
   * - 1, 19
     - u_apb_reset: scan_mode inverted
     - SCORE_MIN bench, apb_release
     - ``apb_release`` moved into the own bench
     - a chained run
   * - 1, 24
     - u_edge ray gate enable stuck at 1
     - gate bench (make)
     - reason: changes only the clock of registers that hold; caught by the gate bench
     -
   * - 1, 27
     - u_corr.row_buffer[113] stuck at 1 in window_load
     - SCORE_MIN bench, apb_release
     - ``apb_release`` moved into the own bench
     - a chained run
   * - 1, 29
     - regfile write_enable[0] stuck at 1 in hit_port0
     - none
     - reason: no run reads the changed entry back
     -
   * - 1, 93 (control)
     - u_score.advance stuck at 1 in the load of shift_c
     - none
     - reason: equivalent
     -
   * - 1, 96 (control)
     - g_pair[12] open in row phase 3
     - none
     - gate bench rule for g_pair[12] (make); reason for the own bench: power only
     -
   * - 2, 1
     - clk inverted at u_edge.u_center_gate
     - gate bench (make)
     - reason: registers load half a cycle early from stable inputs
     -
   * - 2, 16
     - bist_en falls a cycle early (DISABLE decoded as DRAIN)
     - none
     - A_BIST_EN rule in the SRAM models
     - mbist
   * - 2, 18
     - u_quarter dout_clock_en: ~scan_mode stuck at 1
     - none
     - reason: scan capture only
     -
   * - 2, 20
     - u_core_state_sync stuck at 1
     - SCORE_MIN bench, reset_access
     - ``reset_access`` moved into the own bench
     - a chained run
   * - 2, 23
     - u_core_reset.meta without reset
     - guard bench, refuse
     - reason: reached only by rst_n pulses shorter than the interface allows
     -
   * - 2, 27
     - fine_read on every byte
     - pin bench, scan
     - new stimulus or reason
     - open
   * - 2, 91 (control)
     - tap_fraction_y load condition stuck at 1
     - none
     - reason: equivalent
     -
   * - 3, 9
     - numerator_q[0] stuck at 1 in the divider's normaliser
     - SCORE_MIN bench, boards
     - ``boards`` moved into the own bench
     - boards
   * - 3, 11
     - regfile write_enable[0] inverted in hit_port0
     - none
     - reason: no run reads the changed entry back
     -
   * - 3, 13
     - ALU bit length bit 4 stuck at 1
     - SCORE_MIN bench, boards
     - ``boards`` moved into the own bench
     - boards
   * - 3, 18
     - operand_b[11] in RDAR's shift clamp
     - none
     - reason: the microprogram's shifts stay far below 2,048
     -
   * - 3, 27
     - u_score clock enable stuck at 1
     - gate bench (make)
     - reason: power only
     -
   * - 3, 29
     - lane 0 holding at hold_count above 1
     - none
     - reason: within the lane-gate rules
     -
   * - 3, 94, 100, 102, 110 (control)
     - see the 1.6 record
     - none
     - reasons as in the 1.6 record (control 16 of 20 meets 14)
     -
   * - 4, 13
     - req_addr follows PADDR in IDLE
     - none
     - reason: needs a master that changes PADDR inside an access
     -
   * - 4, 95, 101 (control)
     - see the 1.6 record
     - none
     - 101 by the same new stimulus as seed 1's 7
     - a chained run
   * - 5, 0
     - u_corr.active_lanes[0] inverted in lane 0's lane_active
     - pin bench, scan
     - new legal stimulus that shows a lane's activity at the pins, or reason
     - open
   * - 5, 10
     - execute_valid stuck at 1 in the divide's start
     - none
     - reason: the fixed microprogram
     -
   * - 5, 21
     - req_addr loads on every pclk edge
     - none
     - reason: needs an illegal APB master
     -
   * - 5, 28
     - pipe_busy stuck at 1
     - pin bench, scan
     - new legal stimulus, or reason
     - open
   * - 5, 30
     - fine_tmpl_ren without reset
     - none
     - reason: an idle macro pin
     -
   * - 5, 92, 106 (control)
     - see the 1.6 record
     - none
     - reasons as in the 1.6 record
     -

The plan reaches 26 of 30 for seed 1 only with the new stimulus for mutant 7 on top of the three moved runs, and seed 5 only with a new catch for one of mutants 0, 10 and 28. Seeds 2 and 3 reach 26 with the A_BIST_EN rule and the moved runs.
