# Boxthorn-FRE

Boxthorn-FRE is the fiducial registration engine of the placement machine's board-camera ASIC. It takes 128 x 128 regions of interest from the frame-buffer block on a 64-bit pixel stream, finds each fiducial by normalised correlation against one of four stored templates, refines the peak to 1/256 pixel, samples 64 radial rays for the fiducial's edge and fits a circle to them. After the last region of a board it returns the scaled rigid or least-squares affine board transform. It is one flat block in IHP SG13G2 with seven SRAM macros, clocked at 120 MHz at the slow corner.

![routed block](runs/routed.png)

The picture shows the routed block: macro rows S, M and T, the court between rows S and M, and the fit cluster in the north-east. `runs/placed.png` and `runs/congestion.png` show the placement and the routing density.

## Status

| release | commit | what changed | cells | power | setup, hold | run |
|---|---|---|---|---|---|---|
| 1.1 | 4d20c07 | score unit at the rate of LANES, designed scan_en tree, fit region at 40%, same outline, pins and abstract | 57,050 | 38.81 mW | +0.453 ns, +0.110 ns | `runs/2026-12-24-release-1.1.rst` |
| 1.0 | f6c3e99 | first signed-off block | 58,853 | 40.74 mW | +0.526 ns, +0.117 ns | `runs/2026-12-24-release.rst` |

**Release 1.1** is commit 4d20c07. At that commit a from-empty `make signoff`, in a new clone with an empty build folder, rebuilt synthesis to GDS and the hand-off views, passed the project's own checks and gave **SIGNOFF PASS** with every figure held to `runs/signoff.csv`, and the view checks of `make views` passed on the same build. `signoff run --release` on that build also gave SIGNOFF PASS. Every figure below comes from that run unless the last column names another source. Release 1.0 stays buildable from f6c3e99, and its records stay in `runs/`.

Release 1.1 keeps release 1.0's outline, pin file, supply pins and macro places, because the frame-buffer block and the chip floorplan were built against them. The sign-off holds the pin file and the abstract's outline, pins and obstructions equal to the committed copies of release 1.0's (`views/`). The score unit now takes a position every 10 cycles at seven lanes instead of 5 (`runs/2026-12-24-score-unit.rst`), the flow builds the scan_en tree by location and keeps it out of repair (`runs/2026-12-24-scan-enable-tree.rst`), and the freed area lowers the fit cluster's density (`runs/2026-12-24-release-1.1-layout.rst`). The score unit is the only RTL changed since release 1.0's freeze, for the reasons in those records and in rows A1 to A5 of `doc/design_review.rst`.

| target | specification | measured | source |
|---|---|---|---|
| cycles from a region's first beat to its fiducial beat | at most 20,000 (budget 17,843) | 17,142 | bench workload, sign-off goal |
| coarse passes of a search | exactly 72 cycles apart at seven lanes | every pair in the +pins runs (396 in test=workload) | `tb/fre_pace.sv` |
| core clock at the slow corner, OCV 5% | 8.333 ns | setup slack +0.453 ns | sign-off |
| hold at the slow, typical and fast corners | met | hold slack +0.110 ns | sign-off |
| APB clock, scan shift | 20 ns, 40 ns | met in both modes, scan_en timed as a tester input in shift | sign-off |
| die outline, fixed at release 1.0 | 3,494,000 to 3,497,000 um² | 3,495,361 um² (2,364.96 x 1,477.98 um) | sign-off goal, floorplan check |
| die aspect (width / height) | 1.59 to 1.61 | 1.6001 | sign-off goal |
| utilisation at the outline | at most the 52.1% that fixed it | 51.6% (54.1% routed) | floorplan check, sign-off |
| size | planned 33,000 cells, at most 66,000 | 57,050 cells at LANES = 7 | sign-off |
| power, typical corner, workload | estimate | 38.81 mW | sign-off |
| static IR drop per rail | at most 3% | VDD 0.076%, VSS 0.060% | sign-off |
| register-file read and bypass | one cycle, address register to operand register | one cycle, every endpoint meets setup | sign-off |
| register file within 450 um of its operand flops | every entry flop | 322.5 um at worst, routed | `scripts/check_regfile_distance.py` |
| scan chains, clk chains balanced within 10% | 8 chains | 7 x 1,051 to 1,052 on clk, 90 on pclk, all shift | `make scan_sim` |
| scan_en tree | kept out of repair, hold met by its own delay | 1,091 buffers, 5 to 6 levels, 6.0 ns at slow, hold +0.66 ns at fast | `make scan_enable_report` |
| results bit-exact to the model | every beat | every beat of 11 bench runs, on the RTL and the synthesized and routed netlists | sign-off bench and gate simulation |
| routed netlist equal to the RTL | proved | proved in functional mode, every register and output | `make equiv_routed` |
| coverage of lines and branches | at least 90% | 99.3% lines, 98.8% branches | sign-off |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (27 and 18 by the design's own bench alone) | sign-off |
| DRC and LVS | clean | clean (main and extra rules; SRAMs are the kit's black boxes) | sign-off |
| hand-off views | agree with sign-off | every port within 2.0 ps of the routed design at both corners (tolerance 10 ps) | `make views` |

The block is flat, so there is no flat timing across a hierarchy to check. The SDC sets no clock-path slew limit, so no own clock-slew measurement is needed. The sign-off's clocks check reads 66 ps at the clock pins against its 150 ps.

### Open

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, the sign-off figures and pictures |
| `views/` | the committed pin file and abstract geometry of release 1.0 |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with their versions |

## Building and testing

The project needs the installed tools listed in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`, which is the project's sign-off. The IHP SG13G2 PDK is read from `$PDK_ROOT`.

- `make ci` is the test command. It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) beside the flow through placement, which is held to the floorplan and scan targets, fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an open supply pin, and is followed by the equivalence check of the placed netlist against the RTL, the scan shift simulation, the four-state reset check, the search unit bench at 7 to 12 lanes and the early sign-off of the placed DEF. Each own check also runs on a broken input, where it must fail. It takes about 5 minutes.
- `make bench` runs the testbench alone.
- `make place` runs synthesis to detailed placement. Each stage saves a database under `build/flow/` and is redone only when the content of its inputs changes.
- `make signoff` rebuilds the layout to GDS and the hand-off views, runs the project's own checks (floorplan and scan targets, register-file distance, the equivalence proof of the routed netlist, scan shift simulation, four-state reset check) and then the whole sign-off command. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. From an empty build folder it takes about 42 minutes, most of it in the sign-off's DRC.
- `make views` writes the hand-off views (GDS, LEF, slow and fast Liberty and SPEF, netlists with and without supply pins, SDC of each mode and the pin file) into `build/views/` and checks them against the routed design. `make views_selftest` and `make equiv_routed_selftest` show those checks failing on broken inputs. See `doc/integration.rst`.
- `make pace_selftest` runs the pin-level workload on a copy of the RTL whose score unit falls behind the correlator, and passes only when the bench fails on the spacing of the coarse passes. It runs outside CI.
- `make search_lanes` runs the search cluster's unit bench at every lane count from 7 to 12, where every score must match the model with no coarse-pass stall, and `make search_lanes_selftest` sees it fail on a slowed score unit.
- `make fetch_selftest` runs the pin-level workload on a copy of the RTL whose fine passes read the region banks at every fetch step, and passes only when the bench fails on a fine-pass bank read. It runs outside CI.

Only a SIGNOFF PASS of `make signoff` signs the block off.
