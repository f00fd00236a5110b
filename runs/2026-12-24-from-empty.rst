From-empty rebuild
==================

The sign-off runs of d910a93 and ff2966d used a build folder that had grown stage by stage over many commits. At 4cd79fa, whose layout scripts are those of that sign-off, we cloned the repository into a new folder, pointed its ``build`` at an empty folder and ran ``make signoff``. The layout tool ran on 8 threads and the sign-off command on 8 cores. A second clone, with its own empty build folder, ran ``make gds`` at the same time.

Both rebuilt every stage from committed files. The netlist and every saved DEF were byte for byte those of the cached build, and those of each other:

.. list-table::
   :header-rows: 1

   * - file
     - cached build
     - from empty, run 1
     - from empty, run 2
   * - synthesized netlist
     - 97303e13f0e1
     - 97303e13f0e1
     - 97303e13f0e1
   * - placed DEF
     - aae5b7668b56
     - aae5b7668b56
     - aae5b7668b56
   * - clock-tree DEF
     - c7af7e311e5a
     - c7af7e311e5a
     - c7af7e311e5a
   * - routed DEF
     - c771a5514c12
     - c771a5514c12
     - c771a5514c12
   * - final DEF
     - cf2e1c58ae4f
     - cf2e1c58ae4f
     - cf2e1c58ae4f

The hashes are the first twelve digits of each file's SHA-256. The two GDS files differed in 980 bytes, all of them the dates that the merge wrote into each structure, and KLayout's strmcmp found no difference in their content. The merge now writes no dates, and two merges of one DEF give the same bytes.

The sign-off passed with the figures of ``runs/signoff.csv``, and with the die-area goal that the locked limits now hold:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=3.4954e+06 ... setup_slack_ns=0.27604 hold_slack_ns=0.11685 ... die_aspect=1.6001
   SIGNOFF PASS fre: 30 passed; not applicable: lock, frozen, levels, faults

The clone stood outside the project's own folder, so the lock check found no locked files to compare and was not applicable. Later release runs are made in a clone beside them. The whole run took 37.7 minutes, 36 of them in the sign-off command, and its largest process used 6.7 GB:

.. code-block:: text

   synthesis                       0.2 min
   global placement                0.2 min
   detailed placement              0.3 min
   clock tree                      0.2 min
   global route                    0.2 min
   detailed route                  0.2 min
   other layout stages             0.1 min
   GDS, views and own checks       0.6 min
   sign-off command               35.8 min   (DRC ends at 35.8, every other check by 13.7)

``scripts/stage_times.py`` reads these from the build folder's logs and the sign-off report.
