Integration notes
=================

Boxthorn-FRE is delivered as a hard block for the chip's top level. These notes list what the top must provide and what it receives.

Views
-----

``make views`` builds the hand-off views from the routed database and checks them. Every file is in build/views/.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - build/flow/final/fre_top.gds
   * - abstract
     - fre_top.lef
   * - timing, slow and fast
     - fre_top_slow_1p08V_125C.lib, fre_top_fast_1p32V_m40C.lib
   * - netlist, and with supply pins for LVS
     - fre_top.v, fre_top_lvs.v
   * - parasitics, slow and fast
     - fre_top_slow_1p08V_125C.spef, fre_top_fast_1p32V_m40C.spef
   * - constraints
     - fre_top_func.sdc, fre_top_shift.sdc
   * - pins
     - fre_top_pins.csv, also committed as views/fre_top_pins.csv

The views are made as the sign-off times the block. The Liberty views read the flow platform's standard-cell Liberty, which the sign-off reads too. The parasitics are one extraction with the kit's rules and the technology's cut resistances, and each corner's SPEF scales capacitance by 1.12 (slow) or 0.88 (fast), with resistance nominal as at sign-off. Each corner's model is written in a session of its own, from the functional SDC without its driving cells.

The hand-off SDC of each mode is the sign-off SDC with the mean clock arrival written out as a reference register (``-reference_pin``), chosen at the slow corner, so it reads with the netlist and the standard-cell and SRAM Liberty alone. Every exception keeps its reason from the sign-off SDC.

The abstract blocks Metal1 to Metal5 over the whole die, and TopMetal1 everywhere but on our supply straps. TopMetal2 is free.

Timing of the views
~~~~~~~~~~~~~~~~~~~

The slow Liberty view used to read +0.02 ns of worst setup slack against +0.276 ns at sign-off. Both figures belong to the same internal path (u_fit.u_alu.result_valid to u_fit.u_sequencer.rd_q[2]), and the Liberty view holds only port arcs, so the +0.02 ns was the routed block timed in the session that wrote the views. Two differences from the sign-off made it:

- The views read the kit's standard-cell Liberty (revision 0.1.4), as the layout stages do. The sign-off reads the flow platform's (revision 0.1.3). With the kit's Liberty the path reads 0.226 ns less.
- The views took the layout tool's own extraction, which reads 0.030 ns less on the path than the sign-off's extraction.

With both changed, the session that writes the views reads +0.275 ns of setup and +0.348 ns of hold at the slow corner, and +0.117 ns of hold at the fast corner, as the sign-off does. The derates, clock propagation and corner were already the sign-off's.

The bounds on rst_n, mbist_start and presetn ignore clock latency (``set_max_delay -ignore_clock_latency``). A Liberty setup arc always contains the clock latency to its register, so the model would give these pins the block's insertion delay as extra slack. At the top, bound these three pins to their sign-off value less the model's min_clock_tree_path of clk or pclk (1.42 ns and 0.41 ns at the slow corner).

Checks
~~~~~~

``make views`` fails unless every check passes, and ``make views_selftest`` shows each check failing on a broken input.

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - broken input
   * - port timing
     - setup and hold slack of every input, and late and early slack of every output, of each Liberty view match the routed netlist with its SPEF, each timed in its own session at the same corner, within 10 ps
     - slow view with its setup arcs moved
   * - constraints
     - each hand-off SDC reads with the view netlist and Liberty alone, sources no file and names nothing that is not there
     - SDC naming a missing port
   * - abstract
     - pins match views/fre_top_pins.csv in side, order and layer, supply pins on TopMetal1 only, obstructions as above
     - pin moved to another layer
   * - parasitics
     - every SPEF net is a netlist net, and every net with two or more connections has parasitics
     - SPEF with a renamed net

Both sides of the port timing check take the functional SDC with port delays counted from the clock pins and without driving cells. The three latency-free bounds are timed against the clock there, so their arcs are compared too. At the last build the worst difference was 3.7 ps at the slow corner (scan_out[3], late) and 0.9 ps at the fast corner (res_data[10], late), over 487 figures each.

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
