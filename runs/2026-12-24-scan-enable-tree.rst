Scan enable tree
================

scan_en enters on the west edge and drives the SCE pin of every scan flop and the test enable of the 72 clock gates. Up to release 1.0 its network was whatever timing-driven global placement and the repairs made of it: 1,357 buffers, 3 to 40 levels and 16.8 ns of insertion delay at the slow corner. The flow now builds a tree itself, in a stage of its own between scan stitching and detailed placement (``flow/scan_enable_tree.tcl``, stage ``scan_enable``, database ``6_scan_enable.odb``).

The stage was developed on release 1.0's netlist (0e88f99) with the layout tool on 6 threads, at which the release flow gives the release's placed and global-route DEFs byte for byte. Its figures on release 1.1 come from the layout signed off in ``2026-12-24-release-1.1.rst``.

The tree
--------

The stage traces scan_en from the port through buffers and inverters, takes out the buffers (1,373 on release 1.0's netlist) that global placement left on it and keeps the scan enables it reached. It stops if any load is not a scan enable, if a scan enable sees scan_en inverted, or if the count differs from the scan flops and clock gates in the design.

Leaf size and cells come from the slow-corner Liberty and the placement estimate of the wires:

- The library sets a fanout limit of 8 on every output, and the sign-off's electrical check holds every pin to it. A sg13g2_buf_1 could take 49 scan enables of 4.85 fF within its capacitance limit less the 20% repair margin, and 66 within the slew limit, so the fanout limit sets the leaf size at 8. Leaves of about 20 would fail sign-off.
- Clusters are made by halving each set across its wider side into as few clusters as the size allows. A set that lies on both sides of a macro with nothing beside it is cut along the macro first, because a wire between the sides has to go round it.
- Each level is built with sg13g2_buf_1. The estimated load of each net then gives every buffer the smallest cell whose capacitance limit and slew, with the repair margins, still hold.
- The longest wire a buffer may drive is the layout tool's own figure for the slew limit, scaled by the square root of 0.8 for the slew margin, since a wire's slew grows with the square of its length. That gives 1,327 um, and loads farther away are reached through repeaters.

The buffers are placed FIRM on the nearest free site to their cluster centre, so that legalization moves the other cells round them. A buffer whose site lies in a fence joins that fence's group, and the fence-member step of detailed placement leaves dont_touch cells alone. The buffers and their nets are dont_touch, so no repair buffers, sizes or moves them. The port net is dont_touch too, and the root buffer beside the port serves as its input buffer.

.. code-block:: text

   scan_en: 7449 scan flops and 72 clock gates, 1390 placement buffers taken out
   leaf size 8: fanout limit 8, sg13g2_buf_1 takes 49 scan enables of 4.85 fF by capacitance and 66 by slew
   longest tree wire 1327 um
   scan_en tree level 1:    945 buffers (945 sg13g2_buf_1), 1 to 8 loads each
   scan_en tree level 2:    121 buffers (121 sg13g2_buf_1), 1 to 8 loads each
   scan_en tree level 3:     19 buffers (19 sg13g2_buf_1), 1 to 8 loads each
   scan_en tree level 4:      3 buffers (3 sg13g2_buf_2), 5 to 8 loads each
   scan_en tree root:         1 buffers (1 sg13g2_buf_2), 3 to 3 loads each
   scan_en tree repeaters:    2 buffers (2 sg13g2_buf_1), 1 to 1 loads each
   scan_en tree: 1091 buffers, 5 to 6 levels, placed a mean of 1.4 um and at most 131.3 um from their cluster centres
   scan_en tree, estimated: worst slew 1.487 ns (limit 2.507 ns), insertion delay 6.56 ns at the slow corner

These lines are release 1.1's. Most leaves drive 8 scan enables. The smaller ones come from cuts along macros and from sets whose count is not a multiple of 8. A buffer far from its centre drives flops that global placement left over a macro, and stands at the nearest free row beside it. After routing every tree buffer still had the cell and place that the stage gave it.

Results
-------

``make scan_enable_report`` times the routed block in shift mode at each corner, on the views' extraction and Liberty with the hand-off shift SDC, and was run the same way on release 1.0's build. Insertion delay runs from the port to the scan enables.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - scan_en buffers
     - 1,357
     - 1,091 (945 leaves, 121, 19 and 3 upper, root, 2 repeaters)
   * - levels
     - 3 to 40
     - 5 to 6
   * - insertion delay, slow (ns)
     - 0.63 to 16.83
     - 1.84 to 6.01
   * - insertion delay, fast (ns)
     - 0.24 to 6.21
     - 0.67 to 2.08
   * - worst slew on the tree, slow and fast (ns)
     - 1.021, 0.352
     - 1.416, 0.530
   * - scan_en setup slack in shift, slow and fast (ns)
     - +11.96, +23.27
     - +22.54, +27.21
   * - scan_en hold slack in shift, slow and fast (ns)
     - +0.76, +0.31
     - +1.95, +0.66
   * - buffers not built by the tree stage
     - 1,357
     - 0

The slew limit is 2.507 ns. Hold at the fast corner is met by the tree's own delay, with no hold cell on it. No repair touched the tree: every buffer on scan_en in the routed netlist is one that the stage built.

On release 1.0's netlist the tree alone gave 241 gcell edges over the adjusted capacity at global route, against 208, and 2.9% more routed wire (4,772 mm against 4,639), with the sign-off's setup and hold slack at +0.467 and +0.117 ns. The global-route figures of release 1.1, where the fit region was enlarged at the same time, are in ``2026-12-24-release-1.1-layout.rst``.

Run-to-run spread on release 1.0's netlist
------------------------------------------

Global route overflow and routed slack came out a little worse than the release, so we measured how far the flow moves on its own. One flop was moved by one site before the repairs of detailed placement, in the release flow and in the tree flow alike.

.. list-table::
   :header-rows: 1

   * - flow
     - moved flop
     - edges over capacity
     - setup at global route (ns)
     - setup routed (ns)
     - routed wire (mm)
   * - release
     - none
     - 208
     - +0.60
     - +0.56
     - 4,639
   * - release
     - u_regs.ack, one site east
     - 273
     - +0.62
     - +0.38
     - 4,711
   * - release
     - u_score.product_q[0], one site west
     - 221
     - +0.63
     - +0.50
     - 4,640
   * - tree
     - none
     - 241
     - +0.58
     - +0.48
     - 4,772
   * - tree
     - u_regs.ack, one site east
     - 247
     - +0.55
     - +0.42
     - 4,776
   * - tree
     - u_score.product_q[0], one site west
     - 262
     - +0.58
     - +0.55
     - 4,740

A one-site move changes the release's overflow by up to 65 edges and its routed setup slack by 0.18 ns, so single runs are compared within that spread. Over the three runs each, routed setup slack is the same (+0.48 ns on average), global-route setup is 0.05 ns lower and overflow 16 edges higher with the tree. The one change that holds in every run is wire. The tree's own routed wire is 165 mm, against 122 to 155 mm for the network that repair built, because a balanced tree of fanout 8 needs the upper levels that a chain of buffers does without. The whole block is about 100 mm (2%) longer on average. The rest of that varies with the repairs, which added between 690 and 1,250 hold buffers from run to run in both flows.

Tried and not kept
------------------

- Leaves clustered within each fence, so that every leaf stood in the fence of its loads, gave 390 edges over capacity. In the bit-slice columns those leaves ran up and down 28.8 um-wide fences and took vertical tracks, which are the ones that overflow there.
- Tree buffers kept out of every fence gave 281 to 307 edges over three runs, with buffers up to 816 um from their cluster centres.
- Tree buffers placed but not fixed moved a mean of 1.6 um and at most 13 um by the end of routing, and gave 260 to 289 edges and +0.33 to +0.48 ns routed over three runs, with the same wire.

Not checked here
----------------

- The stage was seen to stop on a scan enable left unconnected, on a buffer turned into an inverter, on a gate input moved onto scan_en, on a buffer list too weak for an upper level, and on margins loose enough to let the tree break the slew limit. These were runs on broken copies, and no make target repeats them.
- The first complete run left the tree buffers' supply pins unconnected until the finish stage. The placement check found 2,180 open supply pins, and the stage now connects them.
- In one run before that fix the sign-off read a 2.22 ns slew (limit 2.507) at a register-file RESET_B, driven by a sg13g2_buf_1 over 0.31 pF of wire, where the layout tool's timer gave the driver no output slew. It is not on the scan_en tree and did not recur.
