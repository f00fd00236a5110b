Release 1.0
===========

Release 1.0 is commit f6c3e99. It carries the block re-laid with scan_en timed in shift mode (``2026-12-24-scan-enable-and-fit-region.rst``), the bench checks that catch the four former mutant survivors, the proof of the routed netlist against the RTL, and hand-off views that agree with the sign-off.

Runs
----

Each run was made in a new clone beside the locked limits, so that the lock check compares them, with ``build`` pointing at an empty folder. The layout tool ran on 8 threads and the sign-off command on 8 cores.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - A
     - 0740e99
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF FAIL: crossings, 29 passed. The figures were written to ``runs/signoff.csv``.
   * - A2
     - 6a2169d
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 30 passed, record not compared
   * - B, release
     - f6c3e99
     - ``make signoff``, then ``make views views_selftest``
     - SIGNOFF PASS, 31 passed, figures held to ``runs/signoff.csv``

Run A failed the crossings check. With scan_en no longer held in shift mode, the check searched that mode's functional paths, where scan mode passes rst_n and presetn straight to every flop, and found 1,299 crossings with no entry. 6a2169d lists them for shift mode, and a run of the crossings check alone then passed before A2 started. The figures of A were those of A2 and B, so f6c3e99 commits them.

The three runs gave the same netlist, final DEF and GDS, byte for byte (SHA-256 97303e13f0e1, 724d91dfca9c and 097f5c2f2bd2, first twelve digits).

Release run
-----------

The project's own checks passed ahead of the sign-off command:

.. code-block:: text

   PASS regfile distance: 0 paths over 450 um (longest 318.2 um, routed)
   Verdict: EQUIVALENT (exit 0): the routed netlist against the RTL, scan_mode=0, scan_en=0
   SCAN PASS: 8 chains
   unknown: XCHECK PASS
   random_1: XCHECK PASS
   random_2: XCHECK PASS
   PASSED: 0 of the items above failed     (floorplan and scan targets)

The sign-off summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    12 of 12 items passed, 150 s
   PASS  bench        15 of 15 items passed, 374 s
   PASS  slack        39 of 39 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 2728 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_region_cycles=17093 synth_cells=58853 die_area_um2=3.4954e+06 cell_area_um2=1.0393e+06
     wire_length_um=4.6171e+06 power_mw=40.738 period_ns=8.333 setup_slack_ns=0.52561 hold_slack_ns=0.11745
     timed_endpoints=41767 exceptions=23 excepted_endpoints=19414 max_delays_ns=68.333 die_aspect=1.6001
   SIGNOFF PASS fre: 31 passed; not applicable: frozen, levels, faults

The view checks of ``make views`` passed, and ``make views_selftest`` saw each of them fail on its broken input:

.. code-block:: text

   slow_1p08V_125C: 487 port figures, worst difference -3.5 ps at scan_out[3] output_max
   fast_1p32V_m40C: 487 port figures, worst difference -0.8 ps at res_data[12] output_max
   view timing check passed within 10 ps
   abstract check passed
   SPEF check passed
   every view check failed on its broken input

The release run took 49.7 minutes, and its largest process used 6.4 GB:

.. code-block:: text

   synthesis                       0.2 min
   global placement                0.2 min
   detailed placement              0.3 min
   clock tree                      0.2 min
   global route                    0.2 min
   detailed route                  0.3 min
   other layout stages             0.1 min
   GDS, views and own checks       2.9 min
   sign-off command               45.5 min   (DRC ends at 45.5, every other check by 25.9)

Run A2 ran beside it for its first part, so both took longer than the 37.7 minutes of the from-empty rebuild alone (``2026-12-24-from-empty.rst``).

Release bars
------------

``signoff run --release`` on the release run's build, with its own output folder, also passed in 22 minutes. It leaves the pin-level bench out of coverage and mutants, and the kit's extra DRC rules out of a block of over 10,000 cells, which the ``make signoff`` run above had passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 948 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1313 s
           note: survivor 11 (all): rtl/fre_corr.sv:155: ... in the logic of u_corr.quarter_read
   SIGNOFF PASS fre: 31 passed; not applicable: frozen, levels, faults

What these runs leave out
-------------------------

- The density rules were not run, and the block ships without metal fill. The locked limits hold no density deck, because the chip's fill and its density check cover the block.
- The SRAMs are the kit's black boxes in DRC and LVS.
- The drop is static, with every TopMetal1 pin shape taken as an ideal supply.
- The sign-off's RTL check rests 900 of 24,159 compare points (lane accumulator bits) on 64 random runs of 20,000 cycles. The project's own proof of the routed netlist covers them in functional mode.
- The crossings check takes the shift-mode reset entries on their reason, without verifying them.
- Under ``--release`` the pin-level bench does not count, so mutants 11, 22, 28 and 108 survive there (see below).
