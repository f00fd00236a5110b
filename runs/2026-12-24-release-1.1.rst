Release 1.1
===========

Release 1.1 is commit 4d20c07. It carries the score unit at the rate of LANES (``2026-12-24-score-unit.rst``), the scan_en tree that the flow builds by location (``2026-12-24-scan-enable-tree.rst``) and the fit region filled to 40% (``2026-12-24-release-1.1-layout.rst``), in release 1.0's outline with its pin file, supply pins, macro places and abstract geometry. Release 1.0 stays at f6c3e99.

Run
---

The run was made in a new clone of 4d20c07 beside the locked limits, so that the lock check compares them, with ``build`` pointing at an empty folder. The layout tool ran on 8 threads and the sign-off command on 8 cores. ``make signoff`` rebuilt synthesis to GDS and the views, passed the project's own checks and the view checks, and gave SIGNOFF PASS with 31 checks passed, the record among them, so every figure lies within its tolerance of ``runs/signoff.csv``. It took 42.1 minutes, 38.4 of them in the sign-off command (``scripts/stage_times.py``).

The netlist, final DEF, GDS and LEF were byte for byte those of the recorded run at 0c8a78e (SHA-256 f726a87d1013, e9471d7ef14c, cab3f3ce63f9 and 40c7b36113ac, first twelve digits).

The project's own checks, ahead of the sign-off command:

.. code-block:: text

   PASS outline: die 2364.96 x 1477.98 um, fixed at 2364.96 x 1477.98 um
   PASS utilization: 0.5163 of the core for the synthesized cells with scan flops and the macros (0.5211 when the outline was fixed), 0.5307 as placed
   PASS regfile distance: 0 paths over 450 um (longest 322.5 um, routed)
   Verdict: EQUIVALENT (exit 0): the routed netlist against the RTL, scan_mode=0, scan_en=0
   SCAN PASS: 8 chains
   unknown: XCHECK PASS
   random_1: XCHECK PASS
   random_2: XCHECK PASS
   slow_1p08V_125C: 487 port figures, worst difference -2.0 ps at apb_psel setup
   fast_1p32V_m40C: 487 port figures, worst difference -1.4 ps at mbist_fail[6] output_max
   view timing check passed within 10 ps
   scan_en slow: 1091 buffers, 7521 scan enables, 5 to 6 levels, insertion 1.84 to 6.01 ns, worst slew 1.416 ns
   scan_en fast: setup slack 27.209 ns, hold slack 0.656 ns at u_corr.token[0][2]/SCE
   scan_en slow: 0 buffers that the tree stage did not build

The sign-off summary, in part:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  crossings    12 of 12 items passed, 149 s
   PASS  slack        39 of 39 items passed, 221 s
   PASS  bench        15 of 15 items passed, 262 s
   PASS  power        4 of 4 items passed, 823 s
   PASS  ir           2 of 2 items passed, 1141 s
   PASS  mutants      2 of 2 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 2304 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fre: 31 passed; not applicable: frozen, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - synthesized cells
     - 58,853
     - 57,050
   * - routed cell area (um²)
     - 1,039,343
     - 1,018,161
   * - power, typical corner (mW)
     - 40.74
     - 38.81
   * - setup and hold slack (ns)
     - +0.526, +0.117
     - +0.453, +0.110
   * - bench_region_cycles (goal 17,843)
     - 17,093
     - 17,142
   * - coverage, lines and branches
     - 99.3%, 98.8%
     - 99.3%, 98.8%
   * - mutants, all and control (design's own bench)
     - 30 of 30, 20 of 20 (27, 19)
     - 30 of 30, 20 of 20 (27, 18)
   * - static IR drop, VDD and VSS
     - 0.089%, 0.054%
     - 0.076%, 0.060%
   * - view timing, worst difference, slow and fast (ps)
     - 3.5, 0.8
     - 2.0, 1.4

Every check of the sign-off passed. The ``rtl`` check proved 6,602 of 7,449 registers and rested 847 of 24,123 compare points (lane accumulator bits) on 64 random runs, with a note, as in release 1.0. The project's own proof covers every register in functional mode.

Release bars
------------

``signoff run signoff/fre.toml --release`` on the same build (its own ``--out``) also gave SIGNOFF PASS, 31 passed. Under ``--release`` the mutant and coverage checks use the design's own bench alone, and the kit's extra DRC rules are left out above 10,000 cells. The ``make signoff`` run above did run the extra rules.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 271 s
   PASS  drc          3 of 3 items passed, 712 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1066 s     (90% of all, 90% in control: 27 of 30, 18 of 20)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fre: 31 passed; not applicable: frozen, levels, faults

Not run
-------

- The density rules, as in release 1.0. The block has no metal fill.
- ``make pace_selftest``, ``make fetch_selftest`` and ``make search_lanes_selftest`` are not part of ``make signoff``. Each was run at the commit that added or last changed it, and saw its check fail on the broken copy.
