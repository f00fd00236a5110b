Design review
=============

The plan was reviewed before design work against the requirements alone. Each finding below was shown with a failing case. The second table holds cases that were found later, S1 to S3 by reading the plan and S4 to S7 from the mutants that survived the bench, and S8 and S9 from the sign-off record. Bench runs are named by their plusargs in ``design.json`` (``test=NAME``), and ``+pins`` marks a run of the pin-level bench that ``signoff/fre.toml`` adds. Every covering test or run named below has run, and passed, in the from-empty release run (``runs/2026-12-24-release.rst``).

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At four lanes the coarse search needs seven passes a row and a fine row two passes, so a region takes about 28,200 cycles. At five or six lanes the margin is under 3%.
     - serious
     - LANES is chosen between 7 and 12, nearest 33,000 cells. The cycle table counts the score drains and the turn to the fine window.
     - test=workload (FIGURE region_cycles against 20,000)
   * - R2
     - A window that is an affine copy of the template scores exactly +1.0, which has no Q1.15 code and would wrap to -1.0, so the true peak ranks last.
     - serious
     - Scores are compared at 17 bits with +1.0 = 32,768, and only the result beat saturates to 0x7FFF.
     - test=degenerate (exact copy inside the window and on its edge)
   * - R3
     - A flat window or template gives 0/0, and a truncating divider returns all ones, so a flat area wins.
     - serious
     - A position with DT = 0 or DI = 0 scores 0. A flat template fails the fiducial.
     - test=degenerate (flat region, clipped region, zero templates)
   * - R4
     - A reset on one side of the APB bridge clears the payload that the other side is about to sample, so an access runs from a torn address or returns cleared data with OKAY.
     - serious
     - Only the request, the acknowledge and the state machines reset. A cut access takes effect once with OKAY, or returns PSLVERR. presetn is at least the core-side bound plus three cycles.
     - test=resets (each reset in each cycle of a write and a read)
   * - R5
     - Scan shift and MBIST entry can access a macro in the cycle next to an A_BIST_EN change, and mbist_start during a job overwrites all seven macros.
     - serious
     - Enables are held low in scan mode and around each A_BIST_EN change. MBIST waits for an idle engine and blocks pixels and template accesses.
     - test=mbist; scan shift simulation
   * - R6
     - The fit cluster's 400 x 400 um region cannot hold its 9,600 cells, and a square with every corner within 450 um of its centre holds at most 202,500 um².
     - serious
     - The file is bit-sliced with the operand flops mid-slice. The region is sized from synthesis at 55% density or less, in the north-east corner.
     - placement run with ``scripts/check_regfile_distance.py``
   * - R7
     - The score unit cannot return eight scores in a 72-cycle pass at 2,500 cells.
     - minor
     - Operands are normalised to 16-bit mantissas before squaring, multiplying and dividing. The lanes stall rather than lose sums.
     - first synthesis cell count by unit; test=workload
   * - R8
     - One shared 16-bit path for templates and quarter image makes a coarse pass 128 cycles.
     - minor
     - The coarse coefficient and the quarter image have paths of their own.
     - test=workload
   * - R9
     - The outline was sized before the scan swap, which adds about 87,000 um².
     - minor
     - The outline is computed from the area with scan flops and clock gates.
     - floorplan record in ``runs/``
   * - R10
     - SRAM inputs need hold delay at both corners on about 800 inputs.
     - minor
     - Delay cells are budgeted, shared ahead of fan-out.
     - hold slack at every corner of the routed sign-off run (+0.117 ns at worst, ``runs/2026-12-24-signoff.rst``)
   * - R11
     - Rows M and T overlapped by 0.34 um while a 20 um halo was planned.
     - minor
     - Rows M and T are 20 um apart with no cells between them.
     - ``scripts/check_floorplan.py`` in CI
   * - R12
     - A core reset in the middle of a board withdraws a result beat, and the receiver cannot find the next board.
     - minor
     - res_first marks the first beat of each job.
     - test=resets (rst_n during a board's results)

.. list-table:: Later cases
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One fiducial of a board fails, yet the transform beats are marked invalid only for a singular transform. A fit over all slots gives a wrong transform without res_error.
     - serious
     - If any slot of the job fails, both transform beats carry res_error. The fit program checks the failure mask first.
     - test=framing (a failure in each slot of two-, three- and four-slot boards)
   * - S2
     - A board turned by 180 degrees gives tx = 3,000 pixels, which wraps in the 20-bit Q12.8 field, with res_error low.
     - serious
     - Every coefficient is range-checked after rounding, and one outside its field puts res_error on both transform beats.
     - test=limits (the 180-degree board, translations one step inside and outside the range)
   * - S3
     - After a core reset in region 1, a restarted job takes region 2 of the old board as slot 0.
     - serious
     - The first region of a board carries a board mark (pix_first and pix_last on beat 0), and slot 0 discards beats until it.
     - test=resets (rst_n in region 1, source continuing)
   * - S4
     - A correlator that reads u_quarter in every cycle of a coarse pass gives the same results, because the window never uses the extra words. Nothing held a pass to the reads it needs.
     - minor
     - The plan states which quarter words each coarse pass reads and in which cycles, and the pin-level bench checks every read run at u_quarter's macro against it.
     - test=workload +pins, test=degenerate +pins (a search stopped by a flat template)
   * - S5
     - u_quarter's A_MEN held high in scan mode changes no port, and no run entered scan mode or knew how to leave it.
     - serious
     - The interface states scan mode and the reset sequence that leaves it. The pin-level bench requires A_MEN and A_BIST_EN low at all seven macros in every scan cycle.
     - test=scan (in a memory test and in a job, then a checked job over the kept templates); test=scan +pins
   * - S6
     - An MBIST that never compares reports every macro as good, and a bench with good memories cannot tell.
     - serious
     - The interface states which mbist_fail bit a faulty macro sets. One data output bit of each macro in turn is forced, and exactly its bit must rise, then none.
     - test=mbist +pins
   * - S7
     - The lane clock gates opened 16 cycles early in the first fine pass change only power, so no run saw them.
     - minor
     - The plan states when each lane's gate may be enabled in a fine search, and the pin-level bench checks every lane's GATE pin in each cycle of the search.
     - test=workload +pins, test=degenerate +pins
   * - S8
     - Both sign-off SDCs held scan_en by case analysis, so its tree to 7,461 SCE pins and 72 clock-gate test enables was timed in no mode, and the flow cut its hold check. A slow tree or a hold miss at an SCE pin would have passed sign-off.
     - serious
     - The shift SDC times scan_en as a tester input (0 to 10 ns against clk and pclk), so shift and capture paths both time at 40 ns. The flow times its hold and bounds it by the 30 ns shift budget.
     - sign-off slack in shift mode (scan_en setup +11.55 ns at the slow corner, hold +0.24 ns at the fast corner, ``runs/2026-12-24-scan-enable-and-fit-region.rst``)
   * - S9
     - The sign-off's RTL check leaves 900 of 24,159 compare points (lane accumulator bits, 892 at d910a93) to 64 random runs of 20,000 cycles, so a netlist fault in those bits that random stimulus misses would pass.
     - minor
     - The project's own equivalence proof now runs on the routed netlist as well as the placed one, and proves every register and output equal to the RTL in functional mode.
     - ``make equiv_routed`` (with ``equiv_routed_selftest``), run by ``make signoff``

Release 1.1
-----------

The change of release 1.1 (the score unit at the rate of LANES and a designed scan_en tree, and at first a smaller outline, see "Score unit" and "Scan enable tree" in ``plan.rst``) was reviewed before any RTL change, against the requirements and the plan alone. Every covering test or run named below has run, and passed, in the from-empty run of release 1.1 (``runs/2026-12-24-release-1.1.rst``).

.. list-table:: Review of the release 1.1 change
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A score unit that takes a lane every 11 cycles instead of 10 needs 77 cycles for seven lanes, holds every coarse pass in cycle 71 for five cycles and adds about 500 cycles a region. Every result stays bit-exact and the 20,000-cycle limit still passes, so no run fails and such a mutant survives. At eight and twelve lanes any bubble becomes a stall.
     - serious
     - The plan states that consecutive coarse passes of a search start exactly 72 cycles apart at seven lanes. A pin-level check at u_quarter (``tb/fre_pace.sv``) holds every run to it, and the project's goal bounds bench_region_cycles at the recomputed budget.
     - test=workload +pins, test=degenerate +pins; ``make pace_selftest`` (a score unit patched to 11 cycles fails it); ``make search_lanes`` (no stall at 7 to 12 lanes); bench_region_cycles goal
   * - A2
     - A smaller outline moves every north pin. With the score unit at 4,000 cells the outline at 52% would be about 2,301.6 x 1,438.5 um, the north edge 63 um shorter, res_ready about 63 um and pix_ready about 32 um away, and the TopMetal1 supply pins would move. The frame-buffer block abuts the whole edge and was built against release 1.0's pin file.
     - serious
     - The outline, the court, the pin file and the supply pins of release 1.0 stay. The recovered area lowers the placed density instead.
     - locked die-area goal; ``scripts/check_floorplan.py`` (die fixed, utilization at or below 0.5211); the rebuilt pin file and LEF geometry (``views/``)
   * - A3
     - Turning the locked die-area goal into a ceiling would let a later change grow or shrink the outline with no locked check failing (release 1.1 at release 1.0's die is 49.3%, and would pass).
     - serious
     - Withdrawn with A2. The locked goal stays at release 1.0's outline.
     - locked die-area goal
   * - A4
     - The cycle budget's drain rows date from a 5-cycle interval and grow to about 70 and 50 cycles at 10.
     - minor
     - The budget is recomputed for the new interval from the measured drains, 17,843 cycles a region.
     - bench_region_cycles goal in ``signoff/fre.toml``
   * - A5
     - A leaf level under one or two upper levels makes three levels, not five, and a tree kept out of repair meets hold at the fast corner only through its own delay against the 0 ns minimum input delay.
     - minor
     - The Liberty's fanout limit of 8, which the sign-off holds, binds before capacitance and slew, so leaves take at most eight sinks and the tree has five levels (six through a repeater), not three. The record gives the tree's hold slack at the fast corner, met by its own delay.
     - sign-off hold slack in shift mode; ``make scan_enable_report`` (``runs/2026-12-24-scan-enable-tree.rst``)


Release 1.2
-----------

The change of release 1.2 (ECO 1, the SCORE_MIN register and its failure rule, applied to release 1.1's routed database, see "ECO 1" under "ECO procedure" in ``plan.rst``) was reviewed before any RTL change, against the requirements and the plan alone. The covering runs are those of the release 1.2 sign-off run (``runs/2026-12-24-release-1.2.rst``). Bench runs of the patched bench are named as in ``eco/eco1/design.json`` at release 1.2's commit (94b1381), and have been the merged bench's since release 1.3.

.. list-table:: Review of the release 1.2 change
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A comparator on the low 16 bits of the held 17-bit peak reads a perfect match (+32,768) as -32,768, so with SCORE_MIN = 0x4000 the best fiducial fails while the model passes it. At the reset value both agree, so no release 1.1 run shows it.
     - serious
     - The compare takes the fine peak score saturated to 16 bits as a passing beat carries it.
     - test=score_min (a perfect match at SCORE_MIN = 0x7FFF and at 0x4000 passes)
   * - E2
     - Copying only the new flops' cones leaves the function out, because the comparator and the read-data term feed existing registers. A read of 0x014 then returns 0, and a score of 0x2000 under SCORE_MIN = 0x4000 still passes.
     - serious
     - The ECO set is every register whose cone differs between the resynthesized and release 1.1 netlists, found by the equivalence checker, and each replaced cell is listed by name under the frozen table's except.
     - ``build/eco1/eco_set/registers.txt`` (28 changed and 16 new registers, the rest proved equal); sign-off equiv and rtl of fre_eco1; ``make eco1_checks`` (routed ECO netlist against the patched RTL); frozen check
   * - E3
     - No scan_en leaf can take another sink, since each carries eight scan enables, the fanout limit that sign-off holds, and added buffers were not listed as expected changes.
     - serious
     - New scan_en and clock leaves under parents with fanout to spare, at most eight flops each, hold in shift at the fast corner rechecked, and the added sinks and leaves listed under except.
     - sign-off electrical and slack (shift, fast corner); ``make eco1_checks`` scan shift simulation through every chain; frozen check
   * - E4
     - SCORE_MIN sits on clk like EDGE_MIN, which presetn does not reset, so a test of the reset value after each reset cannot pass after presetn alone.
     - minor
     - rst_n sets SCORE_MIN to 0x8000, and presetn alone keeps it.
     - test=resets and test=score_min (reset value after rst_n, kept through presetn alone)
   * - E5
     - Defined on the beat's score field, which a failure sets to 0, a peak of -0.625 under SCORE_MIN = -0.5 would pass by the words, since 0 is not below -0.5.
     - minor
     - The rule is defined on the saturated score taken before a failure clears the beat.
     - test=score_min (a negative threshold with a score below it fails)

Release 1.3
-----------

The change of release 1.3 (ECO 1 merged into the sources, the block re-implemented from synthesis, and spare cells designed in, see "Spare cells" in ``plan.rst``) was reviewed before any change, against the requirements and the plan alone. Its ids are the review's own and are unrelated to the S rows of the first table. The covering runs are those of the release 1.3 sign-off run (``runs/2026-12-24-release-1.3.rst``).

.. list-table:: Review of the release 1.3 change
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops with SE and SI tied low, RESET_B tied high and no chain cannot become legal flops in metal alone. A fix that takes one for a status bit needs scan_en, whose leaves are full at fanout 8, so it needs a new buffer. Left off scan it breaks full scan, and left without reset it is unknown after rst_n.
     - serious
     - Spare flops are complete flops of the block: clock, scan_en, the domain's synchronised reset and a chain of their clock, with only D tied low. The trees and chains are built with them among their sinks.
     - spare check (flops item: clock, scan enable, reset and chain of each spare flop); scan shift simulation through every chain; four-state reset check; sign-off electrical
   * - S2
     - dont_touch on the spares from insertion stops the clock tree, because the database refuses to reconnect a pin of a dont_touch instance. The scan_en tree and stitching fail the same way.
     - serious
     - The flops are marked dont_touch only after the clock tree, the scan_en tree and stitching. The spare check compares every spare's cell and place with what insertion wrote.
     - the from-empty flow run to GDS; spare check (inserted item)
   * - S3
     - About 120 groups add about 32,000 um² and take the block from 51.63% to about 52.6%, above the 52.1% that fixed the outline. A check that counts only the synthesised netlist would pass it unseen.
     - serious
     - The spares count in the utilisation figure, which stays at or below 0.5211: 47 groups from the merged netlist's measured room. The reach bounds of 200 and 120 um cannot be met by 47 groups and stay a listed miss of the spare check, which holds the plan's reach instead.
     - floorplan check (utilisation with the spares, 0.52109); spare check (reach as a known miss, plan reach)
   * - S4
     - Dropping ``signoff/fre_eco1.limits.toml`` from the head while the lock held it fails the lock check on every landing, and re-locking the merged testbench makes a repeat of release 1.1's or 1.2's sign-off from its commit fail the lock check.
     - serious
     - The first landing of release 1.3 retires the fre_eco1 level. An earlier release's sign-off is its recorded run at its commit, beside the limits of its time, and the README says so.
     - lock check in CI
   * - S5
     - The dense grid over u_regs and u_ctrl was placed before global placement, where neither unit has a region.
     - minor
     - Their places come from release 1.2's placement (``flow/spare_reference.json``), u_fit's from its fences.
     - spare check (plan reach in those zones)
   * - S6
     - The ECO tooling places new cells on filler sites and repairs antennas with diodes, both base-layer changes, so it cannot serve a metal-only ECO as it stands.
     - minor
     - Release 1.3 records its GDS and base-layer fingerprints, and the ECO tooling's metal-only mode maps new cells onto free spares, places nothing and inserts no diode.
     - release 1.3 run record (fingerprints); ``make fingerprint_selftest`` and ``fingerprint_metal_selftest``
   * - S7
     - The merge list left out ECO 1's design description, so SCORE_MIN's run would stop running at ``fre``.
     - minor
     - The design description is merged too.
     - sign-off bench check lists test=score_min

Release 1.4
-----------

The change of release 1.4 (ECO 2, STATUS bit 4 SCORE_FAILED made in metal alone on release 1.3's spare cells, see "ECO 2" under "ECO procedure" in ``plan.rst``) was reviewed once before any change, against the requirements, the plan and the built design's sources and records. Its ids are the review's own. The covering runs are those of the release 1.4 sign-off run (``runs/2026-12-25-release-1.4.rst``). Bench runs of the patched bench are named by their plusargs in the patched design description. The make targets named below are those of release 1.4's commit, 08303d9, where the level and its patches still stand.

.. list-table:: Review of the release 1.4 change
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Setting the bit on the condition that keeps the edge sampler and the fit from running (search done and, search failed or score low) sets it for a flat template, whose failed search has a peak score of 0, below any positive SCORE_MIN.
     - serious
     - The set is search done, score low and not search failed; the edit takes the inverse of u_score's search-failed flop through a spare inverter.
     - ``test=score_min,score_failed`` (flat coarse and fine templates at SCORE_MIN 0x4000 leave it clear); ``make ECO=eco2 eco_score_failed_selftest`` (mutant without ``!search_failed``); the tap proof of search_failed and score_fail; the routed proof against the patched RTL
   * - M2
     - ack_rdata has no reset, loads only when an access is taken and is a qualified crossing, and the STATUS read select is not among the first taps. A term on ack_rdata[4] itself would turn a read of EDGE_MIN (0x0200) into 0x0210 after a score failure, or change bit 4 while the acknowledge is up.
     - serious
     - The taps include the STATUS access (two inputs of the write strobe's gate) and the access's direction, each proved in release 1.3's netlist; the term enters the value that ack_rdata[4] loads (the A1 input of its load gate), with four gates from group g039.
     - ``test=score_min,score_failed`` (every other register read after a score failure, EDGE_MIN 0x0200; a STATUS read held open across the set cycle); mutants that OR the bit into EDGE_MIN or into ack_rdata while the access is open; the routed proof; the sign-off's crossings check
   * - M3
     - At the shortest legal rst_n the bridge drops the request and the core-side synchronizer clears it before the core leaves reset, so no legal test reaches the request guard of fre_regs.
     - minor
     - A new bench (``tests/guard/fre_guard_tb.sv``) drives rst_n pulses shorter than the 80 ns minimum, labelled as outside the interface, each after an APB write raised before it. The longest pulse that reaches the guard is 59.0 ns, and every phase reaches it up to 38.0 ns. The sign-off's mutant draw holds no mutant that removes the guard; ``make guard_bench_selftest`` fails the bench on three removals of it.
     - ``make guard_bench`` and ``guard_bench_selftest`` (CI and before sign-off); the bench's ``test=refuse`` run as an extra bench of both levels
   * - M4
     - The set path ends on the score compare, and u_ctrl's cells lie up to 298 um from a spare group; with no sizing or buffering allowed, a flop near u_regs puts a long wire on the compare's path.
     - minor
     - The flop and the set and hold gates come from group g030, 83 um from the score-fail net's driver, so the long wires carry the flop's output and the APB strobes. The set is not registered a second time, since the set path meets setup.
     - ``make ECO=eco2 eco_new_paths`` and the sign-off's slack check at fre_eco2 (the set path's slack at the slow corner is in the run record)

Release 1.5
-----------

The change of release 1.5 (the 140 MHz speed grade with ECO 2 merged into the sources, see "Release 1.5" in ``plan.rst``) was reviewed once before any change, against the requirements, the plan, the built design's sources and records, the locked limits and the kit's SRAM views. Its ids are the review's own. The covering runs are the trial (``runs/2026-12-25-trial-140mhz.rst``) and the release 1.5 sign-off run (``runs/2026-12-25-release-1.5.rst``).

.. list-table:: Review of the release 1.5 change
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A bypass select computed a cycle early needs the next read address, which ends the sequencer's longest path (ALU compare, branch taken, fetch address, ROM, read field, read address). A compare appended there lengthens a path that already fails.
     - serious
     - The sequencer's read-address path is a class of its own in the trial. It missed by 0.27 ns after routing in the first trial and meets with the macros clocked early and the repair on the sign-off's corner, so the read address and the bypass are left as they were and nothing is appended to the path.
     - trial record's class table (trials 1 and 4); sign-off slack at ``fre``
   * - F2
     - The result address also drives the write decode of every entry, the 32 entry clock-gate enables and the sequencer's issue logic, over the same span and compare depth.
     - serious
     - The register-file class covers the write decode and the clock-gate enables as a class of their own. They keep +0.67 ns or more in every trial, and the issue logic meets with the others, so no enable is registered early and no register is duplicated.
     - trial record's class table; sign-off slack and gating checks at ``fre``
   * - F3
     - The freeze figure of 0.5211 with its 0.5% allowance fails at the first landing once the merged flop is in, and raising it would make the spare planner plan hundreds of groups. The synthesised measure also leaves out repair, tree and hold cells.
     - serious
     - ``freeze_utilization`` stays 0.5211 as the outline's record. ``synth_budget`` (0.56) holds the synthesised cells, spares and macros in the floorplan stage and the floorplan check, and ``routed_budget`` (0.59) holds every placed cell of the routed design in the routed check. The spare count is 47 groups by name.
     - floorplan check and its self-test in CI; routed check and its self-test in ``make signoff``
   * - F4
     - ECO 2's patched design description points every file at the ECO's build folder, and the plan changed its clock, so "exactly the patched copy" was neither true nor buildable.
     - serious
     - The design description is release 1.3's with the SCORE_FAILED run and the 7.142 ns clock. The locked bench's case path and comments are release 1.3's.
     - lock and design checks in CI; the merge diff in the release record
   * - F5
     - The SCORE_MIN bench, the request-guard bench and the four-state reset check fixed the clk period at 8.333 ns, so their reset and crossing runs tested the 2.4 clk-to-pclk ratio of the 120 MHz part, and the interface gave reset lengths in 120 MHz cycles.
     - minor
     - Every project bench takes the period from ``+period_ns``, 7.142 ns by default, and make passes the design description's period. The interface restates the core clock and the cycle counts (80 ns is 11.2 clk cycles, 100 ns is 14).
     - ``make score_bench guard_bench xcheck`` in CI and before sign-off; the SCORE_MIN and guard benches as extra benches of the sign-off

Release 1.6
-----------

The change of release 1.6 (power recovery at the 140 MHz grade and the spare groups' reach bounds, see "Release 1.6" in ``plan.rst``) was reviewed once before any change, against the requirements, the plan, the built design's sources and records and the kit's Liberty views. Its ids are the review's own. Faults P2 and P4 rested on the reviewer's estimates, and the release measures them. The covering runs are the power record of release 1.5 (``runs/2026-12-25-power-1.5.rst``), the trials of release 1.6 (``runs/2026-12-25-power-trials.rst``) and the release 1.6 sign-off run (``runs/2026-12-25-release-1.6.rst``).

.. list-table:: Review of the release 1.6 change
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan let broadcast and operand registers hold their value, but ``operand_q`` loads on every edge right after the bypass multiplexer. A hold multiplexer whose select crosses 32 slices, or a gated subtree that launches the MAC path, takes the one-cycle read's margin.
     - serious
     - The register file's read path, its operand registers and the read addresses are left out of every gate and hold multiplexer. The ALU's result register, a source of the bypass, now loads only for a result through a gate, and its path is reported in the register-file read class.
     - timing class table at placement, after the tree and after routing (trials record); sign-off slack at ``fre``
   * - P2
     - Meeting the reach bounds doubles the spare groups, and their flops on the ungated tree add clock power.
     - serious
     - Each group's flops were put behind a gate with its enable tied low. The early sign-off check then found 141 unconstrained endpoints in both modes, so the flops stay on the ungated tree, as the plan's fallback allows, and the record gives their measured power beside the target.
     - early sign-off run and spare trials (``runs/2026-12-25-spares-legalized.rst``); power table of the release record; scan shift simulation; ECO tools' tests on the release's layout
   * - P3
     - A gate on a unit's busy state alone blocks the edge that samples its one-cycle start pulse, and the workload ends on its watchdog.
     - serious
     - Every unit gate's enable is the unit's busy state ORed with the registered start from fre_ctrl (``ingest_start``, ``search_start``, ``circle_start``, ``transform_start``), with the terms that still clock a run's last pulses.
     - the locked testbench's workload, pace and fetch runs; ``make gate_bench``
   * - P4
     - A copy of the RTL per gate for the failing runs of the gate tests is a whole-design build each, too many for CI's 20 minutes.
     - minor
     - One Verilator build serves every gate. ``+gate_force=NAME`` forces one gate's enable high, and ``make gate_bench_selftest`` requires each forced run to fail on that gate's idle check.
     - ``make gate_bench gate_bench_selftest`` in CI and before sign-off; CI time at the release commit
   * - P5
     - The sign-off's power window runs from ``job_start_ns`` to ``job_end_ns``, after the templates are loaded, so gating during the template load changes nothing, and the macros' reads are fixed by the locked bench's rules.
     - minor
     - Savings were sized against the job window with the duty bench (``make duty``). No fix targets the template load, and the macro fix is the read-data registers' gates, since every macro enable already carries a used access.
     - power record of release 1.5; power table of the release record

Release 1.7
-----------

The change of release 1.7 (global-route overflow, hold cells, clock latency and spare flops traced to their causes, see "Release 1.7" in ``plan.rst``) was reviewed once before any change, against the requirements, the plan, the built design's sources and records and the locked limits. Its ids are the review's own. The same review traced the routed clock report's 0.1 ns figure to a load that is not a register, which the plan's rule for such a pin covers. The covering runs are the figures of release 1.6 (``runs/2026-12-25-layout-figures-1.6.rst``), the trials (``runs/2026-12-25-layout-trials-1.7.rst``) and the release 1.7 sign-off run (``runs/2026-12-25-release-1.7.rst``).

.. list-table:: Review of the release 1.7 change
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The spare-flop bound named no clock domain. A clk group just east of the APB bridge reaches every bridge register within 242 um, so a planner keeping the fewest flops could drop every pclk spare flop, and a clk spare flop cannot serve a pclk fix.
     - serious
     - The bound holds per domain: every clk register within 300 um of a clk spare flop (200 um in u_fit, u_regs and u_ctrl), every pclk register within 200 um of a pclk spare flop.
     - the spare check's ``flop reach`` item on the placed and routed layouts; its self-test on a layout missing a needed clk group's flops and on one without pclk spare flops (``make spare_check_selftest``); the ECO fixture's pclk tap into a pclk spare flop (``make spare_used_placed_selftest``, ``spare_used_routed_selftest``)
   * - H2
     - The overflow and hold targets were to be judged on single runs, inside the flow's own spread: a one-site move changed overflow by up to 65 edges and hold cells 1.8 times, and release 1.5's netlist gave 61 to 102 edges over four layouts.
     - serious
     - Three one-site moves each of releases 1.5 and 1.6 give the baseline ranges, and a fix is judged over the layout and three one-site moves and kept only when its range clears release 1.6's. The bounds stay.
     - the spread table of the figures record and each change's four-run range in the trials record
   * - H3
     - At most 29.52 mW let the release spend the spare saving on a regression: a layout that moved the gates back with about 100 spare flops would pass while losing about 1 mW of clock power.
     - serious
     - The workload power must be at most 29.52 mW less the spare rows' measured saving, so the block outside the spare rows stays at or below release 1.6's 26.63 mW by ``make power_breakdown``.
     - power table by unit in the release record; the sign-off's ``power_mw``
   * - H4
     - "Only a layout with no overflow goes on to detailed routing" contradicted the target of at most 90 edges, and every signed-off release routed with some.
     - minor
     - Detailed routing starts with at most 90 edges over the adjusted capacity, none over the tracks, and setup nearly met. The release layout does not meet the first part: after the target's attempts it goes to detailed routing with 127 edges, all with free tracks, and the miss is listed as open.
     - overflow column of the trials record; the release run's global-route figures
   * - H5
     - The closest timing classes named were the register-file read and the macro reads, but release 1.6's routed table has the sequencer, the edge sampler, the score unit and the sequencer's read address closer, and a longer gate insertion would take those first.
     - minor
     - The class table tracks all six classes at placement, after the tree and after routing.
     - ``make timing_classes`` in the release record

Release 1.8
-----------

The change of release 1.8 (the testbench's own release: the benches close the holes that the locked testbench left, and the RTL, constraints and layout stay release 1.7's, see "Release 1.8" in ``plan.rst``) was reviewed once before any change, against the requirements, the plan, the built design's benches, records and sign-off configuration, and the sign-off command's rules for benches, mutants and faults. Its ids are the review's own. The covering runs are the baseline of release 1.7's benches (``runs/2026-12-26-bench-baseline-1.8.rst``), the stimulus record (``runs/2026-12-26-mutant-stimulus.rst``) and the release 1.8 sign-off run (``runs/2026-12-26-release-1.8.rst``).

.. list-table:: Review of the release 1.8 change
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The own bench may not reach inside the design, and the mutant and gate-level runs read the RTL flattened and without assertions, so an A_BIST_EN or idle check bound into a unit runs only in a bench that the release leaves out.
     - serious
     - The A_BIST_EN rule lives in the project's own SRAM models, which the sign-off takes in place of the kit's in every simulation, and a side bench compares each model with the kit's cycle by cycle. The idle checks stay in the gate bench, which make runs over all twelve runs.
     - the ``early_bist_en`` fault of the sign-off; ``make model_compare model_compare_selftest model_rules_selftest``; ``make gate_bench`` with its per-run table
   * - T2
     - ``+test=mbist`` cuts a memory test with rst_n, and scan entry drops A_BIST_EN through the wrapper, both away from a clk edge, so a rule judged at every instant fails on the unchanged RTL.
     - serious
     - The interface states what a reset or scan entry does to A_BIST_EN and the memory enables. The models judge the rule at clk edges and take a fall away from an edge as a cut, after which A_MEN must stay low to the next edge.
     - ``+test=mbist`` and ``+test=scan`` passing with the models in every sign-off simulation; the ``early_bist_en`` fault failing
   * - T3
     - Twelve runs are in use and the extra benches' catches that the pins can show take seed 1 only to 25, so seeds 1 and 5 had no route to 26 of 30 without new stimulus.
     - serious
     - Before any bench change each seed's survivors got a planned catch and run, and seeds 1 and 5 name new legal stimulus: the tiled boards with res_ready held, and a turned board started after a core reset that cuts the fit's divide.
     - the survivor table of the baseline record; the draws with seeds 1 to 5 by the own bench in the release record
   * - T4
     - A unit-wide idle rule never judges a gate of one register group, such as g_pair[12] opened in row phase 3 while a region loads; for a register-file entry the specified rule equals the enable.
     - serious
     - Gates of one register or group take their rules from that register's schedule, and the register-file entries from the fit program's table of writes, generated from the model's microprogram.
     - ``make gate_bench`` per gate; the ``pair12_phase3`` fault
   * - T5
     - A fault for each of 120 rules would cost hours of sign-off, and a forced enable pin also fails a rule that restates the enable.
     - serious
     - Each rule is seen failing on a one-term widening of its own gate's enable, generated into one test copy of the RTL behind a run-time select and run from make. The sign-off plants faults for the A_BIST_EN rule, the refused write and mutant 96.
     - ``make gate_enable_changes`` with each gate's verdict
   * - T6
     - A bench fault for the refused write runs in Verilator, where the old check read 0, so it shows nothing of the four-state failure.
     - minor
     - The refused data differs from the word written before in every bit, and the fault also runs as a command fault in the four-state simulator.
     - the ``refused_write_performed`` and ``refused_write_performed_simulator`` faults; ``make bench_sim``
   * - T7
     - An RTL fix found by a new test would break the targets that keep the GDS, power and workload of release 1.7.
     - minor
     - Such a fix goes through the whole flow to a new base, and the record names the test and the fault. No new test failed on the RTL, which stays byte-equal to release 1.7's.
     - the release record's GDS and fingerprint compare
   * - T8
     - The coverage target was met while the uncovered items stayed as they were.
     - minor
     - Each line and branch left uncovered by release 1.7's own bench gets a run that reaches it or its reason.
     - the coverage table of the release record
   * - T9
     - The bench may not write files, so the workload's pin trace cannot come from the own bench.
     - minor
     - The trace comes from the simulator's dump in a build of its own.
     - ``make workload_trace workload_trace_selftest``
   * - T10
     - A run kept in both an extra bench and the own bench runs twice in the mutant check.
     - minor
     - A run that moves into the own bench leaves its extra bench.
     - the extra benches of ``signoff/fre.toml``; CI time in the release record
