Release 1.6's layout figures traced to their causes
====================================================

Four figures of release 1.6's layout (commit f16a5bb) were large or unexplained: 834 gcell edges over the adjusted capacity after global route, 11,739 um² of hold cells, a routed minimum clock latency of about 0.1 ns and 310 spare flops. Each was measured on release 1.6's own databases before any change, with release 1.5's (commit 7d6d45c) read by the same scripts. No layout was run for these tables.

Global route overflow
---------------------

``make overflow_report`` reads a global-route database and the router's congestion report. The router keeps its last state in the database's gcell grid, per layer, so an edge's layer comes from there. The grid agrees with the report on 676 of 720 edges for release 1.6 and on all 83 for release 1.5. The 44 others are one column at x = 1015 um that antenna repair rerouted after the report was written, which is also why the grid's 800 edges stand against the log's 834.

.. list-table:: Edges over the adjusted capacity / tracks over it
   :header-rows: 1

   * - where
     - release 1.5
     - release 1.6
   * - router log
     - 90 / 103
     - 834 / 1,080
   * - Metal2
     - 67 / 81
     - 626 / 862
   * - Metal3
     - 9 / 9
     - 39 / 44
   * - Metal4
     - 15 / 16
     - 124 / 129
   * - Metal5
     - 0 / 0
     - 11 / 11
   * - vertical / horizontal
     - 82 / 9
     - 750 / 50
   * - channels between the macro columns
     - 13 / 16
     - 428 / 590
   * - macro halos
     - 24 / 33
     - 215 / 288
   * - fit-cluster fence
     - 26 / 28
     - 62 / 67
   * - register-file slice fences
     - 23 / 24
     - 57 / 57
   * - court
     - 3 / 3
     - 7 / 7

Of release 1.6's 800 edges, 643 lie in the 60 um channel between the macro columns of rows M and T or in the halos beside it, almost all on vertical Metal2. Every wire between the court and the north band that does not go round the west or east end of the macro rows passes there, since the memories block Metal1 to Metal4 and Metal5 runs across them. In release 1.5 the channel was already at its capacity (Metal2 usage within -6 to +3 tracks of it along the channel). Release 1.6 has 132 nets through a cut at y = 900 um in the channel against 112, and each net that runs the channel's length adds dozens of edges once it is full. The number of nets between the court and the north band is the same (345 against 344): more of them take the channel.

.. list-table:: Nets on the edges at congestion 2 or more, crossings / nets
   :header-rows: 1

   * - kind
     - release 1.5
     - release 1.6
   * - clock
     - 6 / 6
     - 169 / 30
   * - reset
     - 6 / 6
     - 151 / 32
   * - scan enable / scan chain
     - 6 / 4, 5 / 3
     - 21 / 8, 12 / 5
   * - hold cells / spare ties
     - 0, 0
     - 33 / 13, 1 / 1
   * - data of u_edge
     - 0
     - 513 / 76
   * - data of u_ingest
     - 0
     - 480 / 50
   * - data of u_corr
     - 4 / 4
     - 452 / 37
   * - data of u_quarter
     - 9 / 6
     - 415 / 38
   * - data of u_fit
     - 98 / 71
     - 369 / 215
   * - data of u_ctrl / u_mbist
     - 28 / 17, 0
     - 249 / 31, 187 / 22

The new nets are the edge sampler's. At global placement release 1.6 put 1,160 of its cells north of row M, by the quarter memory (the sampler's ray pipeline: gradients, previous values and the point entries), with the rest in the court, where release 1.5 kept the whole unit in the court (y 465 to 609 um at the 10th and 90th percentiles, against 540 to 1,153 um). Its own wires and the quarter's read data then cross the channel. The move is not timing's doing. In one-off global placements of release 1.6's ``4_spares`` database (sessions outside the flow, not kept), placement without timing weights, and with the register spreading off, puts the sampler across row M as well. Nor is it the gated clock nets': with every clock gate's output cut during global placement the sampler spread further. Spare ties, hold cells and scan wires take under 1% of the crossings. At release 1.6, 59 cells stood in the channel's soft blockage (a spare group, repair and clock buffers), against 47 at release 1.5.

Hold cells
----------

``make hold_report`` traces every hold cell (cells named hold* or dlygate*) forward to the endpoint that it pads and back to the launching register, and groups the cells on the worst path through them, one layout session per corner with the flow's routed parasitics. Every cell was traced in both releases, and the worst corner is the fast one for each.

.. list-table:: Hold cells by endpoint (cells / um²)
   :header-rows: 1

   * - endpoint
     - release 1.5
     - release 1.6
     - release 1.6 hold skew, min / mean / max (ns)
   * - scan shift (SCD)
     - 364 / 3,036
     - 885 / 7,974
     - 0.017 / 0.083 / 0.137
   * - macro data and address inputs
     - 123 / 1,134
     - 171 / 1,704
     - -0.267 / -0.065 / 0.089
   * - register D
     - 135 / 1,424
     - 189 / 1,479
     - 0.057 / 0.085 / 0.131
   * - output ports
     - 5 / 36
     - 52 / 410
     - 0.107 / 0.124 / 0.164
   * - macro test inputs
     - 8 / 58
     - 19 / 172
     - -0.247 / -0.051 / 0.071
   * - all
     - 635 / 5,688
     - 1,316 / 11,739
     -

Hold skew is the late capture arrival less the early launch arrival, less the credit for the clock route that both share. The shift hops split by the clock subtrees of their two flops:

.. list-table:: Shift hops by clock subtree (fast corner)
   :header-rows: 1

   * - hop
     - release 1.5 hops / hold cells / um²
     - release 1.6 hops / hold cells / um²
   * - within one gate's subtree or the free tree
     - 5,429 / 93 / 775
     - 4,132 / 13 / 145
   * - between two gates' subtrees
     - 1,711 / 111 / 806
     - 3,175 / 628 / 5,685
   * - between a gate's subtree and the free tree
     - 412 / 154 / 1,412
     - 469 / 240 / 2,116

82% of the rise (4,939 of 6,051 um²) is shift hops whose two flops sit under different clock gates. The chains are stitched by place, before the gates move, so release 1.6's 48 new gates gave 3,644 hops across subtrees against 2,123. A hop inside one subtree needs almost nothing (13 cells on 4,132 hops). Across two subtrees the nominal skew is small (0.018 ns on average), but the derate on the parts of the two clock routes that they do not share is not, and that unshared route grew from 0.347 to 0.420 ns on average between gates when the gates moved to their registers (a one-off script on the traced hops, not kept). The largest groups are u_fit's own shift hops (2,382 um², release 1.5 1,089), the ports into u_ingest (784 um², 760), u_corr's shift hops (777, 553) and the quarter memory's inputs from u_ingest (655, 372). The ``res_data`` outputs add 374 um², as their flops launch before the port's reference arrival.

Clock latency
-------------

The routed clock report counted every load on the clk network that was not a buffer, an inverter, a clock gate or a macro clock as a register. Its lowest sink, at 0.126 ns, was ``ANTENNA_2/A``, an antenna diode that the finish stage put on the clk net between the port and the root buffer. No register clock pin is behind the figure, so the tree is not at fault. The report now counts a register only where the cell's Liberty pin is a register clock, lists diodes and the macros' test clock pins apart (seven ``A_BIST_CLK`` pins, which it had dropped without a word) and fails on any other load. Read again on release 1.6's databases:

.. list-table:: clk register latency, slow corner (ns)
   :header-rows: 1

   * - database
     - registers
     - min
     - max
     - spread
   * - after the tree, before
     - 7,692
     - 1.836
     - 2.023
     - 0.187
   * - routed, before
     - 7,693
     - 0.126
     - 2.059
     - 1.933
   * - routed, now
     - 7,692
     - 1.829
     - 2.059
     - 0.230

The lowest register after routing is ``u_score.remainder_c[7]`` at 1.829 ns.

Spare flops
-----------

A greedy cover of every register by the groups' flops, pclk first, on release 1.6's routed spare groups and repaired placement, with the bounds of release 1.7 (clk 300 um, 200 um in u_fit, u_regs and u_ctrl, pclk 200 um): 45 clk groups and 2 pclk groups, 94 flops, where release 1.6 has 310. With 10 um in hand on the legalized placement the cover takes 49 and 2 groups, 102 flops. Of the 90 pclk registers most (the bridge's request address, data and write flag) stand at x 615 to 724 um, outside the bridge box of the spare reference, so one pclk group by the bridge does not reach them and the cover takes a second.

Run-to-run spread
-----------------

One register was moved by one site before the repairs of detailed placement (``SITE_MOVE``) and the flow run on to global route, at release 1.5's and release 1.6's commits, from their own placed databases.

.. list-table:: Spread at global route
   :header-rows: 1

   * - release, moved register
     - edges over the adjusted capacity
     - hold cells at global route (um²)
     - setup at global route (ns)
   * - 1.5, none
     - 90
     - 3,807
     - +0.08
   * - 1.5, u_regs.ack one site east
     - 109
     - 3,847
     - +0.10
   * - 1.5, u_score.product_q[0] one site west
     - 210
     - 4,264
     - +0.16
   * - 1.5, u_fit.g_measured[3].position_x_q[16] one site east
     - 137
     - 4,699
     - -0.03
   * - 1.6, none
     - 834
     - 7,767
     - +0.25
   * - 1.6, u_regs.ack one site east
     - 910
     - 7,027
     - -0.14
   * - 1.6, u_score.product_q[0] one site west
     - 1,013
     - 5,619
     - +0.25
   * - 1.6, u_fit.g_measured[3].position_x_q[16] one site east
     - 844
     - 4,180
     - +0.24

Release 1.5's overflow ranges over 90 to 210 edges and release 1.6's over 834 to 1,013, so the two do not overlap. The hold cells at global route range over 3,807 to 4,699 um² and 4,180 to 7,767 um².
