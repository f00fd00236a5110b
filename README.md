# Boxthorn-FRE

Boxthorn-FRE is the fiducial registration engine of the placement machine's board-camera ASIC. It takes 128 x 128 regions of interest from the frame-buffer block on a 64-bit pixel stream, finds each fiducial by normalised correlation against one of four stored templates, refines the peak to 1/256 pixel, samples 64 radial rays for the fiducial's edge and fits a circle to them. After the last region of a board it returns the scaled rigid or least-squares affine board transform. It is one flat block in IHP SG13G2 with seven SRAM macros, clocked at 120 MHz at the slow corner.

![routed block](runs/routed.png)

The picture shows the routed block: macro rows S, M and T, the court between rows S and M, and the fit cluster in the north-east. `runs/placed.png` and `runs/congestion.png` show the placement and the routing density, and `runs/eco1_cells.png` where release 1.2's ECO put its new cells (red) beside u_regs (blue) and u_ctrl (green).

## Status

| release | commit | what changed | cells | power | setup, hold | run |
|---|---|---|---|---|---|---|
| 1.2 | 94b1381 | SCORE_MIN register and score failure, a functional ECO on release 1.1's routed database | 57,235 (714 added, 337 removed) | 38.94 mW | +0.185 ns, +0.109 ns | `runs/2026-12-24-release-1.2.rst` |
| 1.1 | 4d20c07 | score unit at the rate of LANES, designed scan_en tree, fit region at 40%, same outline, pins and abstract | 57,050 | 38.81 mW | +0.453 ns, +0.110 ns | `runs/2026-12-24-release-1.1.rst` |
| 1.0 | f6c3e99 | first signed-off block | 58,853 | 40.74 mW | +0.526 ns, +0.117 ns | `runs/2026-12-24-release.rst` |

**Release 1.2** is commit 94b1381, the shipped design. It adds the SCORE_MIN register and its failure rule (`doc/interface.rst`) to release 1.1 as a functional ECO: release 1.1's RTL, testbench and flow stay as they are and still rebuild its database byte for byte, and the change is a set of patches in `eco/eco1/`, which `make` applies to a copy, and an ECO script on that database (`doc/plan.rst`, "ECO 1: SCORE_MIN"). At that commit a from-empty `make signoff SIGNOFF_ARGS=--record`, in a new clone with an empty build folder, rebuilt release 1.1 and then the ECO, passed the project's own checks on both layouts and gave **SIGNOFF PASS** for `fre` (release 1.1) and for `fre_eco1` (release 1.2) in 63 minutes. Under `--record` the sign-off's record check does not apply: the run wrote release 1.2's figures into `runs/signoff.csv`, and release 1.1's came out equal to those recorded before. The targets below are release 1.2's figures from that run unless the last column names another source. Ports, outline, pin file and abstract are release 1.0's, and the frozen check held every cell of release 1.1 in place.

**Release 1.1** is commit 4d20c07. At that commit a from-empty `make signoff`, in a new clone with an empty build folder, rebuilt synthesis to GDS and the hand-off views, passed the project's own checks and gave **SIGNOFF PASS** with every figure held to `runs/signoff.csv`, and the view checks of `make views` passed on the same build. `signoff run --release` on that build also gave SIGNOFF PASS. Release 1.1's figures are in `runs/2026-12-24-release-1.1.rst`. Release 1.0 stays buildable from f6c3e99, and its records stay in `runs/`.

Release 1.1 keeps release 1.0's outline, pin file, supply pins and macro places, because the frame-buffer block and the chip floorplan were built against them. The sign-off holds the pin file and the abstract's outline, pins and obstructions equal to the committed copies of release 1.0's (`views/`). The score unit now takes a position every 10 cycles at seven lanes instead of 5 (`runs/2026-12-24-score-unit.rst`), the flow builds the scan_en tree by location and keeps it out of repair (`runs/2026-12-24-scan-enable-tree.rst`), and the freed area lowers the fit cluster's density (`runs/2026-12-24-release-1.1-layout.rst`). The score unit is the only RTL changed since release 1.0's freeze, for the reasons in those records and in rows A1 to A5 of `doc/design_review.rst`.

| target | specification | measured | source |
|---|---|---|---|
| cycles from a region's first beat to its fiducial beat | at most 20,000 (budget 17,843) | 17,142 | bench workload, sign-off goal |
| coarse passes of a search | exactly 72 cycles apart at seven lanes | every pair in the +pins runs (396 in test=workload) | `tb/fre_pace.sv` |
| core clock at the slow corner, OCV 5% | 8.333 ns | setup slack +0.185 ns (release 1.1: +0.453 ns) | sign-off |
| hold at the slow, typical and fast corners | met | hold slack +0.109 ns, also in shift at the fast corner | sign-off |
| APB clock, scan shift | 20 ns, 40 ns | met in both modes, scan_en timed as a tester input in shift | sign-off |
| die outline, fixed at release 1.0 | 3,494,000 to 3,497,000 um² | 3,495,361 um² (2,364.96 x 1,477.98 um) | sign-off goal, floorplan check |
| die aspect (width / height) | 1.59 to 1.61 | 1.6001 | sign-off goal |
| utilisation at the outline | at most the 52.1% that fixed it | 51.6% synthesized with release 1.1 (54.2% routed) | floorplan check, sign-off |
| size | planned 33,000 cells, at most 66,000 | 57,235 cells at LANES = 7 (the patched RTL resynthesized) | sign-off |
| power, typical corner, workload | estimate | 38.94 mW | sign-off |
| static IR drop per rail | at most 3% | VDD 0.076%, VSS 0.060% | sign-off |
| register-file read and bypass | one cycle, address register to operand register | one cycle, every endpoint meets setup | sign-off |
| register file within 450 um of its operand flops | every entry flop | 322.5 um at worst, routed | `scripts/check_regfile_distance.py` |
| scan chains, clk chains balanced within 10% | 8 chains | 6 x 1,051 to 1,052 and 1 x 1,067 on clk, 90 on pclk, all shift | `make eco1_checks` |
| scan_en tree | kept out of repair, hold met by its own delay | 1,091 buffers, 5 to 6 levels, 6.0 ns at slow, hold +0.66 ns at fast | `make scan_enable_report` |
| results bit-exact to the model | every beat | every beat of 12 bench runs, on the RTL and the synthesized and routed netlists | sign-off bench and gate simulation |
| routed netlist equal to the RTL | proved | proved in functional mode, every register and output, the ECO's routed netlist against the patched RTL | `make eco1_checks` |
| coverage of lines and branches | at least 90% | 99.3% lines, 98.8% branches | sign-off |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (27 and 18 by the design's own bench alone) | sign-off |
| DRC and LVS | clean | clean (main and extra rules; SRAMs are the kit's black boxes) | sign-off |
| hand-off views | agree with sign-off | every port within 1.9 ps of the routed design at both corners (tolerance 10 ps) | `make eco1_views` |
| ECO frozen to release 1.1 | ports, pins, outline, placement and clock tree kept | 0 cells of release 1.1 moved; 714 added, 337 removed by name, 1,780 nets rerouted | sign-off frozen check and goals |

The block is flat, so there is no flat timing across a hierarchy to check. The SDC sets no clock-path slew limit, so no own clock-slew measurement is needed. The sign-off's clocks check reads 66 ps at the clock pins against its 150 ps.

### Open

- Release 1.2's ECO added 714 cells and removed 337, against the plan's 80 to 120 for the new logic, because it copies the whole fan-in cones of the 44 registers that the change reaches, the read-data multiplexer of bits 15:0 among them. Its goals in `signoff/fre_eco1.toml` bound that size, and no cell of release 1.1 moved.
- Release 1.2's bench checks the result beats, status and transform after a score failure, but not that the edge sampler and the fit stay idle for the failed fiducial. Its presetn test of SCORE_MIN runs with the core idle, and no reset in its sweep cuts a SCORE_MIN write. Its four-state reset check holds every control output known with the new flops in the design, but does not drive a job to the end of a search, where SCORE_MIN is read. The floorplan check reads the ECO's routed DEF, without the fit cluster's fences, which exist only before the clock tree (`runs/2026-12-24-release-1.2.rst`).
- The sign-off's `rtl` check compares the routed netlist with the RTL, register by register. It proves 6,602 of 7,449 registers and rests 847 of 24,123 compare points (lane accumulator bits) on 64 random runs of 20,000 cycles, which it passes with a note. That is the sign-off's own verdict and is left as it is. The project's own equivalence check proves the placed and the routed netlists equal to the RTL in full in functional mode, and the sign-off's `equiv` check proves the routed netlist equal to the synthesized one.
- The density rules were not run, and the block ships without metal fill. The locked limits hold no density deck, because the chip's fill and its density check cover the block (`doc/integration.rst`).
- The IR drop treats every TopMetal1 pin shape as an ideal supply, so it leaves out the chip's bumps and TopMetal2 grid.
- Three of the release run's 30 mutants (two of the 20 in control) are caught only by the pin-level bench, which the sign-off counts but leaves out under `signoff run --release`. The design's own bench catches 27 of 30 and 18 of 20, above the bars.
- Scan mode passes rst_n and presetn straight to the flops. The sign-off's crossings check takes the tester's steady resets in shift mode on their written reason and does not verify them.
- The score unit fell from 9,891 to 7,900 cells, not by half, because its flops, peak search, normaliser and operand multiplexers serve every interval.
- The scan_en tree has five levels, not the three first planned, because the Liberty's fanout limit of 8 binds its leaves. Its routed wire is longer than the network that repair built, and the block's wire grew by 2.3%.

No check fails, so `tb/pending` is empty and there is no `signoff/pending`. `doc/integration.rst` lists every open item with its figure and reason.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fre_top` |
| `model/` | bit-exact reference model, fit microprogram, generators of the sequencer ROM and the test cases |
| `tb/` | self-checking testbench `fre_tb` (frozen at release 1.0), and the pin probes and checks of its extra sign-off runs |
| `tests/` | generated test cases, unit benches |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's own file |
| `flow/` | floorplan, pins, power grid, scan, placement stages and their settings |
| `scripts/` | floorplan, register-file, equivalence-job and scan-chain scripts |
| `signoff/` | sign-off configurations of release 1.1 (`fre`) and release 1.2 (`fre_eco1`) and the locked limits |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, the sign-off figures and pictures |
| `views/` | the committed pin file and abstract geometry of release 1.0 |
| `eco/eco1/` | release 1.2: patches of the RTL, model, cases and testbench, the patched design description, and the ECO's scripts |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with their versions |

## Building and testing

The project needs the installed tools listed in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`, which is the project's sign-off. The IHP SG13G2 PDK is read from `$PDK_ROOT`.

- `make ci` is the test command. It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) of release 1.1 and of the patched release 1.2 (`fre_eco1`), beside the flow through placement, which is held to the floorplan and scan targets, fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an open supply pin, and is followed by the equivalence check of the placed netlist against the RTL, the scan shift simulation, the four-state reset check, the search unit bench at 7 to 12 lanes, the early sign-off of the placed DEF and that of release 1.2's synthesized netlist. Each own check also runs on a broken input, where it must fail. It took 11 minutes in a clean clone with an empty HOME.
- `make bench` runs the testbench alone.
- `make place` runs synthesis to detailed placement. Each stage saves a database under `build/flow/` and is redone only when the content of its inputs changes.
- `make signoff` rebuilds release 1.1's layout to GDS and its hand-off views, then release 1.2's ECO on that database and its views, runs the project's own checks on both layouts (floorplan and scan targets, register-file distance, the equivalence proof of the routed netlist, scan shift simulation, four-state reset check) and the ECO's (its register set, the frozen except list and their self-tests), and then the whole sign-off command for `fre` and `fre_eco1` side by side. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From an empty build folder it took 63 minutes, most of it in the sign-off's DRC.
- `make eco1_gds` builds release 1.2: it applies the patches of `eco/eco1/` to a copy in `build/eco1/src` (and stops if one does not apply exactly), synthesizes it with the unchanged script, finds the ECO's registers by equivalence runs, copies their cones into release 1.1's routed database and routes the change (stages `1_edit`, `2_routed` and `route/final` under `build/eco1/`). `make eco1_views` writes release 1.2's hand-off views into `build/eco1/views/`, and `make eco1_checks` runs the project's own checks on its layout.
- `make views` writes the hand-off views (GDS, LEF, slow and fast Liberty and SPEF, netlists with and without supply pins, SDC of each mode and the pin file) into `build/views/` and checks them against the routed design. `make views_selftest` and `make equiv_routed_selftest` show those checks failing on broken inputs. See `doc/integration.rst`.
- `make pace_selftest` runs the pin-level workload on a copy of the RTL whose score unit falls behind the correlator, and passes only when the bench fails on the spacing of the coarse passes. It runs outside CI.
- `make search_lanes` runs the search cluster's unit bench at every lane count from 7 to 12, where every score must match the model with no coarse-pass stall, and `make search_lanes_selftest` sees it fail on a slowed score unit.
- `make fetch_selftest` runs the pin-level workload on a copy of the RTL whose fine passes read the region banks at every fetch step, and passes only when the bench fails on a fine-pass bank read. It runs outside CI.

Only a SIGNOFF PASS of `make signoff` signs the block off.
