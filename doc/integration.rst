Integration notes
=================

Boxthorn-FRE is delivered as a hard block for the chip's top level. These notes list what the top must provide and what it receives.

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
- APB, clock, reset, MBIST and scan pins are on the west edge.
- Signals use Metal1 to Metal5. The block's supply pins are TopMetal1 straps running north to south. TopMetal2 is free for the chip's grid, which connects to our TopMetal1 straps.
- The static IR drop of 3% per rail is the block's own share, measured with sources on its TopMetal1 straps. The chip's grid drop adds to it.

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
