Release 1.7 layout trials
=========================

Each change was judged at the stage where its figure is made, over the layout itself and three one-site moves (``SITE_MOVE``: u_regs.ack one site east, u_score.product_q[0] one site west, u_fit.g_measured[3].position_x_q[16] one site east), and kept only when its range cleared release 1.6's. Every trial ran the flow at 8 threads from release 1.6's synthesized netlist, in a clone of the commit named, with the trial's files copied in. The tables give the edges over the adjusted capacity after global route (the router's last GRT-9010 line), the hold cells at global route from ``scripts/unit_area.py``, and the flow's setup slack at global route. The baseline rows are ``runs/2026-12-25-layout-figures-1.6.rst``.

Changes
-------

1. Scan chains stitched by clock-gate subtree within their slabs (``flow/scan_stitch.tcl``). The cause is in the hold tables of the figures record: 82% of release 1.6's hold cells padded shift hops between two gates' subtrees.
2. A fence for the court (u_corr, u_score, u_edge and the logic of the four banks), on top of 1, with the clock gates kept out of the channels between the macro columns. The floorplan places the edge sampler in the court, and release 1.6's placement had drawn it across row M.
3. In place of 2, the channels made placement blockages and joined through the gap between rows M and T, with the gates kept out of them, on top of 1. The channel held 47 cells in release 1.5 and 59 in release 1.6, a spare group among them.
4. On top of 3, a fence for the edge sampler alone in the north-east corner of the court, and the spare flops planned per clock domain.
5. On top of 4, a fence for the memory test engine at the top of the court under the channel's mouth. At 4's placement the engine straddled row M, and 41 of the nets across the channel carried its cells (13 in release 1.5).

Results
-------

.. list-table:: Edges over the adjusted capacity after global route: layout, and the three moves
   :header-rows: 1

   * - layout
     - none
     - u_regs.ack
     - u_score.product_q[0]
     - u_fit...position_x_q[16]
     - range
   * - release 1.5 (7d6d45c)
     - 90
     - 109
     - 210
     - 137
     - 90 to 210
   * - release 1.6 (f16a5bb)
     - 834
     - 910
     - 1,013
     - 844
     - 834 to 1,013
   * - 1, stitch by subtree
     - 1,093
     - 991
     - 1,149
     - 583
     - 583 to 1,149
   * - 2, court fence
     - 1,495
     - 1,374
     - 1,788
     - 1,718
     - 1,374 to 1,788
   * - 3, channels blocked
     - 113
     - 940
     - 448
     - 849
     - 113 to 940
   * - 4, edge-sampler fence and spare flops by domain
     - 127
     - 351
     - 174
     - 393
     - 127 to 393
   * - 5, memory test fence
     - 1,427
     - 1,301
     - 1,397
     - 1,260
     - 1,260 to 1,427

.. list-table:: Hold cells at global route (um²)
   :header-rows: 1

   * - layout
     - none
     - u_regs.ack
     - u_score.product_q[0]
     - u_fit...position_x_q[16]
   * - release 1.5
     - 3,807
     - 3,847
     - 4,264
     - 4,699
   * - release 1.6
     - 7,767
     - 7,027
     - 5,619
     - 4,180
   * - 1
     - 3,237
     - 2,832
     - 2,515
     - 2,662
   * - 2
     - 3,206
     - 1,938
     - 3,079
     - 2,099
   * - 3
     - 2,094
     - 2,533
     - 4,070
     - 3,665
   * - 4
     - 4,583
     - 4,101
     - 3,453
     - 1,544
   * - 5
     - 1,889
     - 2,137
     - 2,627
     - 2,573

Change 1 took the hold cells below release 1.6's range in every run, and below release 1.5's release figure routed: the layout routed with 3,754 um² of hold cells (5,688 um² in release 1.5, 11,739 um² in release 1.6). Routed, the four runs of change 4 carry 4,583, 4,231, 3,627 and 1,900 um², with flow slacks of +0.27, +0.16, +0.20 and +0.18 ns for setup and +0.10 ns or more for hold. The setup slack at global route stayed between -0.19 and +0.36 ns in every trial, as release 1.6's did (-0.14 to +0.25 ns).

The court fence made the overflow worse in every run. It held the correlator's template reads and the banks' write logic in the court, so the fine template memory's read data (2,983 crossings of over-capacity edges), u_bank2's write data and the ingest's nets all crossed the channel. Blocking the channels helped the layout itself (113 edges) but not the moves, because the channel sits at its capacity and a few more nets through it put its whole length over. The edge sampler's fence cleared release 1.6's range in every run. Change 4 carried the spare-flop plan as well, so the two were not judged apart. The plan takes away spare flops and leaves the groups' gates where they were. The memory test fence was worse in every run: the engine's wires to the three memories of row T then crossed the channel instead, and that fence was dropped.

Changes 1, 3 and 4 are kept. Their best range, 127 to 393 edges, stays above the target of 90. The 393 edges of the worst run lie in the channel (204 edges, Metal2, one track over each), in the fit cluster and its register-file slices (118, most on Metal3) and in the macro halos (61). Every edge has free tracks, and detailed routing of the four runs ended without a violation.
