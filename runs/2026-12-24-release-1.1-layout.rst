Release 1.1 layout
==================

Release 1.1 lays out the smaller score unit (``2026-12-24-score-unit.rst``) and the designed scan_en tree (``2026-12-24-scan-enable-tree.rst``) in release 1.0's outline, with its pin file, supply pins and macro places. Every run below was judged at global route and then taken through detailed routing. All ended with 0 detailed-route violations. The layout tool ran on 8 threads unless noted, and at a fixed thread count the flow repeats byte for byte.

Fit-cluster region
------------------

The first layout of the new netlist with release 1.0's flow, and the first with the tree, left far more gcell edges over the adjusted capacity than release 1.0. The congestion report put most of them in the 100 um channel between u_bank2 and u_bank3 (x 900 to 1,100 um, y 700 to 1,000 um), through which the quarter image, the templates and the bank write data pass from the north band to the court, and the rest at the west edge of the fit region's east strip. Release 1.0's had them over the bit-slice columns. The freed area lowers the utilisation at the outline from 0.5211 to 0.5163, and the court's density from 0.598 to 0.576. We spent it on the fit cluster: a region filled to 40% instead of 45% grows from 418,033 to 469,985 um², and its slice columns from 28.8 to 32.16 um.

.. list-table::
   :header-rows: 1

   * - run
     - edges over capacity at global route
     - setup at global route (ns)
     - kept
   * - release 1.0 (f6c3e99)
     - 208
     - +0.60
     - baseline
   * - new score unit, scan_en built by repair, fit region at 45%
     - 413
     - +0.52
     - no
   * - with the tree, fit region at 45%
     - 583
     - +0.58
     - no
   * - with the tree, fit region at 40%
     - 58
     - +0.56
     - yes
   * - the same, u_regs.ack moved one site east before repair (4 threads)
     - 68
     - +0.65
     - check
   * - the same, u_score.product_q[0] moved one site west before repair (4 threads)
     - 59
     - +0.64
     - check
   * - with the tree, fit region at 40%, global placement density 0.56
     - 45
     - +0.60
     - no
   * - with the tree, fit region at 45%, global placement density 0.56
     - 1,393
     - +0.43
     - no
   * - scan_en built by repair, fit region at 40%
     - 556
     - +0.45
     - no

Release 1.0's flow moved by up to 65 edges when one flop moved by one site. The kept layout stayed at 58 to 68 edges under the same test, so the fall is not a lucky placement. The fit region at 40% helped only together with the tree, and a lower global placement density on its own made the route worse, so only the fit region's density changed. The register file stays within 322.5 um of its operand flops routed, against the 450 um rule.

Before and after
----------------

Release 1.0 from its from-empty run (``2026-12-24-release.rst``), release 1.1 from ``make signoff SIGNOFF_ARGS=--record`` at 0c8a78e, whose layout the from-empty release run reproduced (``2026-12-24-release-1.1.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - synthesized cells (sign-off count)
     - 58,853
     - 57,050
   * - u_score cells
     - 9,891
     - 7,900
   * - utilisation at the outline (synthesized cells and macros)
     - 52.1%
     - 51.6%
   * - routed cell area (um²), utilisation
     - 1,039,343, 54.7%
     - 1,018,161, 54.1%
   * - routed wire (m)
     - 4.617
     - 4.723
   * - power, typical corner, workload (mW)
     - 40.74 (clock 10.07)
     - 38.81 (clock 9.84)
   * - setup and hold slack (ns)
     - +0.526, +0.117
     - +0.453, +0.110
   * - gcell edges over capacity at global route
     - 208
     - 58
   * - scan_en tree
     - 1,357 buffers, 3 to 40 levels, 16.8 ns at slow
     - 1,091 buffers, 5 to 6 levels, 6.0 ns at slow
   * - static IR drop, VDD and VSS
     - 0.089%, 0.054%
     - 0.076%, 0.060%
   * - bench_region_cycles
     - 17,093
     - 17,142

Setup slack fell by 0.07 ns, inside the spread that a one-site move gives (0.18 ns on release 1.0's flow). The worst path is in u_fit as before. Wire grew by 2.3%, most of it the tree's balanced upper levels.

Not checked
-----------

- The overflow figures are against the adjusted capacity that the global router keeps free on Metal2 and Metal3. Every run had free tracks at every edge, and no run carried a violation into detailed routing.
- No ECO stage was needed. Sign-off passed on the routed database as the flow left it.
