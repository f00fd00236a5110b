Scan enable timing and fit-cluster headroom
===========================================

These runs started from the signed-off layout of 4cd79fa, which a from-empty build reproduced byte for byte (``runs/2026-12-24-from-empty.rst``). Each was taken from global placement through detailed routing, and judged at global route. The change that was kept landed with this record.

Scan enable in shift mode
-------------------------

Both sign-off SDCs held scan_en by case analysis, so the net from the port to the 7,461 scan-flop SCE pins and the 72 clock-gate test enables was timed in neither mode. The flow released it with a set_max_delay of 8.333 ns and no hold check. Repair met that bound with a tree of 1,704 buffers, 2 to 24 levels deep.

The shift SDC now times scan_en as a tester input, with the budget of the scan data (0 to 10 ns from the mean clock arrival, against clk and against pclk for chain 7). The functional capture paths and the shift paths then both time at 40 ns, and the clock gates' test enables get gating checks. The flow SDC takes the same view. It times hold from scan_en, and bounds setup by the 30 ns left of the shift period, so repair buffers the net for the slew, capacitance and fanout limits and not for speed.

With scan_en free in shift mode, the sign-off's crossings check searched that mode's functional paths for the first time. In scan mode each reset synchroniser passes its pin straight to the flops, so it found 1,299 crossings from rst_n and presetn with no entry. They are listed for shift mode as held steady by the tester, which the check takes on its reason without verifying it, and the core-state synchroniser's entry now covers shift mode too.

We tried two other ways to build the tree, and kept neither:

- Holding the tree that repair_design builds, so that setup repair would not rebuild it, gave 1,682 buffers in 3 to 24 levels and 680 edges over capacity at global route.
- A flow bound of 10 ns gave 1,645 buffers and 409 edges over capacity, against 1,357 buffers and 208 edges at 30 ns.

The kept tree has 1,357 buffers and 3 to 40 levels. Its insertion delay is 16.3 ns at the slow corner, which the 40 ns shift period absorbs.

.. code-block:: text

   shift, slow, worst scan_en setup:  u_apb_bridge.read_data[1]  28.03 ns arrival  +11.55 ns slack
   shift, fast, worst scan_en hold:   u_corr.g_lane[2].u_lane.product_q[21]         +0.24 ns slack

``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions`` on the routed layout passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 143 s
   PASS  constrained  19 of 19 items passed, 255 s
   figures: period_ns=8.333 setup_slack_ns=0.52561 hold_slack_ns=0.11745 timed_endpoints=41767 exceptions=23

Fit-cluster routing headroom
----------------------------

The congestion map at 4cd79fa was red over the bit-slice columns, where the four read multiplexers of each bit sit, with 428 gcell edges over the adjusted capacity. The east strip south of the fit-cluster region held no cells. We extended the region's strip down to the core's south edge, so that the cluster's own cells could spread below the planned density of 0.45. The register file stayed within its bound (319.6 um at worst, placed), but the cells moved away from the slice columns and the read buses grew longer. Overflow rose to 1,043 edges and the flow's setup slack fell to +0.26 ns, so the region keeps its planned outline (``runs/congestion_fit_strip.png``).

.. list-table::
   :header-rows: 1

   * - run
     - scan_en buffers
     - gcell edges over capacity
     - flow setup slack, routed (ns)
     - kept
   * - 4cd79fa as signed off
     - 1,704
     - 428 (491 tracks)
     - +0.35
     - baseline
   * - scan_en timed, 30 ns flow bound
     - 1,357
     - 208 (223 tracks)
     - +0.56
     - yes
   * - scan_en tree held after repair_design
     - 1,682
     - 680 (861 tracks)
     - +0.42
     - no
   * - scan_en timed, 10 ns flow bound
     - 1,645
     - 409 (500 tracks)
     - +0.40
     - no
   * - fit region down the east strip
     - not counted
     - 1,043 (1,454 tracks)
     - +0.26
     - no

Standard-cell Liberty in the layout stages
------------------------------------------

The layout stages read the kit's standard-cell Liberty (revision 0.1.4), while the sign-off times with the flow platform's copy (revision 0.1.3). With the platform's copy in the layout stages as well, the flow read +0.59 ns of setup when routed, but the sign-off's slack check read +0.124 ns, against +0.526 ns for the same flow on the kit's Liberty. Global route had 342 edges over capacity. The layout stages keep the kit's Liberty, whose slower tables leave the repair with margin at sign-off.

Every routed run ended with 0 detailed-route violations. Overflow at global route is not a violation, and none of these runs carried it into detailed routing.
