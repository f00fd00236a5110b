Stimulus for the own bench's mutant survivors, seeds 1 and 5
============================================================

Under ``signoff run --release`` the mutant check counts the design's own bench alone, and the draws with seeds 1 to 5 on release 1.7's RTL catch 22, 24, 24, 29 and 25 of 30 there, against a bar of 26 (``runs/2026-12-25-mutant-draws-1.6.rst``). The SCORE_MIN bench's runs that move into the own bench answer seed 1's mutants 10, 19 and 27, seed 2's 20 and seed 3's 9 and 13, and the A_BIST_EN rule in the SRAM models answers seed 2's 16. We went through the survivors of seeds 1 and 5 that are left, read each change in the RTL against the specification and looked for legal stimulus at the block's pins that shows it. Two of them can be shown, and the own bench now has a run for them. The RTL is unchanged.

New run
-------

``+test=turned`` is chained onto the resets run (``+test=resets,turned`` in ``design.json``). It takes the boards run's three-slot job (bull_b, ring_b, ring_c) and places it on a board turned by half a turn and 3.5 degrees at a scale of 0.987. The model gives its beats, and ``model/gen_turned.py`` writes the origins, nominal positions and both transform beats to ``tests/cases/turned.hex``. The fiducial beats are those of the boards job. The run has three steps:

1. Slot 0 runs alone as a one-slot job, and the bench times its fiducial beat from the region's last pixel beat (15,065 cycles).
2. Slot 0 runs again, and rst_n is pulsed 40 cycles before that beat would come. This is inside the circle fit's divide for the radius, which the fit waits on for 21 cycles, from 50 to 30 cycles before the beat.
3. The whole board runs after the reset. Its first pixel beat is offered 2,007 clk cycles after the release of rst_n, so that its circle fit starts at the same cycle after the release whatever ran before. Every beat must match the model, and STATUS must read DONE alone.

Every check reads the pins. The run uses no new rule of the interface: a core reset of the minimum length in a running job, and a board in any orientation whose coefficients fit their fields (a = d = -0.985, b = -c = 0.060, tx = 1,630.4, ty = 1,702.7 pixels).

What it catches
---------------

Seed 5, mutant 10, starts a divide whenever the last operation issued was DIVA, valid or not (``fre_divsqrt.sv:42``). The operation registers have no reset, so after a reset in the radius divide the divider restarts by itself every 22 cycles and writes its quotient into r9, the destination of that divide. The first operation of the next circle fit stops it, but the divide then in flight still writes r9. In r9 the circle fit clears and then builds the sum of u·v, so a write that lands between the clear and the first point corrupts the fit. The release time of step 3 puts that write 16 cycles after the fit's start, 7 cycles after the clear and 29 cycles before the first point is taken.

Seed 1, mutant 29, sets port 0's hit of register-file entry 28 whenever port 0 addresses it, written or not (``fre_regfile.sv:20``). Port 0 carries the MAC's results, and its address and data hold the last one. When the ALU then writes entry 28, the entry takes the MAC's old value instead. The transform program reads the centred sum of measured y times nominal y into r28 with the MAC and takes its absolute value with the ALU before it ORs it into the shift of the affine sums. The sum is negative only when the measured y falls as the nominal y rises, so every board of the cases, each turned by less than a quarter turn, left the absolute value equal to the sum. The turned board's sum is -1,385,353, and on the changed copy the shift of the affine sums comes out of a negative word.

Each change was applied to a copy of ``rtl/`` with ``tests/score/mutate.py`` and the bench built with the sign-off's Verilator options (our own build, ``-O0``):

.. list-table::
   :header-rows: 1

   * - copy
     - run
     - first error
   * - seed 5, 10: ``assign start_divide = execute_op == OP_DIVA;``
     - ``+test=turned``
     - ``ERROR at 515334.581 ns (clk cycle 72155): result data: seen 0000000000000000, expected 7e5f094d2685323d``, BENCH FAIL with 7 errors (slot 0's fit fails, so both transform beats fail too)
   * - seed 1, 29: ``assign hit_port0[e] = (write_enable[0] || e == 28) && write_address[0] == 5'(e);``
     - ``+test=turned``
     - ``ERROR at 763790.477 ns (clk cycle 106943): result data: seen 65e7a03d8db03cad, expected 65e6603d9cf03cc7``, BENCH FAIL with 2 errors
   * - none
     - ``+test=turned``
     - BENCH PASS

The change of seed 1's mutant 29 is limited to entry 28, as the check's netlist applies it (its enable term ANDs with the compare against 5'h1c). The value seen on the copy equals what the model gives when its interpreter keeps the MAC's value in r28 after the ALU writes it.

On the unchanged RTL ``make bench`` (the sign-off's lock, design and bench checks, ``SIGNOFF_CORES=3``) passed every run, with these times beside other work on the machine (load average about 20). Release 1.7's times from its release run are given beside them:

.. list-table::
   :header-rows: 1

   * - run
     - seconds
     - release 1.7
   * - workload
     - 1.98
     - 1.15
   * - boards
     - 2.26
     - 1.70
   * - stalls, seed 1
     - 1.19
     - 1.16
   * - stalls, seed 2
     - 1.20
     - 1.20
   * - apb
     - 1.11
     - 1.13
   * - resets (release 1.7), resets,turned
     - 3.49
     - 1.16
   * - framing
     - 7.31
     - 7.23
   * - degenerate
     - 2.74
     - 2.70
   * - limits
     - 2.66
     - 3.43
   * - mbist
     - 3.11
     - 2.21
   * - scan
     - 1.22
     - 1.24
   * - score_min,score_failed
     - 12.01
     - 11.07
   * - all runs (the check's rtl_simulation_s)
     - 38.91
     - 35.35

The turned board adds 0.75 ms of simulated time, five regions and their searches, which is about 1.7 s at release 1.7's speed of 450 us a second. The 40-second budget then has about 3 s left for the SCORE_MIN runs that move into the own bench, and this run's 38.9 s shows how close a loaded machine comes to it.

``make turned_selftest`` repeats both copies through the sign-off's bench check with the run that holds the turned board (``resets,turned``) alone, and requires BENCH FAIL and the first error above. It runs outside CI. Both passed, the first error on the sign-off's own build being ``ERROR at 1075574.487 ns (clk cycle 150598): result data: seen 0000000000000000, expected 7e5f094d2685323d`` for the divide and ``ERROR at 1324080.377 ns (clk cycle 185393): result data: seen 65e7a03d8db03cad, expected 65e6603d9cf03cc7`` for entry 28, with the resets run ahead of the turned board.

Survivors left
--------------

Seed 1:

- 6, numerator[10] inverted at the register's output in the score unit. Equivalent at seven lanes, as argued in the release 1.6 record: the inverted bit is written back inverted by the high pass, which leaves bits 0 to 10 alone, and the normalizer reads it inverted again. Argued, not proved.
- 7, point_ready stuck at 1 in the point buffer's load of buffer_u. A point would be lost only if the edge sampler offered a point while the buffer is full. We bound a probe into fre_fit on our own build of the bench (not committed) and ran all twelve own-bench runs, ``resets,turned`` included, all BENCH PASS. Of 5,312 points accepted, none was offered while the buffer was full, accepted points were at least 32 cycles apart, and on the workload the fit took them 32 to 43 cycles apart, each as it came. The fit's loop is 25 operations a point. This is an argument with a measurement, and we found no stimulus that brings the sampler faster than one point in 32 cycles.
- 18, u_bank3's A_MEN held high by the ingest and correlator terms. Every bank shares the ingest's write enable, address and data, so u_bank3 also takes each write of banks 0 to 2. Those go to the address that row 3 of the same group of four rows writes later in the region, so after a whole region u_bank3 holds what it should. A region that ends early fails its slot, and the next slot writes every word again. The correlator reads through a shared read enable, so u_bank3's read data register loads on every correlator read, but the correlator takes the read data only of the bank it read, and the edge sampler, which reads u_bank3's register itself, never overlaps an ingest or a search. Only the macro pins show the change (the ``+pins`` bench in scan). Argued.
- 24, u_ray_gate's enable stuck at 1. Power only, caught by ``make gate_bench`` on the changed copy.
- 93 (control), advance stuck at 1 in the load of shift_c. Equivalent as argued in the release 1.6 record.
- 96 (control), ``write_row_phase != 2'd3`` stuck at 1 in g_pair[12]'s gate enable. Power only, as argued in the release 1.6 record.

Seed 5:

- 0, active_lanes[0] inverted in lane 0's lane_active. The compare then differs only for a lane count of 0 or 1. The count takes 7 and 4 in coarse passes, 5 in fine passes and 0 otherwise, never 1. At 0 lane 0's clock runs and its mac_valid follows lane_mac, but lane_mac is 0 whenever the count is 0, because the count is set at the pass's first broadcast and cleared only once the pipeline is empty, so the lane's registers load nothing new. Only the lane gate shows it (the ``+pins`` bench). Argued.
- 21, req_addr loading on every pclk edge. It differs only if PADDR changes inside an access, which APB forbids. No legal stimulus.
- 28, pipe_busy stuck at 1. The lane count is then not cleared in TURN and IDLE. In TURN it stays at the last coarse pass's 4 until fine cycle 16 sets 5, and after a search it stays at 5 until the next start. No lane_mac is set in those cycles, so no lane accumulates, and the search clock runs on in idle with IDLE's decode issuing nothing. Only the lane gates show it (the ``+pins`` bench). Argued.
- 30, fine_tmpl_ren never reset. After a reset in a fine pass u_fine_tmpl's A_REN can stay high with A_MEN low until the next start, an idle macro pin. The read data register's enable is built from A_MEN and A_REN together. The check sets such mutants aside elsewhere. Argued.

Seeds 2 and 3
-------------

The turned board reaches none of the other survivors of seeds 2 and 3 that have no planned catch. Their reasons are those of the release 1.6 record, and one is new:

- seed 3, 11, write_enable[0] inverted in hit_port0. In the check's netlist the change is limited to entry 4, whose port-0 hit then needs port 0 idle at address 4. Port 0's address is the destination of the MAC's last read, and no RDA or RDAR of the circle or transform program writes r4, so the address is never 4 and the entry never takes port 0. Argued from the program, not proved.
- seed 3, 18 (RDAR shift clamp), 29 (lane 0 holding), 94, 100, 102 and 110 (control), and seed 2, 18 (u_quarter in scan) and 91 (control): as in the release 1.6 record.
- seed 3, 27, and seed 2, 1: clock-gate changes that ``make gate_bench`` catches.

Scores
------

With the planned changes of the other two branches and this run, the own-bench figures of the draws on release 1.7's RTL would be:

.. list-table::
   :header-rows: 1

   * - seed
     - own bench today
     - SCORE_MIN runs moved in
     - SRAM model rule
     - turned board
     - total
   * - 1
     - 22
     - 10, 19, 27
     -
     - 29
     - 26
   * - 2
     - 24
     - 20
     - 16
     -
     - 26
   * - 3
     - 24
     - 9, 13
     -
     -
     - 26
   * - 5
     - 25
     -
     -
     - 10
     - 26

We then ran the draws with seeds 1 and 5 on this branch (``signoff run signoff/fre.toml -j 2 --only mutants --seed N --out build/signoff/draw-N``, 31 and 26 minutes beside other work). Each passed, and the check's note gives the own bench alone:

.. list-table::
   :header-rows: 1

   * - seed
     - own bench, all
     - own bench, control
     - caught by ``test=resets,turned``
     - survivors with every bench
   * - 1
     - 23 of 30 (76.7 %), release 1.7 22
     - 18 of 20 (90.0 %)
     - 29
     - 6, 7, 24, control 93, 96
   * - 5
     - 26 of 30 (86.7 %), release 1.7 25
     - 18 of 20 (90.0 %)
     - 10
     - 21, 30, control 92, 106

Seed 5 now meets the bar of 26 under ``--release`` with this run alone. Seed 1 reaches 26 only with the SCORE_MIN runs moved in, and the totals for seeds 1 to 3 in the table above are sums, not the check's figures. The draws with seeds 2, 3 and 4 were not rerun.

Weaknesses
----------

- The catch of seed 5's mutant 10 rests on timing. The reset must fall in the 21 cycles of the radius divide, which the bench finds from the measured span, and the restarted divide's write must land in the 7 to 45 cycles after the circle fit's start, which RESTART_HOLD sets for release 1.7's search and fit. A change of the search's or the fit's length keeps the run passing on a correct design but can move the write out of that window, and the run then stops catching the change. ``make turned_selftest`` shows that.
- The run costs about 1.7 s of the 40-second budget, and the budget is nearly spent (see the times above).

Not checked
-----------

- Only the draws with seeds 1 and 5 were rerun, on this branch alone. The totals with the other two branches' changes are sums, not the check's figures.
- The reasons for seed 1's 6, 18 and 93, seed 3's 11 and seed 5's 0, 28 and 30 are argued from the RTL and the fit program, not proved. The point buffer's figures are a measurement on our own build with a probe, which is not committed.
- The local builds that found the reset time and the release hold ran with ``-O0``, and their times are not the budget's. The times above are the sign-off's own build.
