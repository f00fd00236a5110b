Release 1.6 power trials
========================

The trials judged the clock gates of release 1.6 at the clock-tree stage with the workload's own enable duties, before the spare groups and the release run. Both ran on the RTL of 08e9df5, which holds every new gate, with release 1.5's 47 spare groups. Trial A left the clock gates where placement put them. Trial B moved each gate to the centroid of its registers before the tree (``clock_gates_at_registers``), as 6cf3e37 then made the default. Release 1.5's figures come from its routed database at 7d6d45c with the same scripts.

Method
------

``make duty`` runs the locked pin-level workload with probes in the units and writes each clock gate's enable duty over the job window (``build/power/gate_duty.tsv``, 68,934 clk cycles). ``make power_estimate`` runs report_power at the typical corner on the tree stage's database, with that duty on each gate's enable pin, 0.03 toggles a cycle on other data nets and the macro enables at duty 0.1. On release 1.5's routed design this read 34.73 mW against the sign-off's 46.71 mW. The clock group came within 1% (12.39 against 12.23 mW), but the sequential group read 1.685 times low, so the estimates below are compared with each other and not with the sign-off. ``make clock_report`` counts the clk network, its latency at the slow corner and its power with the same duties.

Results
-------

.. list-table:: Estimate at the tree stage, typical corner, measured enable duties
   :header-rows: 1

   * - figure
     - release 1.5
     - trial A
     - trial B
   * - clock gates
     - 72
     - 120
     - 120
   * - estimate, total
     - 35.22 mW
     - 22.95 mW
     - 21.48 mW
   * - estimate, clock group
     - 12.90 mW
     - 9.27 mW
     - 7.88 mW
   * - estimate, sequential group
     - not split in the estimate's first run
     - 8.19 mW
     - 8.17 mW
   * - clk buffers and inverters
     - 1,305
     - 1,805
     - 1,597
   * - register clock latency at slow
     - 1.642 to 1.849 ns
     - 2.227 to 2.462 ns
     - 1.496 to 1.732 ns
   * - clk network power (clock report)
     - 12.80 mW
     - 9.09 mW
     - 7.75 mW
   * - worst setup, hold after the tree
     - +0.15 ns, +0.10 ns
     - +0.25 ns, +0.10 ns
     - +0.19 ns, +0.10 ns
   * - worst setup, hold after routing
     - +0.17 ns, +0.12 ns (flow)
     - +0.17 ns, +0.12 ns
     - +0.18 ns, +0.12 ns

Each new gate sits at the root of its own subtree. Left where placement put them, a mean of 287 um from their registers, the gates stretched those subtrees, so trial A's tree grew by 500 cells and 0.6 ns of insertion. With the gates at their registers the tree has fewer cells than trial A's and a shorter insertion than release 1.5's, and the clock group drops a further 1.4 mW. On release 1.5's own 72 gates the same move had added 121 buffers, which is why it was first left off.

Trial A went on to a whole sign-off run (``signoff run signoff/fre.toml -j 5``, in a clone of 08e9df5's tree). Every check passed but ``record``, which compares the figures with release 1.5's row of ``runs/signoff.csv`` and so had to differ. The power check read **28.41 mW** against release 1.5's 46.71 mW (clock 8.89, sequential 13.27, combinational 4.07 and macro 2.18 mW, workload energy 13,985 nJ against 22,996 nJ). Setup slack was +0.165 ns at the slow corner and hold +0.109 ns at the fast one, and the default mutant draw caught 30 of 30 and 20 of 20. In the flow's own timing the register-file read class kept +0.168 ns at routing, and the clock-gate enables kept +1.137 ns or more at every stage (``make timing_classes``).

Global route
------------

Both trials, and every layout of the clock-gated netlist since, report 730 to 870 gcell edges over the adjusted capacity after the incremental passes, against 90 for release 1.5. Every such edge still has free tracks, and detailed routing ended with no violation each time, and the sign-off's DRC passed on trial A. The cause was not traced.
