Release 1.9: pix_ready after a closing beat, and core-reset assertion at clk edges
===================================================================================

Release 1.9 is commit db75149. It mends three faults of release 1.8's RTL and lays the block out again from synthesis on release 1.0's outline, pin file, supply pins and macro places. The specification, the registers and the result format are unchanged.

Faults and fixes
----------------

**pix_ready one cycle late after a closing beat.** ``fre_ingest`` registered pix_ready from the next state, which judged only the input buffer's current head. A beat taken in the same cycle that then ends the ingest (a board mark in slot 1's hunt, pix_first inside the last region, a pix_last before beat 2,047) was judged a cycle later, so one more beat was taken. A kept beat that ends the next slot's hunt let pix_ready rise for one cycle at that slot's start. pix_ready for the next cycle now looks at the beat that will then be at the head, the one taken now or one already kept, and stays low when that beat ends the ingest.

**A template write cut by rst_n could land in another word.** The registers behind A_ADDR, A_DIN and A_BM of u_fine_tmpl and u_coarse_tmpl were cleared by the asynchronous core reset, at any phase of clk and over the reset tree's spread, while A_MEN and A_WEN could still be sampled high. They now have no reset and clear at the next clk edge through their clock gates' enables, and only the enables clear with the reset. Their paths to the macro pins are ordinary timed paths: the routed hold slack into u_fine_tmpl's A_DIN is +0.107 ns at the fast corner, the block's worst.

**The north-edge outputs changed between clk edges in a core reset.** pix_ready and the 68 result wires were cleared by the asynchronous reset. rst_n now enters the two-flop synchroniser, which still asserts asynchronously and now resets only the memory test, and three clk stages behind it (``fre_core_reset``). The second stage clears pix_ready and the result slice at the third rising clk edge after rst_n falls, as a synchronous clear, and the third stage asserts the rest of the core's reset just after the next edge and clears the ingest at the one after. No register that feeds the ports is therefore cleared between edges before they are. The stages are cleared by rst_n in scan mode only, so that the core is held in reset when scan mode ends. The core leaves reset three clk edges later than before.

Layout
------

The new RTL went through the whole flow. Two flow changes came with it:

- The spare placement traced the core reset net back to ``u_core_reset.released``. The net now comes from the last stage, and synthesis put an inverter pair between that stage and the scan-bypass multiplexer, so the trace follows buffers and inverters on both sides of the multiplexer (``flow/spare_groups.tcl``, ``scripts/check_spares.py``).
- The first layout missed setup by 7.7 ps at the sign-off (``u_bank1.u_macro/A_DOUT[12]`` to ``u_bank1.dout_reg[12]``, 24 endpoints). The early macro clock of u_bank1 had been tapped at the tree net nearest to the lead its read needs, which fell short (lead 0.326 ns, read -0.064 ns at the tree stage). ``flow/macro_clocks.tcl`` now takes the latest net that gives the full lead, and the repair after it mends the input paths that the earlier tap costs. u_bank1's lead became 0.736 ns (read +0.348 ns, input +0.466 ns), and the routed setup slack +0.257 ns.

Tests of the faults
-------------------

Each fault has a test in the own bench, chained onto an existing run, and each fails on release 1.8's RTL (b3075a0) with the bench of this release:

.. list-table::
   :header-rows: 1

   * - test (run)
     - what it does
     - first error on release 1.8's RTL
   * - ``ends`` (``+test=framing,ends``)
     - four cases at full rate: a board mark taken in slot 1's hunt, pix_first inside the last region, a pix_last before beat 2,047 of the last region, and a four-slot job whose slot 0 region carries the next board's mark at beat 1. pix_ready must be low from the cycle after the closing beat, no beat may be taken until the next START, and the next job measures the kept board.
     - ``pix_ready high 1 cycles after the ingest ended`` at 31,485.507 ns; each of the four cases fails the same way
   * - ``reset_ports`` (resets run)
     - rst_n falls at 70% of the period on a held result beat, at 30% on an offered one with res_ready high, and mid-region with pixels at full rate, where exactly three beats must be taken after the fall
     - ``res_valid changed at 31511.932 ns, away from a rising clk edge``
   * - ``template_cut`` (resets run)
     - FINE(1023) and COARSE(255) writes cut by rst_n at 30% and 70% of each clk cycle from PSEL to the macro write; ten seeded words, one address bit away from the written entry and entry 0, must stay unchanged, and the written word holds its old or its new value
     - the SRAM model's ``A_ADDR changed at 36472.766 ns, away from an A_CLK edge, with A_MEN high``
   * - north-edge monitor (every run)
     - any change of pix_ready or res_* away from the time step of a rising clk edge fails
     - in the resets, mbist, score_min and (four-state) scan runs
   * - SRAM model rule (every run)
     - A_ADDR, A_DIN and A_BM change only in the time step of an A_CLK edge while A_MEN was high at the last edge or is high
     - template_cut as above, and u_quarter's A_ADDR in the resets run

The checks that cannot fail on release 1.8's RTL, because it clears everything in the time step of the fall, were seen failing on changed copies of the new RTL: the port clear moved to the fourth edge (``res_valid high after clk edge 3 of the core reset``), moved to the second (``2 beats taken from the fall of rst_n``), the template enables held through the reset with the address cleared (``word at a cleared address (read of 2004): seen a05b0006, expected 3c5a0009``), and an unreachable closing beat in a copy of ``tests/cases/ends.hex``. Those copies are not committed.

Changed checks
--------------

No check was removed. The checks below changed with the reset's timing:

- Own bench, ``pix_ready/res_valid high in core reset``: both were required low at every edge while rst_n was low. Now they must be low, with res_data, res_first, res_last and res_error 0, exactly at the third rising clk edge after the fall (the fourth only for a fall in an edge's own time step), and low after it while rst_n stays low.
- Own bench, ``res_valid withdrawn before res_ready`` and ``result beat changed while stalled``: the first edge after a fall was excused. Now a held beat must stay whole through the first two edges and is excused only at the clear edge.
- Own bench, ``result port changed while idle``: the first edge after a fall was excused. Now only the clear edge is, where the port must become all zero.
- Own bench, ``pix_ready high with no job started`` and the expected result beats: they applied from the fall of rst_n, and now from the clear edge, so a beat taken before it is a normal transfer and is still checked.
- Four-state reset check, ``tb_ctrl`` and ``tb_top_smoke``: pix_ready and res_valid were required low at once, and now from the third rising clk edge after rst_n falls. A copy of the RTL that clears one edge late fails each.
- Request-guard bench: the refusal sweep stops at 14.0 ns of rst_n, where it stopped at 36.5 ns, because the core can now take a request in the three edges before its reset asserts. The guard probe checks that the core answers an unarmed request with the error at the next edge, because the bridge now always withdraws the request first.
- Gate bench: the ingest's and the result slice's rules skip the edges of their new clears, which replaced rst_sync_n in those units. The old binds named the removed signal, Verilator made an undriven net of it, and 18 checks never ran until the build was made to refuse an implicit net. The output gate's enable change runs on the apb run, where a beat meets a stalled output.
- ``make bench_sim`` fails a run whose log holds an ERROR line, because the four-state simulator runs on past a model's ``$error`` to BENCH PASS.
- The ECO fixture's inverse tap moved from write-data bit 5 to bit 9, which drives an inverter in the new netlists.

Layout figures
--------------

From the release run and ``make layout_reports`` on its routed database. The release clone built the layout from an empty build folder at 1960f86, whose RTL, constraints and flow equal the release commit's, and the make targets of the later commits found it current. Its routed DEF and GDS equal, byte for byte, the layout that the working tree had reached stage by stage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - synthesized cells
     - 56,373
     - 56,308
   * - cells, spares and macros of the core (placed, routed)
     - 52.348%, 55.713%
     - 52.336%, 55.489%
   * - spare groups, cells, flops
     - 169, 2,476, 110
     - 172, 2,514, 106
   * - clk tree buffers, register latency at slow after the tree and routed
     - 1,541, 2.01 to 2.21 ns, 1.91 to 2.18 ns
     - 1,415, 2.05 to 2.30 ns, 2.07 to 2.41 ns
   * - hold cells
     - 4,583 um²
     - 1,989 um²
   * - global-route edges over the adjusted capacity
     - 127
     - 363 (206 in the channel between the macro columns)
   * - setup slack, slow corner
     - +0.332 ns, u_coarse_tmpl's read
     - +0.257 ns, u_fine_tmpl's read
   * - hold slack, fast corner
     - +0.103 ns
     - +0.107 ns, u_regs.fine_data into u_fine_tmpl's A_DIN
   * - recovery and removal, slow corner
     -
     - +1.80 ns (core_stage to the core's registers), +0.80 ns (released to the memory test)
   * - power, energy over the job
     - 27.42 mW, 13,500.6 nJ
     - 27.07 mW, 13,329.4 nJ
   * - scan chains
     - 1,069 to 1,070 on clk, 96 on pclk
     - 1,069 to 1,070 on clk, 94 on pclk
   * - GDS SHA-256
     - a8ede0443ebc3449cb66050cf204ea9b3f337061f17e17f4a1a08ed8317f5c2f
     - 7c56ce032be80385f8564e9a7e5112a23b721c15536a9029f08a502031a778b9
   * - base-layer fingerprint
     - f8691c2870f69653422f39c4ffe05af68cb068693916422255904484c7807678
     - 6197419705dd7dc4e46f22b39f7a8733a06542d9b78730cb67cadc37c32f2223 over 9 layers

The base layers changed, so the layout of release 1.9 is the base of any later metal-only change, with the fingerprint above. No ECO script or patch was written against release 1.8's layout, so none is left to carry. The overflow rose from 127 to 363 edges: the channel between the macro columns, which release 1.7's trials saw tip from 38 to 204 edges with a one-site move, is again over its capacity by one Metal2 track along its length. The layout went to detailed routing with it, which ended without a violation, and DRC passed. Release 1.9 did not work on the figure.

Sign-off
--------

A new clone of the repository built the layout from an empty build folder at 1960f86, and was brought to the release commit db75149, which changes no input of the layout. There ``make -k signoff_checks gds layout_views scan_enable_report fingerprint`` and ``make signoff_run SIGNOFF_ARGS=--record``, the two parts of ``make signoff``, ran side by side, with ``signoff run signoff/fre.toml --release`` on the same build (its own ``--out``) and a CI run beside them. Every own check passed (39 minutes): the floorplan, scan, area, register-file, macro-port, spare and equivalence checks, the scan shift, the four-state reset check, the SCORE_MIN bench, the ECO fixture's tap proof and used spares, the twelve-run gate bench and its self-test, the enable changes, the workload trace, the simulator's bench runs, the model compare, the turned board's and moved runs' self-tests and the layout reports' self-tests. The sign-off run ended, after 80 minutes::

   PASS  faults       4 of 4 items passed, 463 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre: 31 passed; not applicable: frozen, levels, record

and wrote figures equal to the committed ``runs/signoff.csv``, which an ``--only --record`` run on the same layout had renewed before (7bfdc5a). The ``--release`` run ended, after 75 minutes::

   PASS  faults       4 of 4 items passed, 489 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fre: 32 passed; not applicable: frozen, levels

Two earlier attempts failed. At 1076554 ``make signoff`` stopped at the ECO fixture's inverse tap, which no longer found an inverter on write-data bit 5 (mended in 34d018b). At 34d018b the own checks passed, and both sign-off runs (the ``--release`` one still at 1076554, whose sign-off inputs are the same) failed ``gatesim``, the one with ``--record`` stopped after it: the gate-level runs start the flops at random and all ones, the result port keeps that start state until the third clk edge of the power-on reset, and the bench counted it as a beat with none expected at clk cycle 1. The bench now judges transfers from the power-on reset's clear edge (db75149), and ``interface.rst`` states that the ports are unknown until then.

Under the release bars the coverage counts the own bench alone (99.331% of lines, 98.958% of branches; 99.465% and 99.119% with every bench), and the mutants likewise (27 of 30 and 20 of 20 in the default draw; 29 of 30 with every bench). The faults are release 1.8's four, each caught as before: early_bist_en by the mbist run, refused_write_performed by the resets run and by ``make bench_sim_resets``, and pair12_phase3 by ``make gate_workload``.

Runs and times
--------------

The Verilator times are the wall times of the ``--release`` run's bench runs (34.2 s together), and the four-state times those of ``make bench_sim`` in the own checks, both beside the other runs. The other sign-off run read 45.7 s for the twelve runs and noted that over 40 s makes gatesim and mutants slow. Four measurements while the tests were written read 30.9 to 41.2 s, and release 1.8's bench read 32.5 s on the same machine, so the figure follows the machine's load.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator, s
     - four-state, s
   * - test=workload
     - 1.53
     - 5.7
   * - test=boards,tiled_boards
     - 4.36
     - 12.4
   * - test=stalls,seed=1
     - 1.38
     - 4.2
   * - test=stalls,seed=2
     - 1.22
     - 4.3
   * - test=apb,tiled,apb_release
     - 1.28
     - 3.8
   * - test=resets,reset_access,turned,reset_ports,template_cut
     - 2.81
     - 10.1
   * - test=framing,ends
     - 5.96
     - 17.6
   * - test=degenerate
     - 2.21
     - 9.8
   * - test=limits
     - 2.14
     - 8.0
   * - test=mbist
     - 2.85
     - 7.8
   * - test=scan
     - 1.45
     - 3.7
   * - test=score_min,score_failed
     - 8.43
     - 18.5

The slowest region at full rate took 17,671 cycles, within the budget of 17,843. The job window (131,554.1 to 623,878.7 ns) and ``bench_region_cycles`` (17,142) are release 1.8's. The model compare matched the kit's models at every cycle of the twelve runs (2,616,647 cycles per macro in Verilator). The gate bench checked 286,858,010 idle and 31,864,612 busy edges over the twelve runs, every gate busy in some run, and 120 of 120 one-term enable changes were caught. The workload's input pins equal those of release 1.7's bench at every change (87,534 clk cycles, 319,814 changes; 319,808 at release 1.8, whose power-on ID read completed before the core's later release, where it is now refused once and retried).

CI
--

CI passed in 16.0 minutes in a new clone of db75149 with an empty HOME, beside the release runs (14.0 minutes at 34d018b, also beside them). Release 1.8's took 25.5 minutes alone. The run at 1076554 failed at the ECO fixture's inverse tap.

Not run, open and weaknesses
----------------------------

- The default draw's survivor 18 removes the scan-mode clear of u_core_reset's first clk stage. With the second and third stages cleared, a stale first stage releases the core for one clk cycle from its reset state after scan mode ends, with presetn low and no unit holding work, so no pin changes. That is argued, not proved, and no test was added.
- The core reset's assertion through the registers' clear arcs is not timed by the sign-off, which times recovery (+1.80 ns) and removal. The ports and the template memories' address, data and mask clear through timed synchronous paths.
- No reset-domain crossing check was run. The order of the resets is argued from the RTL and checked at the pins in zero-delay simulation, where the first stage never resolves late, so the fourth-edge case is not exercised.
- The global-route overflow rose to 363 edges, against the target of 90, and was not worked on.
- No seed but the default was drawn. Seed 7's miss at release 1.8 stays open.
- The own bench took 45.7 s in one sign-off run beside other work, over the 40 s that the sign-off notes.
