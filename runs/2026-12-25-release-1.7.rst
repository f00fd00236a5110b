Release 1.7 sign-off run
========================

Release 1.7 is commit 67525dc. It keeps release 1.6's function, RTL, clock, ports, outline, pin file, supply pins, macro places and abstract, and traces four figures of release 1.6's layout to their causes (``runs/2026-12-25-layout-figures-1.6.rst``, trials in ``runs/2026-12-25-layout-trials-1.7.rst``). At that commit a from-empty ``make signoff SIGNOFF_ARGS=--record`` ran in a new clone beside the locked limits, with its build folder empty, and took 113 minutes (exit 0) beside other runs on the same machine. It rebuilt synthesis to GDS and the views, passed every own check and ended::

   SIGNOFF PASS fre: 30 passed; not applicable: frozen, levels, faults, record
   figures: bench_job_start_ns=1.3155e+05 bench_job_end_ns=6.2388e+05 bench_region_cycles=17142 synth_cells=56373 die_area_um2=3.4954e+06 core_area_um2=3.4124e+06 cell_area_um2=1.073e+06 wire_length_um=5.0936e+06 power_mw=27.422 period_ns=7.142 setup_slack_ns=0.33162 hold_slack_ns=0.1031 timed_endpoints=42553 exceptions=23 excepted_endpoints=20154 max_delays_ns=67.142 die_aspect=1.6001

Then ``signoff run signoff/fre.toml --release -j 8 --out build/signoff/release`` ran on the same build, reading the ``runs/signoff.csv`` that the first run had written::

   SIGNOFF PASS fre: 31 passed; not applicable: frozen, levels, faults
   figures: bench_job_start_ns=1.3155e+05 bench_job_end_ns=6.2388e+05 bench_region_cycles=17142 synth_cells=56373 die_area_um2=3.4954e+06 core_area_um2=3.4124e+06 cell_area_um2=1.073e+06 wire_length_um=5.0936e+06 power_mw=27.422 period_ns=7.142 setup_slack_ns=0.33162 hold_slack_ns=0.1031 timed_endpoints=42553 exceptions=23 excepted_endpoints=20154 max_delays_ns=67.142 die_aspect=1.6001

It took 32 minutes. Under the release bars the coverage counts the design's own bench alone (99.3% of lines, 98.7% of branches), the mutants likewise (27 of 30 and 19 of 20 in the default draw, against 26 and 14), and the record check holds the figures within 2% of ``runs/signoff.csv``; every check passed. For comparison, ``signoff run --release`` on release 1.6's own build at f16a5bb, run before any change, passed 30 checks and failed only ``record``, because f16a5bb's ``runs/signoff.csv`` still held release 1.5's figures (power 29.524 against 46.709 mW recorded), which the commit after it renewed.

The pictures of the run are ``runs/routed.png`` (the routed block), ``runs/placed.png``, ``runs/congestion.png``, ``runs/spares.png`` (the spare groups, red on clk and purple on pclk) and ``runs/overflow.png``.

The synthesized netlist is release 1.6's: the RTL, the synthesis script and its constraints are unchanged, and the sign-off counts 56,373 cells in both. The RTL, the testbenches, the cases and the design description are byte-equal to f16a5bb's.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
     - release 1.7
     - target
   * - gcell edges over the adjusted capacity after global route
     - 90
     - 834
     - 127 (trials 127 to 393), none over the tracks
     - at most 90: missed, listed open
   * - hold-fix cells
     - 5,688 um²
     - 11,739 um²
     - 4,583 um² (508 cells)
     - at most 5,688 um² with the 0.1 ns margin: met
   * - minimum register clock latency after routing, slow
     - not reported
     - 0.126 ns read (an antenna diode), 1.829 ns for registers
     - 1.914 ns; seven macro test clock pins listed apart
     - the pin named: met
   * - spare flops, clk / pclk
     - 94
     - 310
     - 104 / 6, in 55 of 169 groups
     - per-domain bounds: met (worst 178.4 um of 200 um clk in the dense units, 178.5 um of 200 um pclk)
   * - workload power
     - 46.71 mW
     - 29.52 mW
     - 27.42 mW
     - at most 29.52 mW less the spare rows' saving of 1.72 mW, that is 27.80 mW: met
   * - the block outside the spare rows
     - -
     - 26.63 mW
     - 26.26 mW
     - at most 26.63 mW: met
   * - setup / hold at sign-off
     - +0.162 / +0.098 ns
     - +0.287 / +0.106 ns
     - +0.332 / +0.103 ns
     - met at 7.142 ns in both modes
   * - area, synthesized / routed
     - - / 54.946%
     - 52.676% / 55.778%
     - 52.348% / 55.713%
     - at most 56% / 59%: met
   * - IR drop, VDD / VSS
     - 0.09% / 0.08%
     - 0.07% / 0.04%
     - 0.06% / 0.04%
     - at most 3%: met
   * - clk chains
     - -
     - 1,098 to 1,100
     - 1,069 to 1,070, and 96 on pclk
     - within 10%: met

``bench_region_cycles`` is 17,142, the locked testbench passed unchanged, the register-file read closes in one cycle (every endpoint meets setup, and every entry flop lies within 326.8 um of its operand flops, against 450 um), LANES stays 7, and every clock gate's idle check passed (``make gate_bench gate_bench_selftest``).

Global route
------------

``make overflow_report`` on the release's global-route database against release 1.6's. The map is ``runs/overflow.png`` (release 1.6: ``runs/overflow-1.6.png``).

.. list-table:: Edges over the adjusted capacity / tracks over it
   :header-rows: 1

   * - where
     - release 1.6
     - release 1.7
   * - router log
     - 834 / 1,080
     - 127 / 132
   * - Metal2
     - 626 / 862
     - 48 / 51
   * - Metal3
     - 39 / 44
     - 37 / 39
   * - Metal4
     - 124 / 129
     - 34 / 34
   * - Metal5
     - 11 / 11
     - 8 / 8
   * - channels between the macro columns
     - 428 / 590
     - 38 / 38
   * - macro halos
     - 215 / 288
     - 6 / 6
   * - register-file slice fences
     - 57 / 57
     - 50 / 54
   * - fit-cluster fence
     - 62 / 67
     - 29 / 30
   * - court, north band, over the macros
     - 10 / 10
     - 4 / 4

On the 14 edges at congestion 2 or more the nets are u_fit's (168 crossings, 149 nets) with a few clock, reset and register nets. The channel now carries 38 edges, where the edge sampler's and the quarter memory's nets no longer cross. What remains over the target is the register-file slices and the fit cluster (79 edges, release 1.5 49), which release 1.7 did not change, and the channel at its capacity. The layout went on to detailed routing with 127 edges, over the 90 of review item H4, and routed with no violation.

Hold cells
----------

``make hold_report`` on the release's routed database. Every cell was traced, and every path's worst corner is the fast one.

.. list-table:: Hold cells by endpoint (cells / um²)
   :header-rows: 1

   * - endpoint
     - release 1.5
     - release 1.6
     - release 1.7
   * - scan shift (SCD)
     - 364 / 3,036
     - 885 / 7,974
     - 29 / 305
   * - macro data and address inputs
     - 123 / 1,134
     - 171 / 1,704
     - 129 / 1,559
   * - register D
     - 135 / 1,424
     - 189 / 1,479
     - 313 / 2,364
   * - output ports
     - 5 / 36
     - 52 / 410
     - 0
   * - macro test inputs
     - 8 / 58
     - 19 / 172
     - 37 / 356
   * - all
     - 635 / 5,688
     - 1,316 / 11,739
     - 508 / 4,583

Of 7,584 shift hops 268 now run between two gates' subtrees and 14 between a gate's subtree and the free tree, with 18 hold cells on them. The groups that keep their cells, with the skew that calls for them (late capture less early launch, less the shared route's credit, at the fast corner):

- u_corr into u_score, register D: 137 cells, 1,045 um², hold skew 0.131 to 0.150 ns. The score unit's registers clock 0.04 to 0.06 ns after the correlator's.
- the pixel ports into u_ingest: 127 cells, 929 um², 0.104 to 0.174 ns. The ports are timed from the mean clock arrival, and the ingest registers clock later.
- u_ingest into u_quarter's inputs: 64 cells, 891 um², 0.102 to 0.116 ns against the macro's hold time.
- u_regs into u_coarse_tmpl's inputs (238 um²), u_regs into u_fit (203 um²) and the memory test into u_quarter's test inputs (180 um²), each under 0.11 ns.

Clock latency
-------------

The clock report now counts a register only where the cell's Liberty pin is a register clock, lists other loads apart and fails on an unknown one (``make clock_report_selftest``). On the release's databases at the slow corner: after the tree 1,541 buffers and 120 gates, 7,488 registers at 2.006 to 2.209 ns; routed 1.914 to 2.175 ns. The loads listed apart are the macros' seven A_BIST_CLK pins. The insertion is 0.17 ns longer than release 1.6's (1.836 to 2.023 ns after the tree); the routed classes below all gained slack, and the cause was not traced.

Spare flops
-----------

The top-up kept flops in 52 clk groups and 3 pclk groups on the legalized placement, 20 um inside the bounds, and the reach stage put none back. ``scripts/check_spares.py`` on the routed layout: 169 groups, 2,476 cells (28,450 um²), every logic cell within 185.8 um of a group and every dense-unit cell within 101.5 um; 104 clk spare flops with every clk register within 178.4 um (bound 300 um, 200 um in u_fit, u_regs and u_ctrl) and 6 pclk spare flops with every pclk register within 178.5 um (bound 200 um). The ECO fixture wired group g141, the pclk group nearest the bridge, with its pclk flop (``make spare_used_routed_selftest``), and the tap proof passed on the routed layout.

Power
-----

.. list-table:: Power by group, sign-off (mW)
   :header-rows: 1

   * - group
     - release 1.6
     - release 1.7
   * - clock
     - 8.784
     - 7.809
   * - sequential
     - 14.569
     - 13.343
   * - combinational
     - 3.987
     - 4.085
   * - macro
     - 2.184
     - 2.186
   * - ``power_mw``
     - 29.524
     - 27.422
   * - ``workload_energy_nj``
     - 14,535
     - 13,501

``make power_breakdown`` on each release's sign-off folder and routed DEF:

.. list-table:: Power by unit, cells of the unit (mW)
   :header-rows: 1

   * - unit
     - release 1.6
     - release 1.7
   * - u_corr outside the lanes
     - 3.478
     - 3.467
   * - u_corr.g_lane[0]
     - 1.261
     - 1.274
   * - u_corr.g_lane[1]
     - 1.281
     - 1.274
   * - u_corr.g_lane[2]
     - 1.274
     - 1.277
   * - u_corr.g_lane[3]
     - 1.279
     - 1.283
   * - u_corr.g_lane[4]
     - 1.156
     - 1.161
   * - u_corr.g_lane[5]
     - 0.679
     - 0.681
   * - u_corr.g_lane[6]
     - 0.662
     - 0.664
   * - u_score
     - 1.457
     - 1.573
   * - u_edge
     - 0.663
     - 0.645
   * - u_ingest
     - 0.567
     - 0.569
   * - u_regs
     - 0.318
     - 0.306
   * - u_fit outside u_regfile
     - 0.829
     - 0.844
   * - u_fit.u_regfile
     - 0.965
     - 0.968
   * - u_results
     - 0.017
     - 0.017
   * - u_mbist
     - 0.084
     - 0.082
   * - u_apb_bridge
     - 0.209
     - 0.208
   * - u_ctrl
     - 0.128
     - 0.128
   * - reset synchronizers
     - 0.017
     - 0.017
   * - u_bank0
     - 0.421
     - 0.419
   * - u_bank1
     - 0.432
     - 0.437
   * - u_bank2
     - 0.440
     - 0.429
   * - u_bank3
     - 0.418
     - 0.423
   * - u_quarter
     - 0.721
     - 0.716
   * - u_fine_tmpl
     - 0.057
     - 0.052
   * - u_coarse_tmpl
     - 0.360
     - 0.360
   * - clk tree
     - 8.350
     - 7.385
   * - pclk tree
     - 0.133
     - 0.122
   * - spares
     - 1.867
     - 0.640
   * - clk leaves of the spare flops (in the clk tree row)
     - 1.017
     - 0.526
   * - total
     - 29.524
     - 27.422

The spare rows (the spare cells and the clk leaves that drive the spare flops) take 1.17 mW against 2.88 mW, a saving of 1.72 mW. The rest of the block takes 26.26 mW against 26.63 mW, so neither the hold nor the overflow fix bought its figure with power: the clk tree outside the spare leaves fell from 7.33 to 6.86 mW, and its trunk from 3.36 to 3.17 mW.

Timing
------

.. list-table:: Worst slack from the sign-off (ns)
   :header-rows: 1

   * - mode, corner
     - setup 1.6
     - setup 1.7
     - hold 1.6
     - hold 1.7
   * - func, slow
     - +0.287
     - +0.332
     - +0.376
     - +0.262
   * - func, typical
     - +2.110
     - +1.948
     - +0.215
     - +0.165
   * - func, fast
     - +2.631
     - +2.514
     - +0.106
     - +0.103
   * - shift, slow
     - +20.282
     - +21.470
     - +0.396
     - +0.386
   * - shift, typical
     - +24.196
     - +24.885
     - +0.215
     - +0.235
   * - shift, fast
     - +26.466
     - +26.861
     - +0.106
     - +0.128

The worst setup path is a macro read (u_coarse_tmpl.u_macro to u_coarse_tmpl.dout_reg[8]), and the worst hold path runs from u_regs' template data register fine_data[22] into u_fine_tmpl.u_macro at the fast corner. ``make timing_classes`` gives the six classes that review item H5 names in the flow's own timing at the slow corner (ns, worst slack of the class):

.. list-table::
   :header-rows: 1

   * - class
     - placed 1.6
     - placed 1.7
     - tree 1.6
     - tree 1.7
     - routed 1.6
     - routed 1.7
   * - sequencer
     - +0.317
     - -0.144
     - +0.425
     - +0.419
     - +0.180
     - +0.320
   * - edge sampler
     - +0.371
     - +0.076
     - +0.369
     - +0.339
     - +0.184
     - +0.384
   * - score
     - +0.068
     - -0.235
     - +0.356
     - +0.326
     - +0.193
     - +0.280
   * - sequencer read address
     - +0.181
     - -0.222
     - +0.334
     - +0.351
     - +0.205
     - +0.288
   * - macro reads
     - -0.214
     - -0.713
     - +0.248
     - +0.289
     - +0.270
     - +0.312
   * - register-file read
     - +0.410
     - +0.090
     - +0.560
     - +0.435
     - +0.310
     - +0.328

At placement the classes read worse than release 1.6's, before the clock tree's latency and the early macro taps are in the timing; after the tree they are within 0.13 ns of release 1.6's, and after routing every one of the six gained 0.02 to 0.20 ns.

Area
----

``make unit_area`` on the routed design: 71,569 cells, 1,901,128 um² with the macros (release 1.6: 70,236 and 1,903,356 um²). Hold cells take 4,583 um² (11,739), spares 28,450 um² (39,373), the clk tree 28,996 um² (30,515), the scan_en tree 1,110 buffers. The floorplan check reads 52.348% of the core for the synthesized cells, spares and macros (budget 56%), and the routed check 55.713% (budget 59%).

Layout checks
-------------

IR drop VDD 0.06% (0.67 mV) and VSS 0.04% (0.48 mV), with every TopMetal1 pin shape as an ideal supply. DRC clean (the kit's main rules; the extra rules are not run on a release over 10,000 cells), LVS clean with the SRAMs as the kit's black boxes, antenna clean, router violations 0. The rebuilt check passed: the pin file and the LEF geometry equal the committed copies, and the views agree with the routed design within 4.3 ps at the slow corner (res_data[55]) and 0.5 ps at the fast corner (scan_out[6]).

The GDS's SHA-256 is a8ede0443ebc3449cb66050cf204ea9b3f337061f17e17f4a1a08ed8317f5c2f, and its base-layer fingerprint, which a metal-only ECO on release 1.7 must keep, is f8691c2870f69653422f39c4ffe05af68cb068693916422255904484c7807678 over 9 layers (``build/flow/final/fre_top_fingerprint.txt``).

Function
--------

Coverage 99.46% of lines and 98.86% of branches (99.3% and 98.7% by the design's own bench alone). The default mutant draw caught 30 of 30 and 20 of 20 (27 and 19 by the own bench alone, 90.0% and 95.0%). The draws with seeds 1 to 5 ran at 412932e, whose RTL and benches are the release's, each as ``signoff run signoff/fre.toml -j 3 --only mutants --seed N``:

.. list-table::
   :header-rows: 1

   * - seed
     - caught, all
     - caught, control
     - own bench, all
     - own bench, control
   * - 1
     - 26/30
     - 18/20
     - 22
     - 18
   * - 2
     - 27/30
     - 19/20
     - 24
     - 19
   * - 3
     - 26/30
     - 16/20
     - 24
     - 16
   * - 4
     - 29/30
     - 18/20
     - 29
     - 18
   * - 5
     - 27/30
     - 18/20
     - 25
     - 18

They equal release 1.6's draws (``runs/2026-12-25-mutant-draws-1.6.rst``), where each survivor has its reason. Every draw meets both bars with every bench counted. With the own bench alone only seed 4 reaches 26 of 30.

The own checks of ``make signoff`` all passed: the floorplan and scan targets with the channels blocked and the edge sampler in its fence, the routed area budget, the register-file distance, the macro port paths, the spare check on the routed layout, the equivalence proof of the routed netlist against the RTL, the scan shift simulation through the eight new chains, the four-state reset check, the SCORE_MIN bench, the clock-gate idle bench and its self-test, the tap proof and used-spares check on the routed layout, and the self-tests of the clock, overflow and hold reports.

CI
--

``.ci/run`` (``make ci``) passed in a clean clone with an empty HOME: 18.3 minutes alone at f3c808a, whose code is the release's, and 23.7 minutes at 412932e beside the release run and other checks. Nothing slow was added to it: the new self-tests of the layout reports run with the sign-off's own checks.

Not run
-------

- The density rules and metal fill, as in every release.
- The seed draws and the trials ran on other clones at commits whose RTL, benches and flow are the release's or named in their records; they are not part of the release run.
- Release 1.5's and 1.6's spread runs were taken to global route only, so their hold figures are at global route.
