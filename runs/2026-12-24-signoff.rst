Whole sign-off
==============

``make signoff SIGNOFF_ARGS=--record`` at d910a93 rebuilt nothing (every stage's inputs were unchanged since the routed layout of 639e65f), ran the project's own checks and then the whole sign-off command with eight cores. It took 48 minutes, 38 of them in DRC with the kit's main and extra rules.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 390 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  routing      6 of 6 items passed, 515 s
   PASS  gatesim      20 of 20 items passed, 563 s
   PASS  lvs          12 of 12 items passed, 777 s
   PASS  mutants      2 of 2 items passed, 778 s
   PASS  drc          3 of 3 items passed, 2295 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fre: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - worst setup, func, slow corner
     - +0.276 ns, u_fit.u_alu.result_valid to u_fit.u_sequencer.rd_q[2]
   * - worst hold, all modes and corners
     - +0.117 ns
   * - clock-pin slew at the typical corner
     - 65.4 ps (at most 150)
   * - port register skew from the mean arrival, clk and pclk
     - 83 ps (at most 500) and 4 ps (at most 600)
   * - static IR drop, VDD and VSS
     - 0.098% and 0.070% (at most 3%)
   * - power, workload window, typical corner
     - 40.4 mW
   * - DRC, 862 KLayout rules
     - 0 markers
   * - cells after the clock tree and repair
     - 1,038,110 um² of standard cells, 55% of the core with the macros

The project's own checks ran first and passed: the floorplan and scan targets on the placed layout, the register-file distance on the placed and the routed layout (319.1 um at worst), the scan shift simulation through all eight chains and the four-state reset check.

A second ``make signoff`` at ff2966d, with ``runs/signoff.csv`` committed, rebuilt nothing and passed again, with the recorded figures compared:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fre: 31 passed; not applicable: frozen, levels, faults

What this run leaves out
------------------------

- The drop is static, with every TopMetal1 pin shape taken as an ideal supply, so the chip's grid and bumps are not in it.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The equivalence check compares functional mode (scan_en = 0). Scan is covered by the scan shift simulation, on the placed netlist without delays.
- 892 of 24,159 compare points of the RTL check (lane accumulator bits) rest on 64 random runs of 20,000 cycles rather than a proof.
- The density rules were not run.
- Four mutants survive, each listed with its reason in ``doc/plan.rst``.
