Integration notes
=================

Boxthorn-FRE, the fiducial registration engine of the board-camera ASIC, is delivered to the chip's top level as one flat hard block in IHP SG13G2 with seven SRAM macros. Its core clock clk runs at 8.333 ns at the slow corner and its APB clock pclk at 20 ns. The outline is fixed at 2,364.96 x 1,477.98 um.

Views
-----

``make views`` builds the hand-off views from the routed database:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - build/flow/final/fre_top.gds
   * - abstract
     - build/views/fre_top.lef
   * - timing, slow and fast
     - build/views/fre_top_slow.lib, fre_top_fast.lib (one session per corner)
   * - netlist
     - build/views/fre_top.v
   * - parasitics
     - build/views/fre_top_slow.spef, fre_top_fast.spef
   * - constraints
     - build/views/fre_top_func.sdc, fre_top_shift.sdc (as timed, against the built tree)
   * - pins
     - build/views/fre_top_pins.csv, also committed as views/fre_top_pins.csv

The Liberty views leave out the exceptions that run through the block (the writer drops -through and -to exceptions), so they may be tighter than the block. The slow view read +0.02 ns of setup in its own session against +0.276 ns at sign-off. We have not traced the difference.

Placement at the top
--------------------

- The frame-buffer block abuts the whole north edge. Our north pins follow its port order: pix_data[0] to pix_ready in the west half and res_data[0] to res_ready in the east half, bit 0 westmost.
- APB, clock, reset, MBIST and scan pins are on the west edge on Metal3. The north pins are on Metal4.
- Signals are routed on Metal2 to Metal5 over Metal1 rails. TopMetal1 carries only the supply straps, and TopMetal2 is left to the chip.

Power
-----

The standard-cell rails on Metal1 and the Metal5 straps over the macro rows are fed from TopMetal1 straps, which run north to south over the whole core and are the block's supply pins. VDD and VSS straps alternate every 60 um. The positions below are strap centres from ``views/fre_top_pins.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - layer, direction
     - TopMetal1, north to south
     - TopMetal1, north to south
   * - width, pitch
     - 6.0 um, 120 um
     - 6.0 um, 120 um
   * - full-length straps
     - 19, at x = 130.08 + 120·k um (130.08 to 2,290.08)
     - 20, at x = 70.08 + 120·k um (70.08 to 2,350.08)
   * - extent in y
     - 11.12 to 1,467.27 um
     - 11.12 (seven from 10.71) to 1,466.86 um
   * - short straps
     - 2, at x = 1,000.28 um, y = 11.12 to 227.43 um and 702.45 to 1,081.71 um
     - none
   * - pin shapes
     - 21
     - 20

The chip's TopMetal2 grid runs east to west across the block and must connect through TopVia2 to every VDD and VSS pin shape, the two short VDD straps included. Nothing of the block lies on TopMetal2.

Of the 3% static drop allowed per rail, the block uses the share below. It was computed with every TopMetal1 pin shape held as an ideal supply, so the drop in the chip's bumps and TopMetal2 grid comes on top of it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop, VDD
     - 0.098% of the 3%
     - whole sign-off at d910a93 (``runs/2026-12-24-signoff.rst``)
   * - static drop, VSS
     - 0.070% of the 3%
     - whole sign-off
   * - power, workload window, typical corner
     - 40.4 mW
     - whole sign-off

The block holds no decap cells. Fill is plain filler cells, because the kit's decap cells break rule M1.b.

Clocks and timing
-----------------

- clk (8.333 ns) and pclk (20 ns) are asynchronous. The top must not time paths between them.
- Pixel and result ports have 3.3 ns budgets on each side of the north edge, counted from the mean clock arrival at our port registers. The frame-buffer block must meet the same split.
- APB ports have 10 ns budgets against pclk.
- In scan shift both clocks run at 40 ns and scan_mode and scan_en are high.

Software
--------

- Load templates and configuration while no job runs, then write START.
- The frame-buffer block must mark the first region of each board by raising pix_last together with pix_first on its beat 0. A job discards beats until that mark, so a job started in the middle of a board waits for the next board.
- After MBIST the memory contents are undefined, so templates must be reloaded.
- A beat with res_error carries data 0. If any fiducial of a job fails, both transform beats carry res_error.
