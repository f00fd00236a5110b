Mutant draws with seeds 1 to 5 at release 1.6
=============================================

Release 1.6 (f16a5bb) adds 48 clock gates to the RTL of release 1.5. The sign-off's mutant check must still catch 26 of 30 drawn mutants and 14 of 20 in control logic. We ran the draws with seeds 1 to 5 on f16a5bb at the 7.142 ns clock, each as ``signoff run signoff/fre.toml -j 3 --only mutants --seed N --out build/signoff/draw-N`` in a clone of that commit, listed every survivor and read its change in the RTL. The RTL and the benches are unchanged.

Scores
------

Every figure comes from the ``report.json`` and log of its seed's run at f16a5bb. "Own bench" is what the check's note gives as caught by the design's own bench alone, which is what binds at a release. The check proves some mutants equivalent and sets aside those that change only a RAM's idle pins, unused reads or order of words, or scan mode, and draws others in their place.

.. list-table::
   :header-rows: 1

   * - seed
     - caught, all
     - caught, control
     - own bench, all
     - own bench, control
     - equivalent / set aside
     - bars, every bench / own bench
   * - 1
     - 26/30
     - 18/20
     - 22 (73.3 %)
     - 18 (90.0 %)
     - 1 / 2, control 1 / 1
     - met / missed, 22 of 26
   * - 2
     - 27/30
     - 19/20
     - 24 (80.0 %)
     - 19 (95.0 %)
     - 0 / 1, control 1 / 0
     - met / missed, 24 of 26
   * - 3
     - 26/30
     - 16/20
     - 24 (80.0 %)
     - 16 (80.0 %)
     - 0 / 0, control 3 / 1
     - met / missed, 24 of 26
   * - 4
     - 29/30
     - 18/20
     - 29 (96.7 %)
     - 18 (90.0 %)
     - 0 / 0, control 3 / 1
     - met / met
   * - 5
     - 27/30
     - 18/20
     - 25 (83.3 %)
     - 18 (90.0 %)
     - 1 / 1, control 1 / 0
     - met / missed, 25 of 26

With every bench, each seed meets both bars, seeds 1 and 3 with no mutant to spare over all modules. With the design's own bench alone, which is what binds at a release, only seed 4 reaches 26 of 30: seeds 1, 2, 3 and 5 catch 22, 24, 24 and 25. Every control figure stays above 14 either way. The mutants that only the extra benches catch are:

- seed 1: the DIVIDE constant in the divider (SCORE_MIN bench, ``boards``), u_bank3's enable held by the ingest and correlator terms (pin-level bench, ``scan``), u_apb_reset's scan_mode inverted and row_buffer[113] stuck at 1 (SCORE_MIN bench, ``apb_release``)
- seed 2: u_core_state_sync stuck at 1 (``reset_access``), u_core_reset's meta without reset (guard bench, ``refuse``), fine_read on every byte (pin-level bench, ``scan``)
- seed 3: numerator_q[0] in the divider and a bit length bit in the ALU (``boards``)
- seed 5: active_lanes[0] in the lane compare and pipe_busy (pin-level bench, ``scan``)

Six of them are release 1.5's survivors that its record answered with new runs of the SCORE_MIN bench, four are caught by the pin-level bench at the macro or gate pins, and one by the guard bench. The release is decided by the default draw, whose figure was not out when we wrote this, but under ``--release``, where the check uses the design's own bench alone, any of seeds 1, 2, 3 and 5 would miss the bar of 26.

Survivors
---------

"Pins" says whether anything at the pins can show the change: results, cycle counts, handshakes, macro pins or lane gates.

.. list-table::
   :header-rows: 1

   * - seed, mutant
     - module, line
     - change
     - pins
     - caught by
   * - 1, 6
     - fre_score.sv:790
     - numerator[10] inverted at the register's output
     - no, equivalent at seven lanes
     - none needed
   * - 1, 7
     - fre_fit.sv:158
     - point_ready stuck at 1 in the point buffer's load of buffer_u
     - not found
     - none
   * - 1, 24
     - fre_edge.sv:97
     - u_ray_gate's enable ray_clock_en stuck at 1
     - no, power only
     - ``make gate_bench``
   * - 1, 29
     - fre_regfile.sv:20
     - write_enable[0] stuck at 1 in hit_port0
     - not found
     - none
   * - 1, 93 (control)
     - fre_score.sv:805
     - advance stuck at 1 in the load of shift_c
     - no, equivalent
     - none needed
   * - 1, 96 (control)
     - fre_ingest.sv:262
     - ``write_row_phase != 2'd3`` stuck at 1 in g_pair[12]'s gate enable
     - no, power only
     - none, release 1.5 gate
   * - 2, 1
     - fre_clock_gate.sv:9
     - clk inverted at the CLK pin of u_edge.u_center_gate
     - no, the registers load half a cycle early
     - ``make gate_bench``
   * - 2, 16
     - fre_mbist.sv:194
     - DISABLE decoded as DRAIN in the logic of bist_en
     - yes, A_BIST_EN at the macros
     - none, weakness
   * - 2, 18
     - fre_sram_256x32.sv:59
     - ``~scan_mode`` stuck at 1 in u_quarter's dout_clock_en
     - no, scan mode only
     - none
   * - 2, 91 (control)
     - fre_edge.sv:368
     - ``token_data.valid && token_data.sample`` stuck at 1 in the load of tap_fraction_y
     - no, equivalent
     - none needed
   * - 4, 13
     - fre_apb_bridge.sv:90
     - ``state == IDLE && apb_psel`` stuck at 1 in the load of req_addr
     - no, not with a legal APB master
     - none
   * - 4, 95 (control)
     - fre_score.sv:818
     - the OFFSET_X or OFFSET_Y condition inverted in the load of vertex_negative
     - no, equivalent
     - none needed
   * - 4, 101 (control)
     - fre_fit.sv:143
     - ``!(point_valid && point_ready)`` stuck at 1 in point_ready
     - not found
     - none
   * - 3, 11
     - fre_regfile.sv:20
     - write_enable[0] inverted in hit_port0
     - not found
     - none
   * - 3, 18
     - fre_mac.sv:53
     - operand_b[11] stuck at 0 in RDAR's shift clamp
     - not found
     - none
   * - 3, 27
     - fre_score.sv:114
     - u_score_gate's enable score_clock_en stuck at 1
     - no, power only
     - ``make gate_bench``
   * - 3, 29
     - fre_corr.sv:642
     - lane 0 holding with hold_count above 1 instead of above 0
     - not found
     - none
   * - 3, 94 (control)
     - fre_score.sv:876
     - ``run && score_valid`` stuck at 1 in the load of best
     - no, equivalent
     - none needed
   * - 3, 100 (control)
     - fre_corr.sv:267
     - phase[0] stuck at 0 in the hold of phase during a coarse stall
     - not found
     - none
   * - 3, 102 (control)
     - fre_corr.sv:375
     - lane_mac never reset
     - no
     - none
   * - 3, 110 (control)
     - fre_corr.sv:178
     - ``phase == FINE`` stuck at 1 in the logic of fine_read
     - not found
     - none
   * - 5, 10
     - fre_divsqrt.sv:42
     - execute_valid stuck at 1 in the divide's start
     - not found
     - none
   * - 5, 21
     - fre_apb_bridge.sv:90
     - req_addr's whole load condition stuck at 1
     - no, not with a legal APB master
     - none
   * - 5, 30
     - fre_corr.sv:330
     - fine_tmpl_ren never reset
     - no, an idle macro pin
     - none
   * - 5, 92 (control)
     - fre_fit.sv:139
     - point_ready never reset
     - no
     - none
   * - 5, 106 (control)
     - fre_edge.sv:143
     - ``~center_inside`` stuck at 0 in empty_ray
     - no, equivalent
     - none needed

Reasons
-------

Gates and scan mode:

- ray_clock_en stuck at 1 (seed 1, 24). The ray registers hold between runs, so an open gate only clocks them in idle cycles. The idle bench shows it (see below).
- g_pair[12] open in row phase 3 (seed 1, 96). Accumulator pair 12 then loads the full block sum in the last row of a block. Row 0 of the next block never reads the accumulators, and the quarter pixel is formed from the sum before the edge, so nothing changes but one clock of 24 flops per block. The quarter accumulators' gates are release 1.5's, which have no idle check, so the idle bench passes on this copy.
- clk inverted at u_center_gate (seed 2, 1). The centre and EDGE_MIN registers then load on the falling clk edge inside the start cycle instead of the rising edge that ends it. Their inputs are flop outputs, stable through the cycle, and no register reads them before the run's first ray, so a zero-delay run sees the same values. The pins and results do not change, but the idle bench sees the gated clock rise in the idle edge after each start (see below).
- score_clock_en stuck at 1 (seed 3, 27). The score unit's registers then run through idle cycles, and the idle bench shows it (see below).
- ``~scan_mode`` in u_quarter's dout_clock_en (seed 2, 18). The term is 1 in every functional cycle, so only scan capture clocks dout_reg differently.

Equivalent or out of reach:

- numerator[10] (seed 1, 6). At seven lanes the score unit takes N in two passes. The high pass reads the register, adds the second partial product shifted up 11 bits, which leaves bits 0 to 10 alone, and writes the sum back. The inverted bit is therefore written back inverted, and the normalizer, the only other reader, sees it inverted again.
- advance in the load of shift_c (seed 1, 93). The advance gate also opens on offered sums during the template setup and in the four subpixel states. The setup loads are overwritten at the first advance before a valid position reads shift_c, and in the subpixel states the lengths behind shift_term no longer change, so shift_c takes the value it holds.
- tap_fraction_y (seed 2, 91). It is read only into row_fraction_y on tap_sample, the edge after a sample load that both versions make.
- best (seed 3, 94). Its gate runs only on search_begin, which takes priority, and on score_valid. score_valid is set only by an advance in RUN, and the state leaves RUN only once the last score has been counted, so score_valid implies run.
- phase[0] under last_cycle (seed 3, 100). In the check's netlist the changed input is the hold of phase when a coarse pass stalls (last_cycle with hold_count above 0), where phase would fall from COARSE to IDLE. A coarse pass never waits for the score unit at seven lanes (``make search_lanes`` fails on any that does), so no stimulus reaches it.
- lane_mac without reset (seed 3, 102). It feeds the lanes' mac_valid through lane_active, handoff through lane_last and pipe_busy, which is read only on search_clk in TURN and IDLE. After a reset active_lanes and lane_last are 0 and search_clk is stopped, and the first start clears lane_mac. The four-state reset check passes on the copy (below).
- point_ready without reset (seed 5, 92). It is on the free clk, and its next value is ANDed with running, which is reset, so the first clk edge inside the power-on reset clears it.
- empty_ray (seed 5, 106). A ray centre is the fine corner (at most 92) plus the peak (at most 4) plus 15.5 pixels, moved by the subpixel offset of at most half a pixel, so it lies between 15 and 112 pixels, and a flat template sets it to 0. All of these are inside the limit of 127 pixels, so center_inside is always 1 and empty_ray is never set in either version.
- vertex_negative (seed 4, 95). A divide lasts 10 cycles, and the copy then loads the sign on every DIVIDE_X or DIVIDE_Y edge from the same axis and best scores as in the OFFSET state before it. The last edge of the divide reads the value of the one before.

Handshakes and the bridge:

- point_ready in the point buffer (seed 1, 7) and point_ready kept high after a take (seed 4, 101). Both lose a point only if the edge sampler offers a second point while the buffer is still full, which needs the sampler to get two points ahead of the fit. We measured this at f16a5bb with a probe bound into fre_fit on the locked bench (our own build, not committed), over nine tests (workload, score_failed, apb, score_min, degenerate, limits, framing, boards, stalls with seed 1), all BENCH PASS. No point was ever offered while the buffer was full, and accepted points were at least 32 edges apart, as a ray takes at least 28 samples. In seed 4's copy point_ready's level also differs in the cycle after each take into an empty buffer, a level that no bench compares.
- write_enable[0] in hit_port0 stuck at 1 (seed 1, 29) and inverted (seed 3, 11). As in release 1.5, an entry takes port 0's write data while port 0 is idle at its address. The microprogram is fixed, and no run reads a changed value back.
- req_addr's load (seed 4, 13, and seed 5, 21, where it loads on every pclk edge). The address then follows PADDR whenever the core is ready and no acknowledge is seen. APB holds PADDR through an access, and the core reads req_addr only while the request is up, so only a master that changes PADDR inside an access could show it. In seed 5's copy it also follows PADDR after the acknowledge, and PREADY, which ends the access, comes only after it.

Macro pins:

- fine_tmpl_ren without reset (seed 5, 30). It is on search_clk, which stays stopped after a reset until the first start loads it. Until then only u_fine_tmpl's A_REN is unknown, with A_MEN low and the read data register's enable built from MEN. The check sets such idle-pin mutants aside by rule elsewhere.
- DISABLE decoded as DRAIN in the logic of bist_en (seed 2, 16). bist_en then falls at the edge that leaves DRAIN, one cycle early, at the same edge at which the macros sample the memory test's last read with A_BIST_MEN high. The state sequence, the read data register's enable and the test's verdict are unchanged, and the macro models do not look at A_BIST_EN after a read. This breaks the wrapper's own rule that the cycles on both sides of an A_BIST_EN change have every memory enable low, and a probe at the macro pins in ``+test=mbist`` would see it. No bench checks that rule, so we list it as a weakness.

Kept from release 1.5, with the reasons of its record:

- operand_b[11] in RDAR's shift clamp (seed 3, 18). It shows only for a shift register of 2,048 to 2,111, and the microprogram forms every RDAR shift from a bit length, far below that.
- execute_valid in the divide's start (seed 5, 10). The fixed microprogram decides when it matters, and no run of any bench shows it.
- lane 0 holding (seed 3, 29). hold_count is 1 only for the last take of a pass, and lane 0 then misses only a shift of the chain after its own sums were taken. Lane 0's gate also closes that cycle when no lane is active. The locked bench's lane-gate checks ask only for closed gates after a coarse search and above the fine lane count, so this earlier close is within them.

Fine template read:

- ``phase == FINE`` in fine_read (seed 3, 110). fine_read then follows the FINE branch in IDLE and TURN, where it reads u_fine_tmpl if cycle is 16 or more with its low three bits 0. cycle is 0 there after a normal end, but an abort leaves it as it was, and the start edge that follows clocks fine_tmpl_men. The only abort is the score unit's flat-template abort. We bound a probe into fre_corr on the locked bench (a bench build of our own, not committed) and ran eight tests (workload, score_failed, apb, score_min, degenerate, limits, framing, boards), all BENCH PASS: 18 aborts, in coarse and fine passes, every one at cycle 10, and no start with a cycle that would read. The abort comes at a fixed point of the pass, so we found no stimulus that reaches the macro.

Clock-gate idle bench on the changed copies
-------------------------------------------

Each survivor on a gate was applied as a one-line change to a copy of ``rtl/`` (``tests/score/mutate.py``), and the idle bench of ``tests/gates/gates.mk`` was built with its Verilator line (``-j 4``) and run once with ``+test=workload +pins``. The release run's own ``make gate_bench`` at f16a5bb is the reference.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - none (release run, f16a5bb)
     -
     - BENCH PASS, GATES PASS: 48 gates, u_edge.u_ray_gate 78,287 idle cycles checked, 0 errors
   * - seed 1, 24
     - ``assign ray_clock_en = 1'b1;``
     - BENCH FAIL, GATES FAIL: 1 of 48 checked gates failed
   * - seed 1, 96
     - ``(pair == 12 || write_row_phase != 2'd3)`` in g_pair's enable
     - BENCH PASS, GATES PASS: 48 gates (g_pair[12] has no idle check)
   * - seed 2, 1
     - ``.clk (~clk)`` at u_center_gate
     - BENCH FAIL (4 errors), GATES FAIL: 1 of 48, u_edge.u_center_gate "gated clock ran in an idle cycle with the enable low" once per edge run
   * - seed 3, 27
     - ``assign score_clock_en = 1'b1;``
     - BENCH FAIL, GATES FAIL: 1 of 48, first error on u_score.u_score_gate at 107.130 ns

The copy of seed 1's mutant 24 stops at its tenth error, all on the ray gate::

   ERROR at 107.130 ns (clk cycle 15): gate u_edge.u_ray_gate: enable 1 in an idle cycle at 103.559 ns
   GATES FAIL: 1 of 48 checked gates failed

The four errors of the centre gate's copy are its only errors, so the workload's pins and results pass there.

For lane_mac without reset (seed 3, 102) we ran the four-state reset check, ``make xcheck`` with the copy's files, instead. Its three runs (unknown start, and random starts with seeds 1 and 2) end in XCHECK PASS, with every control output known in jobs 2 and 3 of the SCORE_MIN run.

The idle bench runs in ``ci-layout`` and in ``make signoff_checks``, not in the mutant check.

Weaknesses
----------

- No bench checks A_BIST_EN against the memory enables at the macro pins, so bist_en falling a cycle early (seed 2, 16) goes unseen.
- The quarter accumulators' gates (g_pair) and the other gates of release 1.5 have no idle check, so an enable term stuck at 1 there (seed 1, 96) shows in no run.

Not checked
-----------

- The release run's own default draw had not ended when this record was written, so it is not listed here.
- The probes for the point buffer and the aborts measure the unchanged RTL on the locked bench's tests. They are measurements, not checks, and were not run on the changed copies.
- The equivalence or reach of seed 1's mutants 6 and 93, seed 2's 91, seed 3's 94, 100, 102 and 110, seed 4's 95 and seed 5's 92 and 106 is argued from the RTL and the measurements above, not proved.
