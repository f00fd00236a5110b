Mutant draws with seeds 1 to 5
==============================

The sign-off's mutant check must catch 26 of 30 drawn mutants and 14 of 20 in control logic. Its default draw catches 30 and 20. We ran the draws with ``--seed`` 1 to 5 on the merged RTL of e8d7371, listed every survivor, and answered those that a test at the pins can reach with new runs of the SCORE_MIN bench (``tb/fre_score_tb.sv``). The locked testbench and the RTL are unchanged.

Clock of the runs
-----------------

At e8d7371 the check stops before it draws anything, because ``+test=mbist`` of the testbench fails with no mutant on at the 7.142 ns clock of the design description::

   ERROR at 411334.100 ns (clk cycle 57594): mbist_start at offset 3 of a FINE read: PSLVERR after an earlier request let the read through
   mbist_start against a FINE read: 3 offsets PSLVERR, then 13 OKAY

The same run fails on the RTL as written, in a plain Verilator build, and with Verilator seeds 1 to 3, and it passes at 8.333 ns ("4 offsets PSLVERR, then 12 OKAY"). The cause was found afterwards in the bridge, whose four-phase tail ended on a pclk edge that the clk phase decided, and 668b910 fixes it (``doc/interface.rst``, "Clock crossing"). Every draw in this section was therefore run as ``signoff run CONFIG -j 4 --only mutants --seed N`` with a copy of ``signoff/fre.toml`` that reads a copy of ``design.json`` with clk at 8.333 ns, release 1.4's period. The draw comes from the RTL's text alone, so the mutants are those of the head.

Scores
------

The "before" runs used the benches of e8d7371, and the "after" runs those of the commits named. Seeds 4 and 5 were run only after, and none of their mutants was caught by a new run, so their scores before are the same. Scores are caught mutants over all modules and in control logic.

.. list-table::
   :header-rows: 1

   * - seed
     - before
     - after
     - after at
     - bars
   * - 1
     - 22/30, 19/20
     - 25/30, 19/20
     - 4fb8a50
     - all missed by one
   * - 2
     - 27/30, 18/20
     - not rerun
     -
     - met before
   * - 3
     - 24/30, 15/20
     - 26/30, 15/20
     - 8f48e45
     - met (25/30 at 4fb8a50)
   * - 4
     - 26/30, 18/20
     - 26/30, 18/20
     - 8f48e45
     - met before
   * - 5
     - 27/30, 17/20
     - 27/30, 17/20
     - 8f48e45
     - met before

At the release commit
---------------------

With the bridge fixed, the five draws ran again at release 1.5's commit, 7d6d45c, at its 7.142 ns clock (``signoff run signoff/fre.toml -j 3 --only mutants --seed N``, in a clone of that commit beside the release run). The draws changed only where the bridge's text changed.

.. list-table::
   :header-rows: 1

   * - seed
     - caught, all
     - caught, control
     - bars
   * - 1
     - 25/30
     - 19/20
     - all missed by one
   * - 2
     - 28/30
     - 18/20
     - met
   * - 3
     - 26/30
     - 16/20
     - met
   * - 4
     - 26/30
     - 18/20
     - met
   * - 5
     - 26/30
     - 16/20
     - met

Seed 1's survivors are the five listed below for it (zero_c, the point buffer, bist_ren, variance[3] and hit_port0).

Survivors and their tests
-------------------------

.. list-table::
   :header-rows: 1

   * - seed
     - module, line
     - change
     - answered by
   * - 1
     - fre_corr.sv:459
     - row_buffer[113] stuck at 1 in the coarse window load
     - ``tiled``
   * - 1
     - fre_divsqrt.sv:246
     - bit 0 of the DIVIDE state constant inverted in the numerator's decode
     - ``boards`` (board 0)
   * - 1
     - fre_reset_sync.sv:23
     - u_apb_reset's scan_mode inverted
     - ``apb_release``
   * - 1
     - fre_score.sv:628
     - zero_c inverted
     - none, see below
   * - 1
     - fre_fit.sv:129
     - point_ready stuck at 1 in the point buffer's load of buffer_u
     - none, see below
   * - 1
     - fre_mbist.sv:78
     - bist_ren stuck at 1
     - none, see below
   * - 1
     - fre_score.sv:530
     - variance[3] stuck at 0 in the flat-template test
     - none, see below
   * - 1
     - fre_regfile.sv:20
     - write_enable[0] stuck at 1 in hit_port0
     - none, see below
   * - 1, control
     - fre_ingest.sv:242
     - g_pair[12] clock gate enable stuck at 1
     - none (control bar met)
   * - 2
     - fre_sync.sv:13
     - u_core_state_sync.q stuck at 1
     - ``reset_access``
   * - 2
     - fre_sram_512x64.sv:30
     - u_fine_tmpl A_REN stuck at 1
     - none, see below
   * - 2
     - fre_sram_256x32.sv:30
     - u_quarter A_BIST_CLK inverted
     - none, see below
   * - 2, control
     - fre_edge.sv:257, fre_lane.sv:48
     - token_wait, lane 0 valid_q never reset
     - none (control bar met)
   * - 3
     - fre_divsqrt.sv:148
     - numerator_q[0] stuck at 1 before normalising
     - ``boards`` (board 1)
   * - 3
     - fre_alu.sv:107
     - bit 4 of the bit length stuck at 1 at one bit of the operand
     - ``boards`` (board 2)
   * - 3
     - fre_regfile.sv:20
     - write_enable[0] inverted in hit_port0
     - none, see below
   * - 3
     - fre_ingest.sv:226
     - write_word[2] stuck at 0 in the column-sum read
     - none, not analysed in time
   * - 3
     - fre_mac.sv:53
     - operand_b[11] stuck at 0 in RDAR's shift clamp
     - none, see below
   * - 3
     - fre_corr.sv:505
     - lane 0 holding with hold_count above 1 instead of above 0
     - none, see below
   * - 3, control
     - fre_score.sv:524, 703, fre_corr.sv:368, 261, 176
     - five control survivors
     - none (control bar met)
   * - 4
     - fre_score.sv:628
     - zero_c stuck at 0
     - none, see below
   * - 4
     - fre_apb_bridge.sv:89
     - the payload's load condition stuck at 1 in its IDLE and PSEL term
     - none, see below
   * - 4
     - fre_ingest.sv:242
     - write_row_phase[0] inverted in g_pair[8]'s clock gate enable
     - none, not analysed in time
   * - 4
     - fre_sequencer.sv:181
     - issue stuck at 1 in the point take
     - none, see below
   * - 4, control
     - fre_score.sv:669, fre_fit.sv:124
     - two control survivors
     - none (control bar met)
   * - 5
     - fre_divsqrt.sv:42
     - execute_valid stuck at 1 in the divide's start
     - none, see below
   * - 5
     - fre_corr.sv:368
     - broadcast_row_first never reset
     - none, not analysed in time
   * - 5
     - fre_score.sv:460
     - bit 1 of the sum of the side scores stuck at 0 in the subpixel curvature
     - none, not analysed in time
   * - 5, control
     - fre_fit.sv:114, fre_edge.sv:117, fre_corr.sv:381
     - three control survivors
     - none (control bar met)

New runs
--------

The SCORE_MIN bench has four new runs, an extra bench of the sign-off and part of ``make score_bench``:

- ``tiled`` sends a region that repeats a disc every 32 pixels, with a coarse template of one period, so that coarse scores tie at +1.0 every 8 positions. The first tie in raster order must win, and a pixel bit that reads high in one coarse pass moves the peak by 32 pixels.
- ``boards`` runs three boards of tiled regions and checks every beat against the model. ORIGIN and NOMINAL place the first two so that a divide of the transform keeps the low bits of its numerator in a coefficient (a and d, then d and ty). The third puts every slot at one origin and its nominal positions within a quarter pixel, so that every second moment is below 2^15 and the operand shift comes from a bit length of 0.
- ``apb_release`` needs apb_irq to stay low for three pclk edges after presetn rises, since the APB side leaves reset through its two-flop synchroniser and then synchronises apb_irq.
- ``reset_access`` holds rst_n low for 3 us and needs a read and a write in that time to end with PSLVERR before rst_n rises, with EDGE_MIN unchanged.

``make draws_selftest`` (in ``ci-layout``) runs each answered survivor as a one-line change of a copy of the RTL, two lines for the held divide, and sees its run fail with the error given in ``tests/mutants/draws.mk``. The case data come from ``tests/mutants/gen_draws.py`` (``make draws_cases``).

Survivors left
--------------

- zero_c inverted (seed 1). In the netlist the inverted register feeds its own hold path, so it flips every cycle between two positions and reads right after an even number of cycles. Positions reach the score unit 10 cycles apart within a pass, and a coarse pass lasts 72 cycles. We did not measure the fine passes, and no run of any bench shows an odd spacing, so we found no stimulus that shows it.
- point_ready stuck at 1 in the point buffer (seed 1). The buffer is overwritten only if the edge sampler offers a second point while the first waits. A ray takes at least 28 samples, because the ray centre lies at least 14 pixels inside the region, and the fit's point loop is about 25 instructions long. We found no case in which the sampler gets ahead of the fit.
- bist_ren stuck at 1 (seed 1) and u_fine_tmpl's A_REN stuck at 1 (seed 2). The macros write through when REN is high on a write, so the extra read returns the value just written. Only a faulty macro would tell them apart.
- u_quarter's A_BIST_CLK inverted (seed 2). The memory test then runs the macro half a cycle late, which a zero-delay model reads in time.
- variance[3] stuck at 0 in the flat-template test (seed 1). It differs only when DT is exactly 8. DT = n·STT − ST² with n = 64 or 1,024 can never be 8, because ST² would have to leave 56 modulo 64.
- write_enable[0] stuck at 1 and inverted in hit_port0 (seeds 1 and 3). Each changes the writes of one entry of the fit's register file, depending on port 0's address while it is idle. The microprogram is fixed, and no run of any bench reads a changed value back, so we found no stimulus at the pins that reaches them.
- operand_b[11] stuck at 0 in RDAR's shift clamp (seed 3). It shows only for a shift register of 2,048 to 2,111. The microprogram forms every RDAR shift from a bit length, far below that.
- lane 0 holding (seed 3). hold_count is 1 only for the last take of a pass. By our reading of ``fre_corr.sv`` lane 0 then misses only a shift of the chain after its own sums were taken, and its next pass starts on mac_first.
- zero_c stuck at 0 (seed 4). A window with DI = 0 then takes the divider's quotient instead of 0. A region whose fiducial leaves whole 8 x 8 quarter windows flat beside it should show this, and was not built in the time.
- The payload's load condition in the bridge (seed 4). The payload then follows the bus whenever the core is ready and no acknowledge is seen, and APB holds PADDR, PWRITE and PWDATA through an access, so it takes the same values while the request is up, which is when the core reads them.
- issue stuck at 1 in the sequencer's point take (seed 4) and execute_valid stuck at 1 in the divide's start (seed 5) lie in the fit cluster. The fixed microprogram decides when both matter, and no run of any bench shows them.
- write_word[2] in the quarter accumulator's read (seed 3), write_row_phase[0] in one accumulator's clock gate (seed 4), the lost reset of broadcast_row_first and the curvature bit (seed 5) were not analysed in the time. Seeds 4 and 5 meet both bars without them.

Not checked
-----------

- The draws before the bridge fix ran at 8.333 ns; those at the release commit ran at 7.142 ns.
- Seed 1 misses the bar of 26 by one. None of its five survivors left was reached at the pins.
- Together the benches' runs took 48 s of wall time in the seed 1 run on a loaded machine, against the 40 s that the check asks for. The four new runs took 1.8 s of it, ``boards`` with two boards.
- Seed 2 was not rerun before the bridge fix. At the release commit it catches 28 of 30.
- The default draw is the release run's own (``runs/2026-12-25-release-1.5.rst``).
