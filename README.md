# Boxthorn-FRE

Boxthorn-FRE is the fiducial registration engine of the placement machine's board-camera ASIC. It takes 128 x 128 regions of interest from the frame-buffer block on a 64-bit pixel stream, finds each fiducial by normalised correlation against one of four stored templates, refines the peak to 1/256 pixel, samples 64 radial rays for the fiducial's edge and fits a circle to them. After the last region of a board it returns the scaled rigid or least-squares affine board transform. It is one flat block in IHP SG13G2 with seven SRAM macros, clocked at 140 MHz at the slow corner from release 1.5. Release 1.4 is the 120 MHz part.

![routed block](runs/routed.png)

The picture shows release 1.9's routed block: macro rows S, M and T, the court between rows S and M with the edge sampler's fence in its north-east corner, and the fit cluster in the north-east. `runs/spares.png` marks its 172 spare-cell groups (red on clk, purple on pclk) over the cells of u_fit (orange), u_regs (blue) and u_ctrl (green), and `runs/overflow.png` the gcell edges over the adjusted capacity after global route. `runs/placed.png` and `runs/congestion.png` show the placement and the routing density. `runs/eco2_cells.png` and `runs/eco1_cells.png` show where the ECOs of releases 1.4 and 1.2 worked on their own bases.

## Status

| release | commit | what changed | cells | power | setup, hold | run |
|---|---|---|---|---|---|---|
| 1.9 | db75149 | pix_ready low from the cycle after a beat that ends the ingest; the core enters reset at clk edges, the north-edge ports one edge before the rest, so they change only at clk edges; the template memories' address, data and mask registers clear at a clk edge, so a template write cut by rst_n is whole or not at all; re-implemented from synthesis on the same outline, pins and abstract | 56,308 synthesized, 2,514 spares | 27.07 mW at 140 MHz | +0.257 ns, +0.107 ns | `runs/2026-12-26-release-1.9.rst` |
| 1.8 | 805b282 | the testbench's own release: the project's SRAM models check the memory test's A_BIST_EN rule in every simulation, +test=resets passes in four states, the SCORE_MIN bench's runs that the pins can show moved into the own bench, a turned board after a core reset, idle rules for all 120 clock gates over all twelve runs, each seen failing on a one-term enable change; RTL, layout and GDS are release 1.7's | 56,380 synthesized, 2,476 spares | 27.42 mW at 140 MHz | +0.332 ns, +0.103 ns | `runs/2026-12-26-release-1.8.rst` |
| 1.7 | 67525dc | the layout's open figures traced to their causes: scan chains stitched by clock-gate subtree, the channels between the macro columns blocked to cells, a fence for the edge sampler, spare flops only where a register of their clock needs them; same function, RTL, pins, outline and abstract | 56,380 synthesized, 2,476 spares | 27.42 mW at 140 MHz | +0.332 ns, +0.103 ns | `runs/2026-12-25-release-1.7.rst` |
| 1.6 | f16a5bb | power recovery at 140 MHz: 48 more clock gates on idle units, held register groups and memory read data, the gates at their registers, spare groups within their reach bounds; same function, pins, outline and abstract | 56,380 synthesized, 2,480 spares | 29.52 mW at 140 MHz | +0.287 ns, +0.106 ns | `runs/2026-12-25-release-1.6.rst` |
| 1.5 | 7d6d45c | 140 MHz grade (7.142 ns): ECO 2 merged, re-implemented from synthesis with early macro clocks, same outline, pins and abstract | 57,761 synthesized, 752 spares | 46.71 mW at 140 MHz | +0.162 ns, +0.098 ns | `runs/2026-12-25-release-1.5.rst` |
| 1.4 | 08303d9 | 120 MHz part (8.333 ns): STATUS bit 4 SCORE_FAILED, a metal-only ECO on release 1.3's spare cells, base layers unchanged | 9 spares used, none added, removed, moved or resized | 40.26 mW | +0.362 ns, +0.113 ns | `runs/2026-12-25-release-1.4.rst` |
| 1.3 | 0dbe45b | release 1.2 merged into the sources, re-implemented from synthesis with 47 spare-cell groups, same outline, pins and abstract | 57,235 synthesized, 752 spares | 40.26 mW | +0.362 ns, +0.113 ns | `runs/2026-12-24-release-1.3.rst` |
| 1.2 | 94b1381 | SCORE_MIN register and score failure, a functional ECO on release 1.1's routed database | 57,235 (714 added, 337 removed) | 38.94 mW | +0.185 ns, +0.109 ns | `runs/2026-12-24-release-1.2.rst` |
| 1.1 | 4d20c07 | score unit at the rate of LANES, designed scan_en tree, fit region at 40%, same outline, pins and abstract | 57,050 | 38.81 mW | +0.453 ns, +0.110 ns | `runs/2026-12-24-release-1.1.rst` |
| 1.0 | f6c3e99 | first signed-off block | 58,853 | 40.74 mW | +0.526 ns, +0.117 ns | `runs/2026-12-24-release.rst` |

**Release 1.9** is commit db75149. It mends three faults of release 1.8's RTL and lays the block out again from synthesis on release 1.0's outline, pin file, supply pins and macro places (`runs/2026-12-26-release-1.9.rst`). pix_ready is low from the cycle after the engine takes a beat that ends the job's ingest, where release 1.8 took one more beat. The core now enters reset at clk edges behind three clk stages after the reset synchroniser, pix_ready and the result port one edge before the registers behind them, so the north-edge outputs change only at clk edges and no pixel beat is taken once the ingest is in reset. The memory test still resets at once. The registers behind the template memories' address, data and byte-mask pins clear at the clk edge after a core reset, so a template write cut by rst_n is performed whole at its own address or not at all. The core leaves reset three clk edges later than before, and clk must run while rst_n is low (`doc/interface.rst`, "Resets"). The own bench tests each fault and fails on release 1.8's RTL. In a new clone beside the locked limits, the layout was built from an empty build folder at 1960f86, whose layout inputs equal the release's, and at the release commit every own check of `make signoff` passed, and `signoff run --release` gave **SIGNOFF PASS** for `fre` (32 passed, the four faults and the record check included) in 75 minutes, beside `make signoff`'s own sign-off run with `--record` (**SIGNOFF PASS**, 31 passed, whose recorded figures equal the committed `runs/signoff.csv`) and a CI run.

**Release 1.8** is commit 805b282, the testbench's own release. Its RTL, constraints, flow and layout are release 1.7's, and its GDS has release 1.7's SHA-256 and base-layer fingerprint, so the block that integration takes is the same. The benches now reach what the locked testbench did not (`doc/plan.rst`, "Release 1.8"; review items T1 to T10): the project's own SRAM models, which the sign-off takes in place of the kit's in every simulation, check the memory test's A_BIST_EN rule at each macro's pins and match the kit's models at every cycle of every run; `+test=resets` passes in both simulators; the SCORE_MIN bench's runs that the pins can show moved into the own bench; a turned board after a core reset catches a restarting divide; and all 120 clock gates have idle rules from their registers' schedules, run over the twelve runs and each seen failing on a one-term change of its own enable. The workload's input pins equal release 1.7's at every change. At that commit a from-empty `make signoff SIGNOFF_ARGS=--record`, in a new clone beside the locked limits, passed every own check and gave **SIGNOFF PASS** for `fre` (31 passed, the four new faults included) in 159 minutes beside other runs, and `signoff run --release` on the same build gave **SIGNOFF PASS** under the release bars as well (32 passed, the record check included) (`runs/2026-12-26-release-1.8.rst`, with the baseline in `runs/2026-12-26-bench-baseline-1.8.rst`). Its layout is release 1.7's.

**Release 1.7** is commit 67525dc. It keeps release 1.6's function, RTL, clock, ports, outline, pin file, supply pins, macro places and abstract, and traces four figures of release 1.6's layout to their causes (`runs/2026-12-25-layout-figures-1.6.rst`): the hold cells padded shift hops between clock-gate subtrees, the global-route overflow lay in the channel between the macro columns of rows M and T that the edge sampler's wires had filled, the routed clock report's 0.1 ns minimum was an antenna diode, and every spare group carried flops. The chains are now stitched by clock-gate subtree, the channels are placement blockages, the edge sampler has a fence in the court, the clock report counts register clock pins alone, and a spare group keeps flops only where a register of their clock domain needs them (`doc/plan.rst`, "Release 1.7"; the trials are `runs/2026-12-25-layout-trials-1.7.rst`). The hold cells fell from 11,739 to 4,583 um² and the spare flops from 310 to 110. The overflow fell from 834 to 127 edges but stays above its target of 90. At that commit a from-empty `make signoff SIGNOFF_ARGS=--record`, in a new clone beside the locked limits, rebuilt synthesis to GDS and the views, passed every own check and gave **SIGNOFF PASS** for `fre` (30 passed) in 113 minutes, and `signoff run --release` on the same build gave **SIGNOFF PASS** under the release bars as well (31 passed, the record check included) (`runs/2026-12-25-release-1.7.rst`).

**Release 1.6** is commit f16a5bb, the 140 MHz grade at lower power. Release 1.5's function, clock, ports, outline, pin file, supply pins, macro places and abstract stay. The idle units (edge sampler, fit control, ingest, memory test), the correlator's shared registers and the score unit get unit clock gates opened by their busy state or the registered start from fre_ctrl, and held register groups (configuration words, result beats, the correlator's buffers and window, the score unit's data, each memory's read-data register) get gates of their load enables. Each gate is placed at its registers before the clock tree, and the spare groups are topped up on the placement until they meet their reach bounds (`doc/plan.rst`, "Release 1.6"). Where the power went in release 1.5 is `runs/2026-12-25-power-1.5.rst`, and the trials are `runs/2026-12-25-power-trials.rst` and `runs/2026-12-25-spares-legalized.rst`. At that commit a from-empty `make signoff SIGNOFF_ARGS=--record`, in a new clone beside the locked limits, rebuilt synthesis to GDS and the views, passed every own check and gave **SIGNOFF PASS** for `fre` (30 passed) in 99 minutes, beside a CI run and five mutant draws (`runs/2026-12-25-release-1.6.rst`). 

**Release 1.5** is commit 7d6d45c, the 140 MHz grade. It merges release 1.4's SCORE_FAILED into the RTL, model, cases, design description and testbench, and re-implements the block from synthesis at 7.142 ns on release 1.0's outline, pin file, supply pins and macro places (`doc/plan.rst`, "Release 1.5"). Each macro is clocked early from an earlier point of the clock tree, and the routed repair extracts at the sign-off's slow corner; the trial that found both is `runs/2026-12-25-trial-140mhz.rst`. The bridge now ends an APB access only when its handshake with the core is idle, so an access takes 8 to 10 pclk cycles. At that commit a from-empty `make signoff SIGNOFF_ARGS=--record`, in a new clone beside the locked limits, rebuilt synthesis to GDS and the views, passed every own check and gave **SIGNOFF PASS** for `fre` (30 passed) in 94 minutes, beside a CI run and five mutant draws (`runs/2026-12-25-release-1.5.rst`).

**Release 1.4** is commit 08303d9, the 120 MHz part. It added SCORE_FAILED as a metal-only ECO on release 1.3's routed database, signed off as the level `fre_eco2` beside `fre` by a from-empty run at that commit (`runs/2026-12-25-release-1.4.rst`). Release 1.5 retired that level from the head, with its patches, edit, checks and make targets, and release 1.4 stays buildable from its own commit.

**Release 1.3** is commit 0dbe45b, the base of release 1.4. It merges release 1.2's change (SCORE_MIN and its failure rule) into the RTL, model, cases, design description and testbench, re-implements the block from synthesis at release 1.0's outline, pin file, supply pins and macro places, and designs in 47 groups of spare cells so that a later fix can be made in metal alone (`doc/plan.rst`, "Spare cells"). The merged RTL is release 1.2's patched RTL exactly, and the testbench differs from its patched copy in the case path alone (`runs/2026-12-24-release-1.3.rst`). At that commit a from-empty `make signoff SIGNOFF_ARGS=--record`, in a new clone beside the locked limits with an empty build folder, rebuilt synthesis to GDS and the hand-off views, passed every own check and gave **SIGNOFF PASS** for `fre` in 104 minutes. 

**Release 1.2** is commit 94b1381, the design that shipped before release 1.3. It added SCORE_MIN to release 1.1 as a functional ECO on release 1.1's routed database, signed off as the level `fre_eco1` by a from-empty run at that commit (`runs/2026-12-24-release-1.2.rst`). Release 1.3 retired that level from the head, with its patches and make targets, and release 1.2 stays buildable from its own commit.

**Release 1.1** is commit 4d20c07, signed off by a from-empty run at that commit (`runs/2026-12-24-release-1.1.rst`). Release 1.0 stays buildable from f6c3e99, and its records stay in `runs/`.

An earlier release's sign-off is its recorded run at its commit, beside the limits of its time. A repeat of it beside a later lock fails the lock check alone, because the lock has changed since (the testbench left it for release 1.3 and came back merged at release 1.5, `signoff/fre_eco1.limits.toml` and `signoff/fre_eco2.limits.toml` left with their levels, and release 1.5 changed the clock).

Every release keeps release 1.0's outline, pin file, supply pins and macro places, because the frame-buffer block and the chip floorplan were built against them. The sign-off holds the pin file and the abstract's outline, pins and obstructions equal to the committed copies of release 1.0's (`views/`).

Each figure below is release 1.9's unless a row says otherwise, measured at the clk period in its fourth column: 7.142 ns, and 8.333 ns for release 1.4's rows.

| target | specification | measured | clk | source |
|---|---|---|---|---|
| cycles from a region's first beat to its fiducial beat | at most 20,000 (budget 17,843) | 17,142 (122 us) | 7.142 ns | bench workload, sign-off goal |
| coarse passes of a search | exactly 72 cycles apart at seven lanes | every pair in the +pins runs | 7.142 ns | `tb/fre_pace.sv` |
| core clock at the slow corner, OCV 5%, uncertainty 0.25 ns setup and 0.05 ns hold | 7.142 ns (140 MHz) | setup slack +0.257 ns, a macro read of u_fine_tmpl (release 1.8: +0.332 ns) | 7.142 ns | sign-off |
| hold at the slow, typical and fast corners | met | hold slack +0.107 ns at the fast corner, u_regs' template data into u_fine_tmpl, in both modes +0.107 ns or more (release 1.8: +0.103 ns) | 7.142 ns | sign-off |
| APB clock, scan shift | 20 ns, 40 ns | met in both modes, scan_en timed as a tester input in shift | 7.142 ns | sign-off |
| die outline, fixed at release 1.0 | 3,494,000 to 3,497,000 um² | 3,495,361 um² (2,364.96 x 1,477.98 um) | | sign-off goal, floorplan check |
| die aspect (width / height) | 1.59 to 1.61 | 1.6001 | | sign-off goal |
| synthesized cells, spares and macros | at most 56% of the core (the outline's 52.11% stays its record) | 52.336% (51.498% without the spares) | 7.142 ns | floorplan stage and check |
| every placed cell of the routed design and the macros | at most 59% of the core | 55.489% (release 1.8: 55.713%) | 7.142 ns | routed check |
| size | planned 33,000 cells, at most 66,000 | 56,308 synthesized cells at LANES = 7 (release 1.8: 56,373) | 7.142 ns | sign-off |
| power, typical corner, workload | release 1.7's own target: at most 29.52 mW less the spare rows' saving, the block outside the spare rows at most release 1.6's 26.63 mW (not a locked limit) | 27.07 mW, 13,329 nJ over the job (release 1.8: 27.42 mW, 13,501 nJ); spare rows 1.06 mW (release 1.8: 1.17 mW), the rest 26.02 mW | 7.142 ns | sign-off, `make power_breakdown` |
| static IR drop per rail | at most 3% | VDD 0.06%, VSS 0.04% (0.059% and 0.043%) | 7.142 ns | sign-off |
| register-file read and bypass | one cycle, address register to operand register | one cycle, every endpoint meets setup | 7.142 ns | sign-off |
| register file within 450 um of its operand flops | every entry flop | 322.7 um at worst, routed | | `scripts/check_regfile_distance.py` |
| macros clocked early | each by what its read needs | 0.04 to 1.27 ns ahead of the capture registers at the tree step, each tapped at the latest tree net that gives its read the margin; no macro or capture register on a port path | 7.142 ns | `build/flow/macro_clocks.rpt`, `make macro_port_check_routed` |
| clock gates | every gate with its enable low where its registers have no work (`doc/plan.rst`, "Clock gates") | all 120 gates checked over the twelve runs (286,858,010 idle and 31,864,612 busy edges, every gate busy in some run), each seen failing with its enable forced high and on a one-term widening of its own enable (release 1.8: 272,029,775 and 30,532,609 edges) | 7.142 ns | `make gate_bench gate_bench_selftest gate_enable_changes` |
| clk tree | built through the gates, each gate at its registers; every register clock pin counted, other loads apart | 1,415 buffers, register latency 2.05 to 2.30 ns at slow after the tree and 2.07 to 2.41 ns routed, 7,489 registers (release 1.8: 1,541 buffers, 2.01 to 2.21 ns and 1.91 to 2.18 ns); the macros' seven test clock pins listed apart | 7.142 ns | `make clock_report` |
| scan chains, clk chains balanced within 10% | 8 chains | 1,069 to 1,070 on clk, 94 on pclk, spare flops included, all shift; 273 hops between clock-gate subtrees (release 1.8: 282) | | floorplan check, scan shift simulation |
| scan_en tree | kept out of repair, hold met by its own delay | 1,108 buffers, 5 to 6 levels, hold +0.97 ns at fast | | `make scan_enable_report` |
| spare cells | groups of 12 cells and 3 tie cells, every logic cell within 200 um of a group (120 um in u_fit, u_regs, u_ctrl); every clk register within 300 um of a clk spare flop (200 um in those units), every pclk register within 200 um of a pclk spare flop | 172 groups, 2,514 cells, 28,577 um², 106 flops (102 clk, 4 pclk) in 53 groups; reach 180.4 um and 102.2 um routed, flops 178.0 um (clk) and 155.8 um (pclk) (release 1.8: 169 groups, 110 flops) | | `scripts/check_spares.py` |
| results bit-exact to the model | every beat | every beat of 12 bench runs, on the RTL in Verilator and the four-state simulator and on the synthesized and routed netlists | 7.142 ns | sign-off bench and gate simulation, `make bench_sim` |
| routed netlist equal to the RTL | proved | proved in functional mode, every register and output, spare flops unread | | `make equiv_routed` |
| coverage of lines and branches | at least 90% | 99.5% lines, 99.1% branches (99.3% and 99.0% by the own bench alone; release 1.8: 99.3% and 98.9%) | 7.142 ns | sign-off |
| mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 (default draw; 27 and 20 by the own bench alone, survivor 18 listed under Open); other seeds were not drawn again at release 1.9 (release 1.8, by the own bench alone: seeds 1 to 6 and 8 reach 26 to 29 of 30 and 16 to 19 of 20, seed 7 reaches 18 of 30 and 15 of 20, `runs/2026-12-26-release-1.8.rst`) | 7.142 ns | sign-off |
| DRC and LVS | clean | clean (main rules; the sign-off runs the extra rules only below 10,000 cells; SRAMs are the kit's black boxes), antenna clean | | sign-off |
| hand-off views | agree with sign-off | every port within 4.4 ps of the routed design at both corners (tolerance 10 ps) | 7.142 ns | `make views` |
| release 1.4: cells of release 1.3 | none added, removed, moved or resized; at most 200 nets rerouted | none added, removed, moved or resized; 23 nets rerouted | 8.333 ns | release 1.4 run |
| release 1.4: new paths | setup and hold met at every corner in both modes | worst setup +1.287 ns, worst hold +0.283 ns | 8.333 ns | release 1.4 run |

The block is flat, so there is no flat timing across a hierarchy to check. The SDC sets no clock-path slew limit, so no own clock-slew measurement is needed. The sign-off's clocks check reads 70 ps of slew at the clock pins against its 150 ps (release 1.6: 70 ps).

### Open

- Global route shows 363 gcell edges over the adjusted capacity at release 1.9 (400 in the router's log), against the target of 90 (release 1.7 and 1.8: 127, release 1.6: 834, release 1.5: 90). 206 of them lie in the channel between the macro columns, one Metal2 track over on each, where release 1.7's trials saw the same channel tip from 38 to 204 edges with a one-site move. Release 1.9 did not work on the figure. Four changes were tried over the layout and three one-site moves each (`runs/2026-12-25-layout-trials-1.7.rst`): a fence for the whole court (1,374 to 1,788 edges), the channels between the macro columns blocked (113 to 940), with the edge sampler's fence as well (127 to 393, kept) and with a fence for the memory test engine (1,260 to 1,427). What holds the figure is the channel between rows M and T, which every wire between the court and the north band takes unless it goes round the rows and which was at its capacity in release 1.5 too, and the fit cluster's register-file slices (50 of the 127 edges). Every edge has free tracks, and the layout goes to detailed routing with them, against the rule of at most 90 (review item H4). Detailed routing and DRC are clean.
- The core's asynchronous reset is now asserted by a clk-edge stage. The sign-off times its recovery and removal (+1.80 ns and +0.80 ns at release 1.9) but not the assertion through the registers' clear arcs. pix_ready, the result port and the template memories' address, data and mask take their clears as synchronous, timed paths, so only the other registers and the memory enables rest on the clear arcs settling within the cycle, which the recovery slack argues but no check proves.
- The order of the resets (the north-edge ports one clk edge before the registers behind them, the memory test at once) is argued from the RTL in `doc/plan.rst`, "Clocks and resets". No reset-domain crossing check was run. The own bench checks the order at the pins in a zero-delay simulation, where the first stage never resolves late, so the fourth-edge case of `doc/interface.rst` is never exercised.
- At power-up the core's registers are unknown until the third clk edge with rst_n low, and the core enters reset only while clk runs.
- The default draw's survivor 18 removes the scan-mode clear of u_core_reset's first clk stage. With the second and third stages cleared, a stale first stage releases the core for one clk cycle from its reset state after scan mode ends, with presetn low and no unit holding work, so no pin changes. That is argued, not proved, and no test was added for it.
- The spare flops stay on the ungated clock tree. A flop behind a clock gate with its enable tied low is an unclocked endpoint for the timing and for the sign-off's constraint check, which failed on 141 unconstrained endpoints in both modes in release 1.6's trial. The 106 spare flops take 0.62 mW, and the clk leaves that drive them 0.43 mW, of the 27.07 mW.
- The clk insertion after the tree grew from 1.84 to 2.02 ns at release 1.6 to 2.01 to 2.21 ns at release 1.7, and is 2.05 to 2.30 ns at release 1.9. The cause of the longer insertion was not traced.
- The hold cells that remain (1,989 um² at release 1.9, 4,583 um² at release 1.8) are mostly functional: the pixel ports into u_ingest (483 um², the port's early arrival against the ingest registers' clock), u_regs' template data into u_fine_tmpl (446 um², whose early macro clock arrives 0.31 ns before the data's launch) and u_ingest into the quarter memory (312 um²). `make hold_report` names every group.
- The gate rules of release 1.8 come from each register's schedule, but some stay close to the logic that they check: the seven memory read-data gates take the read from the macro's pins, of which the enable is a registered copy, the fit rules follow the sequencer's issue stream, the lane rule takes the pass boundaries from the template requests, and the centre gate's rule uses the same run window as the unit's running flop. A read decoded wrongly in the same way at both, or an op issued wrongly, is seen only by the results. The enable changes only widen an enable, so a gate that fails to open is shown only by the results, the pins and equivalence (`tests/gates/README.rst`).
- The power estimate at the clock-tree stage (`make power_estimate`) read the sequential group 1.685 times below the sign-off on release 1.5, so its figures are used only as differences between layouts.
- The mutant draw with seed 7 missed the bar of 26 of 30 at release 1.8 even with every bench counted (21 of 30, 18 by the own bench alone; 17 and 15 of 20), and its survivors were not analysed. Some survivors of seeds 1 to 5 rest on argued reasons or on a measurement on a bench build of our own, not on a proof (`runs/2026-12-26-release-1.8.rst`). No seed other than the default was drawn at release 1.9.
- The own bench's twelve runs took 30.9 to 41.2 s together in four measurements while release 1.9's tests were written, 34.2 s in the `--release` run and 45.7 s in the other sign-off run beside it, against the 40 s that the sign-off asks for and notes when passed (release 1.8: 32.4 s on a nearly idle machine).
- The SRAM models tell a reset or scan cut from a clocked change of A_BIST_EN, and a change of A_ADDR, A_DIN or A_BM during an access from a clocked one, by whether it comes in the time step of an A_CLK edge, so they need a zero-delay simulation, and they start to judge only once A_BIST_EN and both enables are low. The turned board's catch of a restarting divide depends on release 1.7's search and fit lengths (`make turned_selftest` shows it).
- An APB access takes 8 to 10 pclk cycles from release 1.5 (5 to 8 before), because the bridge answers only once its handshake with the core is idle. Without that the locked bench's MBIST sweep failed at 7.142 ns. `doc/interface.rst` states the new length.
- The SCORE_MIN bench's `idle_units` run, which probes the edge sampler's and the fit's start handshakes, runs from make (`make score_bench`, in CI and before sign-off) and not in the sign-off command, because the sign-off's mutant runs flatten the modules that its probes bind into. Its presetn_job and cut_write runs stay an extra bench of the sign-off, and its other runs moved into the own bench at release 1.8.
- The request guard of `fre_regs`, which refuses an APB request raised before a core reset, is reached by no legal stimulus. `tests/guard/fre_guard_tb.sv` drives shorter rst_n pulses, labelled as outside the interface, and reaches the guard for pulses up to 55.5 ns (at every phase up to 19.0 ns, against the 80 ns minimum) at release 1.9. It fails on three removals of the guard (`make guard_bench_selftest`) and runs in CI, before sign-off and as an extra bench of the sign-off. None of its points at release 1.9 is a write answered with PSLVERR and performed. Such a write does occur within the interface, at any rst_n length: a write that the core has already performed, cut by rst_n before the bridge has sampled its response, returns PSLVERR, and `doc/interface.rst` ("Clock crossing") tells software to repeat it.
- The four-state reset check sees a lost SCORE_MIN reset only through the X check of SCORE_MIN's read data, because an unknown score compare takes the passing branch in the RTL.
- The sign-off's `rtl` check compares the routed netlist with the RTL register by register. It rests 861 of 24,207 compare points at release 1.9 (lane accumulator bits) on random runs, which it passes with a note. That is the sign-off's own verdict and is left as it is. The project's own equivalence check proves the placed and the routed netlists equal to the RTL in full in functional mode, and the sign-off's `equiv` check proves the routed netlist equal to the synthesized one.
- The density rules were not run, and the block ships without metal fill. The locked limits hold no density deck, because the chip's fill and its density check cover the block (`doc/integration.rst`).
- The IR drop treats every TopMetal1 pin shape as an ideal supply, so it leaves out the chip's bumps and TopMetal2 grid.
- Two of the 30 mutants of the default draw (12 and 23, at the quarter memory's read requests and pins) are caught only by the pin-level extra bench, which the sign-off counts but leaves out under `signoff run --release`. The own bench catches 27 of 30 and 20 of 20.
- Scan mode passes rst_n and presetn straight to the flops. The sign-off's crossings check takes the tester's steady resets in shift mode on their written reason and does not verify them.
- The register-file changes that the plan allowed for 140 MHz (write enables and bypass selects a cycle early, duplicated read addresses) were built on the side and measured at placement, and are not in the RTL, because the block closes without them (`runs/2026-12-25-trial-140mhz.rst`).

No check of the sign-off fails, so `tb/pending` is empty and there is no `signoff/pending`. `doc/integration.rst` lists every open item with its figure and reason.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fre_top` |
| `model/` | bit-exact reference model, fit microprogram, generators of the sequencer ROM and the test cases |
| `tb/` | self-checking testbench `fre_tb`, the pin probes and checks of its extra sign-off runs, and the SCORE_MIN bench `fre_score_tb` |
| `tests/` | generated test cases, unit benches, the request-guard bench, the scan, four-state, spare-check, SCORE_MIN and ECO-tooling self-tests |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's own file |
| `flow/` | floorplan, pins, power grid, scan, spare-cell, placement, clock-tree (with the early macro clocks), routing and view stages and their settings |
| `scripts/` | floorplan, spare-cell, register-file, equivalence-job, scan-chain and GDS fingerprint scripts |
| `signoff/` | sign-off configuration of the block (`fre`) and the locked limits |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, the sign-off figures and pictures |
| `views/` | the committed pin file and abstract geometry of release 1.0 |
| `eco/` | the ECO tooling on the release's routed database, ordinary or metal-only (`doc/plan.rst`, "ECO procedure"); its tests on the release's own layout are in `tests/eco/` |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with their versions |

## Building and testing

The project needs the installed tools listed in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`, which is the project's sign-off. The IHP SG13G2 PDK is read from `$PDK_ROOT`.

- `make ci` is the test command. It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) at `fre` beside the flow through placement, which is held to the floorplan and scan targets and the area budget, fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro, an open supply pin or a macro or capture register on a port path, and is followed by the spare check, the equivalence check of the placed netlist against the RTL, the scan shift simulation, the four-state reset check, the SCORE_MIN bench, the request-guard bench, the own bench's twelve runs in the four-state simulator, the clock-gate idle rules on the workload, the SRAM models' rule self-test, the workload trace compare, the search unit bench at 7 to 12 lanes, the ECO tools' tap proof and used-spares check on the placed layout, and the early sign-off of the placed DEF. Each own check also runs on a broken input, where it must fail, and so do the GDS fingerprint's compare and mask list. The bench checks run two at a time. It took 16.0 minutes in a clean clone with an empty HOME at db75149 (release 1.9), beside the release runs (25.5 minutes alone at release 1.8's code, `runs/2026-12-26-release-1.8.rst`, "CI"). The twelve-run gate bench, the model compare, the enable changes and the turned board's self-test run before sign-off instead, because they take about 20 minutes together.
- `make bench` runs the testbench alone, in Verilator as the sign-off runs it, and `make bench_sim` runs each of its twelve runs in the four-state simulator.
- `make model_compare` runs every run of the testbench with the kit's SRAM models and the project's own models (`tb/models`) side by side and requires equal read data at every clk cycle, in Verilator and in the simulator. `make model_compare_selftest` sees it fail on one changed read bit, and `make model_rules_selftest` sees each break of the A_BIST_EN rule fail in a model.
- `make workload_trace` dumps the input pins of `+test=workload` in the simulator and requires them equal, at every change, to those of release 1.7's bench (67525dc), and `make workload_trace_selftest` sees the compare fail on one changed value.
- `make place` runs synthesis to detailed placement, the spare cells' stage included. Each stage saves a database under `build/flow/` and is redone only when the content of its inputs changes.
- `make signoff` rebuilds the layout to GDS and the views, writes the GDS fingerprint, runs the project's own checks (floorplan and scan targets, routed area budget, register-file distance, macro port paths, the spare check on the routed layout, the equivalence proof of the routed netlist, scan shift simulation, four-state reset check, SCORE_MIN bench, the clock-gate idle bench over the twelve runs with its enable changes, the own bench in the simulator, the model compare, the workload trace, and the ECO tools' tap proof and used-spares check on the routed layout) and then the whole sign-off command at `fre`. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. For release 1.9 the layout was built from an empty build folder first (about 10 minutes), and then its own checks (39 minutes) and its sign-off run (80 minutes) ran side by side, beside `signoff run --release` and a CI run on the same machine (159 minutes in one go at 805b282).
- `make timing_classes` sorts every endpoint within 1.5 ns of failing at placement, after the clock tree and after routing by class, and `make unit_area` gives the routed cells and area by unit. `build/flow/macro_clocks.rpt` gives each macro's early clock.
- `make spare_check` and `make spare_check_routed` check the spare groups of the placed and the routed layout, and `make spare_check_selftest` sees the check fail on eight broken layouts, among them a removed group that breaks the 200 um or 120 um bound, a clk group without the flops that a register needs and a layout without pclk spare flops.
- `make score_bench` runs the SCORE_MIN bench in Verilator and in the simulator, and `make score_bench_selftest` sees each of its runs fail on a copy of the RTL with one line changed.
- `make ECO=NAME eco_gds` and its companions build an ECO from `eco/NAME/` on the release's routed database, ordinary or metal-only, and `make fingerprint` prints the GDS fingerprint that a metal-only ECO must keep (`doc/plan.rst`, "ECO procedure"). `make tap_proof_routed`, `spare_used_routed` and their self-tests try the tap proof and the used-spares check on the release's own layout (`tests/eco/`). Release 1.4's ECO 2 is built from its own commit, 08303d9.
- `make guard_bench` runs the request-guard bench, and `make guard_bench_selftest` sees it fail on three removals of the guard.
- `make views` writes the hand-off views (GDS, LEF, slow and fast Liberty and SPEF, netlists with and without supply pins, SDC of each mode and the pin file) into `build/views/` and checks them against the routed design. `make views_selftest` and `make equiv_routed_selftest` show those checks failing on broken inputs. See `doc/integration.rst`.
- `make pace_selftest` runs the pin-level workload on a copy of the RTL whose score unit falls behind the correlator, and passes only when the bench fails on the spacing of the coarse passes. It runs outside CI.
- `make search_lanes` runs the search cluster's unit bench at every lane count from 7 to 12, where every score must match the model with no coarse-pass stall, and `make search_lanes_selftest` sees it fail on a slowed score unit.
- `make fetch_selftest` runs the pin-level workload on a copy of the RTL whose fine passes read the region banks at every fetch step, and passes only when the bench fails on a fine-pass bank read. It runs outside CI.
- `make turned_selftest` runs the testbench's turned-board run (`+test=resets,reset_access,turned`) through the sign-off's bench check on two copies of the RTL, one whose fit divider restarts after a core reset cut its radius divide and one whose fit register entry 28 takes the MAC's port while it is idle, and passes only when each fails with its expected first error. It runs before sign-off, not in CI (`runs/2026-12-26-mutant-stimulus.rst`).
- `make gate_bench` runs all twelve runs of the testbench with an idle rule bound to each of the 120 clock gates and writes each gate's idle and busy edges per run, and `make gate_bench_selftest` forces each gate's enable high in the same build (`+gate_force=NAME`) and sees its rule fail. `make gate_enable_changes` widens each gate's enable by one term in a test copy of the RTL, selected at run time, and requires that gate's rule to fail (`tests/gates/README.rst`). `make bench_testing` runs the simulator's bench runs, the model compare, the enable changes and the self-tests of the moved and new runs, before sign-off.
- `make duty` measures each unit's work and each clock gate's enable over the workload's job window, `make power_breakdown` splits a sign-off run's power by group and unit, and `make clock_report` and `make power_estimate` give the clk tree's cells, latency and power and an estimate of the block's power at the clock-tree stage with the measured duties. They run outside CI.
- `make layout_reports` gives the figures of the run records: `make hold_report` traces every hold cell to the path that it pads and groups them by units, endpoint, mode, corner and clock arrivals, `make overflow_report` gives the global-route edges over the adjusted capacity by layer, area and tile with the nets on the worst of them and a map, and `make clock_report` and `make timing_classes` as above. Each report has a self-test that runs before sign-off. `SITE_MOVE="INSTANCE SITES"` moves one cell by whole sites before placement repair, for measuring the flow's spread.
- `make pictures` renews the pictures under `runs/`.

Only a SIGNOFF PASS of `make signoff` signs the block off.
