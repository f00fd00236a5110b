# Boxthorn-FRE

Boxthorn-FRE is the fiducial registration engine of the placement machine's board-camera ASIC. It takes 128 x 128 regions of interest from the frame-buffer block on a 64-bit pixel stream, finds each fiducial by normalised correlation against one of four stored templates, refines the peak to 1/256 pixel, samples 64 radial rays for the fiducial's edge and fits a circle to them. After the last region of a board it returns the scaled rigid or least-squares affine board transform. It is one flat block in IHP SG13G2 with seven SRAM macros, clocked at 120 MHz at the slow corner.

![placed block](runs/placed.png)

The picture shows the placed block (`make place`): macro rows S, M and T, the court between rows S and M, and the fit cluster's register-file columns in the north-east.

## Status

The block is **not signed off**. The RTL, the testbench and the flow through detailed placement are complete. Clock trees, routing, GDS and the whole sign-off run are the next work. The RTL is not frozen yet.

| target | specification | measured | run |
|---|---|---|---|
| cycles from a region's first beat to its fiducial beat | at most 20,000 | 17,093 | bench workload at 2842975 |
| core clock at the slow corner | 8.333 ns | placed, ideal clocks: WNS 0.00 ns, worst slack +0.46 ns | placement at 2842975 |
| die aspect (width / height) | 1.59 to 1.61 | 1.6001 (2,364.96 x 1,477.98 um) | placement at 2842975 |
| utilisation at the outline | 52% | 52.1% | placement at 2842975 |
| size | about 33,000 cells, at most 66,000 | 58,860 cells at LANES = 7 | synthesis at 2842975 |
| register file within 450 um of its operand flops | every entry flop | 316.4 um at worst | placement at 2842975 |
| scan chains, clk chains balanced within 10% | 8 chains | 7 x 1,053 on clk, 90 on pclk | placement at 2842975 |
| results bit-exact to the model | every beat | 10 bench runs pass | bench at 2842975 |
| coverage of lines and branches | at least 90% | 99.3% lines, 98.7% branches | sign-off function checks at 4fe4285 |
| setup and hold with parasitics, static IR drop, DRC, LVS | sign-off | not run yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `fre_top` |
| `model/` | bit-exact reference model, fit microprogram, generators of the sequencer ROM and the test cases |
| `tb/` | self-checking testbench `fre_tb` |
| `tests/` | generated test cases, unit benches |
| `constraints/` | SDC for the functional and scan-shift modes, and the flow's own file |
| `flow/` | floorplan, pins, power grid, scan, placement stages and their settings |
| `scripts/` | floorplan and register-file checks on the placed design |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with their versions |

## Building and testing

The project needs the installed tools listed in `tools/README.rst`, OpenROAD, Verilator, Python 3 and the sign-off command `signoff`, which is the project's sign-off. The IHP SG13G2 PDK is read from `$PDK_ROOT`.

- `make ci` is the test command. It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) beside the flow through placement with its floorplan checks and the early sign-off of the placed DEF.
- `make bench` runs the testbench alone.
- `make place` runs synthesis to detailed placement. Each stage saves a database under `build/flow/` and is redone only when the content of its inputs changes.
- `make signoff` runs the whole sign-off command.

Only a SIGNOFF PASS of `make signoff` signs the block off. Items that are not met yet are listed in `signoff/pending` and `tb/pending`.
