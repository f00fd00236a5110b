# Boxthorn-FRE

Boxthorn-FRE is the fiducial registration engine of the placement machine's board-camera ASIC. It takes 128 x 128 regions of interest from the frame-buffer block on a 64-bit pixel stream, finds each fiducial by normalised correlation against one of four stored templates, refines the peak to 1/256 pixel, samples 64 radial rays for the fiducial's edge and fits a circle to them. After the last region of a board it returns the scaled rigid or least-squares affine board transform. It is one flat block in IHP SG13G2 with seven SRAM macros, clocked at 120 MHz at the slow corner.

![routed block](runs/routed.png)

The picture shows the routed block: macro rows S, M and T, the court between rows S and M, and the fit cluster in the north-east. `runs/placed.png` and `runs/congestion.png` show the placement and the routing density.

## Status

`make signoff` gave **SIGNOFF PASS** at d910a93, with the project's own checks passing on the same layout, and again at ff2966d, where the recorded figures were held to `runs/signoff.csv` as well (`runs/2026-12-24-signoff.rst`). The block is signed off at the specification's targets, and the hand-off views are built by `make views`.

The RTL is frozen at 2842975. A later RTL change needs a reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| cycles from a region's first beat to its fiducial beat | at most 20,000 | 17,093 | bench workload |
| core clock at the slow corner, OCV 5% | 8.333 ns | setup slack +0.276 ns | sign-off |
| hold at the slow, typical and fast corners | met | hold slack +0.117 ns | sign-off |
| APB clock, scan shift | 20 ns, 40 ns | met in both modes | sign-off |
| die aspect (width / height) | 1.59 to 1.61 | 1.6001 (2,364.96 x 1,477.98 um) | sign-off |
| utilisation at the outline | 52% | 52.1% (55% after the clock tree and repair) | floorplan |
| size | planned 33,000 cells, at most 66,000 | 58,860 cells at LANES = 7 (planned size corrected to about 59,000) | synthesis |
| static IR drop per rail | at most 3% | 0.098% | sign-off |
| register-file read and bypass | one cycle, address register to operand register | one cycle, every endpoint meets setup | sign-off |
| register file within 450 um of its operand flops | every entry flop | 319.1 um at worst, routed | `scripts/check_regfile_distance.py` |
| scan chains, clk chains balanced within 10% | 8 chains | 7 x 1,053 on clk, 90 on pclk, all shift | `make scan_sim` |
| results bit-exact to the model | every beat | every beat of 10 bench runs, RTL and netlists | sign-off bench and gate simulation |
| coverage of lines and branches | at least 90% | 99.3% lines, 98.7% branches | sign-off |
| mutants caught | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | sign-off |
| DRC and LVS | clean | clean (main and extra rules; SRAMs are the kit's black boxes) | sign-off |

The block is flat, so there is no flat timing across a hierarchy to check. The SDC sets no clock-path slew limit, so no own clock-slew measurement is needed; the sign-off's clocks check reads 65 ps at the clock pins against its 150 ps.

The figures come from the whole sign-off run at d910a93 (`runs/2026-12-24-signoff.rst`), except the size, which synthesis reports, and the two own checks named in the table. The IR drop treats every TopMetal1 pin shape as an ideal supply, so it leaves out the chip's own grid.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fre_top` |
| `model/` | bit-exact reference model, fit microprogram, generators of the sequencer ROM and the test cases |
| `tb/` | self-checking testbench `fre_tb`, and the pin probes of its extra sign-off runs |
| `tests/` | generated test cases, unit benches |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's own file |
| `flow/` | floorplan, pins, power grid, scan, placement stages and their settings |
| `scripts/` | floorplan, register-file, equivalence-job and scan-chain scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs, a record of each run that decided something, the sign-off figures and pictures |
| `views/` | the committed pin file |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with their versions |

## Building and testing

The project needs the installed tools listed in `tools/README.rst`, OpenROAD, Verilator, Python 3 and the sign-off command `signoff`, which is the project's sign-off. The IHP SG13G2 PDK is read from `$PDK_ROOT`.

- `make ci` is the test command. It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) beside the flow through placement, which is held to the floorplan and scan targets, fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an open supply pin, and is followed by the equivalence check of the placed netlist against the RTL, the scan shift simulation, the four-state reset check and the early sign-off of the placed DEF. Each own check also runs on a broken input, where it must fail.
- `make bench` runs the testbench alone.
- `make place` runs synthesis to detailed placement. Each stage saves a database under `build/flow/` and is redone only when the content of its inputs changes.
- `make signoff` rebuilds the layout to GDS and the hand-off views, runs the project's own checks (floorplan and scan targets, register-file distance, scan shift simulation, four-state reset check) and then the whole sign-off command. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
- `make views` writes the hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC and the pin file) into `build/views/`. See `doc/integration.rst`.

Only a SIGNOFF PASS of `make signoff` signs the block off. No item is open, so `tb/pending` is empty and there is no `signoff/pending`.
