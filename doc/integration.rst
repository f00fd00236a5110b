Integration notes
=================

Boxthorn-FRE, the fiducial registration engine of the board-camera ASIC, is delivered to the chip's top level as one flat hard block in IHP SG13G2 with seven SRAM macros. Its core clock clk runs at 7.142 ns (140 MHz) at the slow corner from release 1.5, and at 8.333 ns in release 1.4, the 120 MHz part, and its APB clock pclk at 20 ns. The outline is fixed at 2,364.96 x 1,477.98 um.

Views
-----

``make views`` builds the hand-off views from the routed database into build/views/ and checks them. Release 1.7's views, like those of releases 1.5 and 1.6, carry the 7.142 ns clock. Release 1.4's are built at its own commit, 08303d9, into build/eco2/views/ (see "Release 1.4").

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

The views of release 1.1 were built by the from-empty release run at 4d20c07 (``runs/2026-12-24-release-1.1.rst``), from the database that the sign-off passed. Release 1.1 keeps release 1.0's outline, pin file, supply pins and macro places. The sign-off's rebuilt check holds the pin file and the abstract's outline, pin shapes and obstructions equal to the committed copies of release 1.0's (``views/fre_top_pins.csv``, ``views/fre_top_lef_geometry.txt``), so a chip floorplan built on release 1.0's abstract takes release 1.1 unchanged. Only the antenna figures of the abstract's pins, the timing views, the netlists and the parasitics change.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the SCORE_MIN register at 0x014 and its failure rule (``interface.rst``) to release 1.1 as a functional ECO on release 1.1's routed database (``plan.rst``, "ECO 1" under "ECO procedure"). At its commit (94b1381) ``make eco1_views`` built its views into build/eco1/views/ with the same names, from the ECO's database, by the same view stages and checks. For the chip, release 1.2 changed:

- the register map: SCORE_MIN at 0x014 (reset 0x8000), where release 1.1 answered PSLVERR. Software that leaves it at its reset value gets release 1.1's results.
- the netlist, the parasitics and the timing views, with 714 cells added and 337 removed around u_regs and u_ctrl, and no cell of release 1.1 moved
- the power, 38.94 mW against 38.81 mW in the same workload
- the internal timing of the new comparator paths, which the Liberty views do not show. At sign-off the block's worst setup slack is +0.185 ns (release 1.1: +0.453 ns) and its worst hold slack +0.109 ns (+0.110 ns).

Ports, outline, pin file, supply pins, macro places and the abstract's geometry are unchanged. The sign-off of release 1.2 holds the pin file and the LEF geometry equal to the committed copies, and its frozen check holds ports, pins, pin order and outline equal to release 1.1's. In the release 1.2 run the view timing check read a worst difference of 1.9 ps (apb_psel, setup) at the slow corner and 1.4 ps (mbist_fail[6], late) at the fast corner.

Release 1.3
~~~~~~~~~~~

Release 1.3 merges release 1.2's change into the sources and re-implements the block from synthesis, with spare cells for metal-only fixes (``plan.rst``, "Spare cells"). ``make views`` builds its views as before, into build/views/. Its function and register map are release 1.2's. For the chip, release 1.3 changes:

- the netlist, the parasitics and the timing views of a new placement and routing, with 47 groups of spare cells (752 cells, 11,939 um², instance names ``spare_g*``). The spare gates have tied inputs and open outputs, and the 94 spare flops are on the clock trees, the scan_en tree, their domain's reset and the scan chains (92 flops on clk, 2 on pclk), so the chain lengths change.
- the power, 40.26 mW against 38.94 mW for release 1.2 in the same workload, with the spare flops' clock load among it
- the block's internal timing. At sign-off the worst setup slack is +0.362 ns (release 1.2: +0.185 ns, release 1.1: +0.453 ns) and the worst hold slack +0.113 ns.

Ports, outline, pin file, supply pins, macro places and the abstract's geometry are unchanged, and the sign-off's rebuilt check holds the pin file and the LEF geometry equal to the committed copies. In the release 1.3 run the view timing check read a worst difference of 3.8 ps (mbist_fail[6], late) at the slow corner and 2.1 ps (scan_out[5], late) at the fast corner. A later fix in metal alone keeps the base layers of release 1.3's GDS, whose fingerprints are in ``runs/2026-12-24-release-1.3.rst``.

Release 1.4
~~~~~~~~~~~

Release 1.4 adds STATUS bit 4, SCORE_FAILED (``interface.rst``), as a metal-only ECO on release 1.3's routed database (``plan.rst``, "ECO 2"). ``make views`` builds its views into build/eco2/views/ from the ECO's database, by the same view stages and checks. For the chip, release 1.4 changes:

- STATUS bit 4, write 1 to clear, 0 after rst_n. In release 1.3 the bit read 0 and ignored writes. apb_irq does not follow it.
- the masks of Metal1 to Metal5 and Via1 to Via4, where 23 nets were rerouted to wire nine spare cells (``spare_g030_*``, ``spare_g039_*``) into the logic. Every layer below Metal1 is release 1.3's: the base-layer fingerprint of release 1.4's GDS equals release 1.3's recorded 047352cd…, and TopVia1 and TopMetal1 are unchanged.
- the netlist (nine spares connected, no cell added, removed, moved or resized), the parasitics and the timing views

Ports, outline, pin file, supply pins, macro places, the abstract's geometry and the base layers are unchanged, and the sign-off's rebuilt check holds the pin file and the LEF geometry equal to the committed copies. The spare flop that holds the bit keeps its place on its scan chain, so the chain lengths are release 1.3's. In the release 1.4 run the view timing check read a worst difference of 3.8 ps (mbist_fail[6], late) at the slow corner and 2.2 ps (scan_out[5], late) at the fast corner (``runs/2026-12-25-release-1.4.rst``).

Release 1.5
~~~~~~~~~~~

Release 1.5 is the 140 MHz grade of the block. It merges release 1.4's SCORE_FAILED into the RTL and re-implements the block from synthesis at 7.142 ns (``plan.rst``, "Release 1.5"). ``make views`` builds its views into build/views/. Its function and register map are release 1.4's. For the chip, release 1.5 changes:

- the core clock clk, 7.142 ns at the slow corner with the same uncertainties and derates, and the bounds on rst_n, mbist_start and the clk-pclk crossings, now 7.142 ns
- the timing views, the netlists, the parasitics and every mask, since the block was placed and routed again. Each macro is clocked 0 to 0.65 ns ahead of its capture registers from an earlier point of the tree, inside the block
- the length of an APB access, now 8 to 10 pclk cycles (9 to 11 for a template word), because the bridge raises apb_pready only after its handshake with the core has returned to idle (``interface.rst``, "Registers" and "Clock crossing")

Ports, outline, pin file, supply pins, macro places and the abstract's geometry are unchanged, and the sign-off's rebuilt check holds the pin file and the LEF geometry equal to the committed copies. The port budgets stay in ns, so the pixel and result ports keep 3.84 ns of the cycle and the frame-buffer block must meet 3.3 ns on its side as before. In the release 1.5 run the view timing check read a worst difference of 3.6 ps (scan_out[5], late) at the slow corner and 0.5 ps (apb_prdata[9], late) at the fast corner (``runs/2026-12-25-release-1.5.rst``). Release 1.4 stays the 120 MHz part, built from its commit, 08303d9.

Some figures rest on models rather than on the layout, and are estimates:

- The power (38.8 mW, against 40.7 mW at release 1.0) is taken at the typical corner over the workload run, with activity from a simulation without cell delays, so glitch power is left out. The SRAMs' share comes from their Liberty at that corner. The static drop is computed from this power.
- DRC and LVS treat the three SRAM masters as the kit's black boxes and check them at their edges only. The routing around them follows their abstract (LEF) views.
- The timing of every corner uses the SRAMs' own slow, typical and fast Liberty, so no timing figure rests on a typical-only model.

The views are made as the sign-off times the block. The Liberty views read the flow platform's standard-cell Liberty, which the sign-off reads too. The parasitics are one extraction with the kit's rules and the technology's cut resistances, and each corner's SPEF scales capacitance by 1.12 (slow) or 0.88 (fast), with resistance nominal as at sign-off. Each corner's model is written in a session of its own, from the functional SDC without its driving cells.

The hand-off SDC of each mode is the sign-off SDC with the mean clock arrival written out as a reference register (``-reference_pin``), chosen at the slow corner, so it reads with the netlist and the standard-cell and SRAM Liberty alone. Every exception keeps its reason from the sign-off SDC.

The abstract blocks Metal1 to Metal5 over the whole die, and TopMetal1 everywhere but on our supply straps. TopMetal2 is free.

Release 1.6
~~~~~~~~~~~

Release 1.6 takes power out of the 140 MHz grade (``plan.rst``, "Release 1.6"). Its function, register map, pin timing and cycle counts at the pins are release 1.5's, and the locked testbench with its pace and fetch checks passes unchanged (17,142 cycles a region). ``make views`` builds its views into build/views/. For the chip, release 1.6 changes:

- the power, 29.52 mW on the workload at the typical corner against 46.71 mW for release 1.5, because 48 more clock gates stop the clocks of idle units and of held register groups. The static drop falls with it.
- the clock tree inside the block. Its insertion at the slow corner is now 1.84 to 2.02 ns to the registers after the tree (release 1.5: 1.64 to 1.85 ns), and the model's min_clock_tree_path is 1.07 ns for clk and 0.40 ns for pclk (see "Timing of the views").
- the spare cells: 155 groups (2,480 cells, 39,373 um², 310 spare flops on the ungated tree), so that every logic cell lies within 200 um of a group and every cell of u_fit, u_regs and u_ctrl within 120 um. A metal-only ECO has spares in reach anywhere in the block.
- the timing views, the netlists, the parasitics and every mask, since the block was synthesized, placed and routed again. At sign-off the worst setup slack is 0.287 ns and the worst hold slack 0.106 ns.

Ports, outline, pin file, supply pins, macro places and the abstract's geometry are unchanged, and the sign-off's rebuilt check holds the pin file and the LEF geometry equal to the committed copies. In the release 1.6 run the view timing check read a worst difference of 6.1 ps (mbist_fail[0], output delay) at the slow corner and 2.6 ps (mbist_fail[1], output delay) at the fast corner (``runs/2026-12-25-release-1.6.rst``). Release 1.5 stays buildable from its commit, 7d6d45c.

Release 1.7
~~~~~~~~~~~

Release 1.7 traces four figures of release 1.6's layout to their causes (``plan.rst``, "Release 1.7"). Its function, RTL, register map, pin timing and cycle counts at the pins are release 1.6's, and ``make views`` builds its views into build/views/. For the chip, release 1.7 changes:

- the power, 27.42 mW on the workload at the typical corner against 29.52 mW for release 1.6, most of it from 110 spare flops in place of 310.
- the spare cells: 169 groups (2,476 cells, 28,450 um²). Every group keeps its gates, and 55 keep their flops (104 on clk, 6 on pclk), so that every clk register lies within 300 um of a clk spare flop (200 um in u_fit, u_regs and u_ctrl) and every pclk register within 200 um of a pclk spare flop.
- the scan chains, stitched by clock-gate subtree: 1,069 to 1,070 flops on each clk chain and 96 on pclk.
- the clock tree inside the block. Its insertion at the slow corner is 2.01 to 2.21 ns to the registers after the tree (release 1.6: 1.84 to 2.02 ns).
- the timing views, the netlists, the parasitics and every mask, since the block was placed and routed again. At sign-off the worst setup slack is 0.332 ns and the worst hold slack 0.103 ns. A metal-only ECO on release 1.7 keeps its base-layer fingerprint, f8691c28… (``runs/2026-12-25-release-1.7.rst``).

Ports, outline, pin file, supply pins, macro places and the abstract's geometry are unchanged, and the sign-off's rebuilt check holds the pin file and the LEF geometry equal to the committed copies. The channels between the macro columns now hold no cells. In the release 1.7 run the view timing check read a worst difference of 4.3 ps (res_data[55], output delay) at the slow corner and 0.5 ps (scan_out[6], output delay) at the fast corner. Release 1.6 stays buildable from its commit, f16a5bb.

Release 1.8
~~~~~~~~~~~

Release 1.8 changes the testbenches alone (``plan.rst``, "Release 1.8"). Its RTL is release 1.7's byte for byte, and its constraints, flow and layout are release 1.7's, so its GDS and views are release 1.7's. For the chip, release 1.8 changes:

- the SRAM simulation models. The project's own models in ``tb/models`` stand in for the kit's in every simulation, behave as the kit's at every pin, and raise an error where A_BIST_EN changes without both memory enables low at the clk edges on either side of it. A chip-level simulation may use them in place of the kit's models to carry that check. They need a 1 ps time precision and a zero-delay netlist, because they tell a reset or scan cut from a clocked change by whether it comes in the time step of an A_CLK edge.
- ``interface.rst`` ("Memory test") now states what a core reset or scan entry does to A_BIST_EN and the memory enables.

Release 1.9
~~~~~~~~~~~

Release 1.9 mends three faults of release 1.8's RTL and places and routes the block again (``runs/2026-12-26-release-1.9.rst``). Its register map, formats and cycle counts at the pins are release 1.8's, and ``make views`` builds its views into build/views/. For the chip, release 1.9 changes:

- pix_ready, which is low from the cycle after the engine takes a beat that ends the job's ingest, where release 1.8 took one more beat (``interface.rst``, "Pixel stream").
- the core reset (see Resets). pix_ready and the result port clear at the third rising clk edge after rst_n falls, or the fourth, and change only at clk edges. The core leaves reset at the fifth or sixth rising clk edge after rst_n rises, three edges later than before, and clk must run while rst_n is low. After power-up the ports are unknown until the third clk edge with rst_n low.
- template writes cut by rst_n, which are performed whole at their own address or not at all.
- the SRAM simulation models, which also raise an error where A_ADDR, A_DIN or A_BM changes during an access away from an A_CLK edge.
- the timing views, the netlists, the parasitics and every mask. At sign-off the worst setup slack is 0.257 ns and the worst hold slack 0.107 ns. A metal-only ECO on release 1.9 keeps its base-layer fingerprint, 61974197… The spare cells are 172 groups (2,514 cells), 53 of them with flops (102 on clk, 4 on pclk), and the scan chains take 1,069 to 1,070 flops on clk and 94 on pclk.

Ports, outline, pin file, supply pins, macro places and the abstract's geometry are unchanged, and the sign-off's rebuilt check holds the pin file and the LEF geometry equal to the committed copies. In the release 1.9 run the view timing check read a worst difference of 4.4 ps (res_first, output delay) at the slow corner and 1.7 ps (mbist_fail[5], output delay) at the fast corner. Release 1.8 stays buildable from its commit, 805b282.

Timing of the views
~~~~~~~~~~~~~~~~~~~

On the layout signed off at d910a93, the slow Liberty view read +0.02 ns of worst setup slack against +0.276 ns at sign-off. Both figures belong to the same internal path (u_fit.u_alu.result_valid to u_fit.u_sequencer.rd_q[2]), and the Liberty view holds only port arcs, so the +0.02 ns was the routed block timed in the session that wrote the views. Two differences from the sign-off made it:

- The views read the kit's standard-cell Liberty (revision 0.1.4), as the layout stages do. The sign-off reads the flow platform's (revision 0.1.3). With the kit's Liberty the path reads 0.226 ns less.
- The views took the layout tool's own extraction, which reads 0.030 ns less on the path than the sign-off's extraction.

With both changed, the session that wrote the views of that layout read +0.275 ns of setup and +0.348 ns of hold at the slow corner, and +0.117 ns of hold at the fast corner, as the sign-off did. In the release 1.1 run it reads +0.454 ns of setup at the slow corner and +0.110 ns of hold at the fast corner, against +0.453 ns and +0.110 ns at sign-off. The derates, clock propagation and corner were already the sign-off's.

The bounds on rst_n, mbist_start and presetn ignore clock latency (``set_max_delay -ignore_clock_latency``). A Liberty setup arc always contains the clock latency to its register, so the model would give these pins the block's insertion delay as extra slack. At the top, bound these three pins to their sign-off value less the model's min_clock_tree_path of clk or pclk. In release 1.9's slow view these are 0.73 ns and 0.41 ns at the smallest input slew, where u_bank3's early macro tap sits nearest the root.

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

Both sides of the port timing check take the functional SDC with port delays counted from the clock pins and without driving cells. The three latency-free bounds are timed against the clock there, so their arcs are compared too. In the release 1.1 run the worst difference was 2.0 ps at the slow corner (apb_psel, setup) and 1.4 ps at the fast corner (mbist_fail[6], late), over 487 figures each.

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
     - 0.06% of the 3%
     - release 1.9 run (``runs/2026-12-26-release-1.9.rst``)
   * - static drop, VSS
     - 0.04% of the 3%
     - release 1.9 run
   * - power, workload window, typical corner
     - 27.07 mW (estimate)
     - release 1.9 run

Clocks and timing
-----------------

The block is timed in two modes, func (scan_mode and scan_en held low) and shift (scan_mode held high), with one SDC each in ``constraints/``. Both modes use 5% early and late derates on cells and nets.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty, setup and hold
     - driver
   * - clk
     - 7.142 ns
     - 40 ns
     - 0.25 ns, 0.05 ns
     - sg13g2_buf_8
   * - pclk
     - 20 ns
     - 40 ns
     - 0.25 ns, 0.05 ns
     - sg13g2_buf_8

clk and pclk are asynchronous in both modes, and the top must not time paths between them. Inside the block every crossing passes a two-flop synchroniser or is held stable while one does. The SDCs bound the crossings with set_max_delay -ignore_clock_latency (7.142 ns in func, 40 ns in shift) and drop hold between the two clocks.

Port delays are external delays, counted from the mean arrival of the port's clock at the block's port registers. The frame-buffer block must meet the same 3.3 ns split on its side of the north edge, and the APB fabric the 10 ns split of pclk. Every input not named as a clock is driven by sg13g2_buf_4.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, min and max (ns)
     - shift, min and max (ns)
     - load
   * - pix_data, pix_first, pix_last, pix_valid, res_ready
     - clk
     - input 0.0, 3.3
     - input 0.0, 3.3
     -
   * - pix_ready, res_data, res_first, res_last, res_error, res_valid
     - clk
     - output 0.0, 3.3
     - output 0.0, 3.3
     - 10 fF
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - pclk
     - input 0.0, 10.0
     - input 0.0, 10.0
     -
   * - apb_prdata, apb_pready, apb_pslverr, apb_irq
     - pclk
     - output 0.0, 10.0
     - output 0.0, 10.0
     - 20 fF
   * - mbist_done, mbist_fail
     - clk
     - output 0.0, 3.3
     - output 0.0, 3.3
     - 20 fF
   * - scan_in[6:0]
     - clk
     - input 0.0, 3.3
     - input 0.0, 10.0
     -
   * - scan_out[6:0]
     - clk
     - output 0.0, 3.3
     - output 0.0, 10.0
     - 20 fF
   * - scan_in[7]
     - pclk
     - input 0.0, 3.3
     - input 0.0, 10.0
     -
   * - scan_out[7]
     - pclk
     - output 0.0, 3.3
     - output 0.0, 10.0
     - 20 fF
   * - scan_en
     - clk and pclk
     - held at 0, not timed
     - input 0.0, 10.0 against each clock
     -
   * - scan_mode
     -
     - held at 0
     - held at 1
     -
   * - rst_n
     - asynchronous
     - max delay 7.142, no hold
     - max delay 40.0, no hold
     -
   * - presetn
     - asynchronous
     - max delay 20.0, no hold
     - max delay 40.0, no hold
     -
   * - mbist_start
     - asynchronous
     - max delay 7.142, no hold
     - max delay 40.0, no hold
     -

rst_n, presetn and mbist_start have no port budget. Each enters a two-flop synchroniser, and its pin-to-flop delay is bounded by one period of its clock with no hold or removal check.

The budgets rest on the block's clock insertion delay and on how close its port registers sit to the mean arrival. The figures are those of release 1.9's layout, the one handed off:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - clk tree latency to the registers, slow corner
     - 2.05 to 2.30 ns after the tree, 2.07 to 2.41 ns routed (release 1.8: 2.01 to 2.21 ns and 1.91 to 2.18 ns)
     - ``make clock_report``, release 1.9 run
   * - mean clk arrival at the port registers, slow corner
     - 2.114 ns
     - sign-off, release 1.9 run
   * - mean pclk arrival at the port registers, slow corner
     - 0.487 ns
     - sign-off, release 1.9 run
   * - port register skew from the mean arrival, clk
     - 65 ps (at most 500)
     - sign-off, release 1.9 run
   * - port register skew from the mean arrival, pclk
     - 4 ps (at most 600)
     - sign-off, release 1.9 run
   * - worst setup slack, func, slow corner
     - +0.257 ns
     - sign-off, release 1.9 run
   * - worst hold slack, all modes and corners
     - +0.107 ns (func, fast corner)
     - sign-off, release 1.9 run

The release 1.9 run is ``runs/2026-12-26-release-1.9.rst``.

Resets
------

presetn asserts asynchronously and is released through a two-flop synchroniser on pclk (``fre_reset_sync``, instance u_apb_reset). rst_n enters a two-flop synchroniser on clk that asserts asynchronously and resets only the memory test, and three clk stages behind it put the rest of the core into reset at clk edges (``fre_core_reset``, instance u_core_reset). pix_ready and the result port clear at the third rising clk edge after rst_n falls, or the fourth when the first stage resolves late, the rest of the core just after it and the ingest one edge later. So the north-edge outputs change only at clk edges, and a template write cut by rst_n is performed whole at its own address or not at all. A reset must stay low for at least the time in the table, given with its cycles at the functional periods (``doc/interface.rst``).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - alone
   * - rst_n
     - 80 ns (4 pclk cycles, 11.2 clk cycles)
     - The core returns to idle. A job is abandoned, pix_ready and res_valid go low, res_data, res_first, res_last and res_error go to 0, an offered result beat is withdrawn and a pixel beat kept for the next job is dropped. The configuration registers return to their reset values, STATUS, mbist_done and mbist_fail return to 0, and a running memory test stops. The template memories keep their contents, except during a memory test. APB accesses end with PSLVERR until the core has left reset and its state has reached pclk.
   * - presetn
     - 100 ns (14 clk and 5 pclk cycles)
     - The APB side of the bridge returns to idle and apb_irq goes low. The core keeps running. An access cut by the reset takes effect once or not at all.

The presetn length covers the longest core-side access (8 clk cycles) plus three clk cycles, so that an access started in the core before the reset ends before the bridge can start another. The following rules come from the RTL:

- Both clocks must run while either reset is low. The request, acknowledge and core-state synchronisers of ``fre_apb_bridge`` have no reset and clear only by clocking.
- At power-up both resets are asserted together. They may be released in either order, each after its own length. While rst_n is still low, APB accesses end with PSLVERR (``fre_apb_bridge``).
- clk must run while rst_n is low, because the core enters reset only at clk edges.
- After rst_n rises, APB accesses end with PSLVERR for up to 7 clk and 3 pclk cycles: five or six clk edges in u_core_reset, one for the bridge's core-state flop and up to three pclk edges through its synchroniser (``fre_core_reset``, ``fre_apb_bridge``).
- mbist_start must be low when rst_n is released, and may rise no earlier than three clk cycles after rst_n rises. The reset clears the start synchroniser of ``fre_mbist`` until two clk edges after rst_n rises, so a pin already high is taken as a rising edge and starts a memory test, and a two-cycle request that rises just after the release is lost.
- scan_mode must be low in functional use. While it is high each synchroniser passes its pin straight to the flops.

Software
--------

- Load templates and configuration while no job runs, then write START.
- The frame-buffer block must mark the first region of each board by raising pix_last together with pix_first on its beat 0. A job discards beats until that mark, so a job started in the middle of a board waits for the next board.
- A beat with res_error carries data 0. If any fiducial of a job fails, both transform beats carry res_error.
- From release 1.2, SCORE_MIN sets the lowest passing score. Write it with the configuration before START. The reset value 0x8000 passes every score, and presetn alone keeps the value written.

Test
----

Scan
~~~~

Every flop is a scan flop (sg13g2_sdfrbpq_1). The chains are stitched by location after global placement, and each chain stays on one clock.

.. list-table::
   :header-rows: 1

   * - chain
     - pins
     - clock
     - flops
   * - 0 to 6
     - scan_in[0] to scan_in[6], scan_out[0] to scan_out[6]
     - clk
     - 1,069 to 1,070 (chain 0 takes 1,069)
   * - 7
     - scan_in[7], scan_out[7]
     - pclk
     - 94

The lengths are those of release 1.9's layout, checked by the routed floorplan check and shifted through in the scan shift simulation of the release run, 7,583 flops in all with the 106 spare flops. A metal-only fix that takes a spare flop keeps the chains as they are.

A scan test runs as follows:

1. Hold rst_n and presetn high and mbist_start low, and raise scan_mode for the whole test. In scan mode each reset synchroniser passes its pin straight to the flops, and the shift SDC checks no removal from the reset pins, so they must not change while the clocks run. Every macro's A_MEN and A_BIST_EN are held low, so scan neither tests nor writes the SRAMs.
2. Run clk and pclk at 40 ns. Raise scan_en to shift, drive scan_in and strobe scan_out within the shift budgets of the port table.
3. Lower scan_en for capture and raise it for the next shift. scan_en is timed as a tester input, with the scan data's budget against each clock. Capture one clock at a time, or mask the flops that take data from the other clock, because the paths between clk and pclk have no hold check in shift either.
4. To leave scan mode, lower scan_en, pull both rst_n and presetn low while scan_mode is still high, then lower scan_mode and release each reset after its minimum length. Until then every flop, the two reset synchronisers included, holds scan data, and rst_n clears the three clk stages of u_core_reset only while scan_mode is high. With both resets low before scan_mode falls, no unit can run from that data. Chains 0 to 6 need rst_n and chain 7 needs presetn.

No check covers the memory contents across a scan test, so software loads the templates again afterwards.

Memory test
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - use
   * - mbist_start
     - in
     - asynchronous
     - A rising edge requests a test. The pin passes a two-flop synchroniser and an edge detector on clk (``fre_mbist``), so it must stay high for at least two clk cycles and then low for at least two before the next request. A rising edge during a test is ignored.
   * - mbist_done
     - out
     - clk
     - Is low from the fourth rising clk edge after the rising edge of mbist_start that requests a test, rises at the end of the test and stays high until the next request or rst_n.
   * - mbist_fail[6:0]
     - out
     - clk
     - One sticky bit per macro, valid while mbist_done is high and cleared by the next request or rst_n. Bits 0 to 3 are u_bank0 to u_bank3, bit 4 u_quarter, bit 5 u_fine_tmpl and bit 6 u_coarse_tmpl.

The test waits until no job, ingest or APB access is in progress, and then runs March C- on all seven macros at once through their BIST ports. It takes about 5,130 clk cycles (37 us at 7.142 ns), 5,120 of them for the March elements over 512 words. While it runs, STATUS.MBIST_BUSY is high and pix_ready stays low. START, template reads and writes, and writes to JOB, EDGE_MIN, SCORE_MIN, ORIGIN, NOMINAL_X and NOMINAL_Y end with PSLVERR, while a CONTROL write without START is served and writes IRQ_ENABLE. A pixel beat kept for the next job stays kept. rst_n stops a test. The memory contents are undefined after a test, whole or cut, so software must reload the templates.

Fill, DRC and LVS
-----------------

The block ships without metal fill. Its layout holds filler cells only, and the kit's density rules were not run on it, because the locked limits of the sign-off hold no density deck. The chip's metal fill and its density check must cover the block's area on every layer.

DRC ran the kit's main and extra rules on the merged GDS. In DRC and LVS the three SRAM masters (RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist and RM_IHPSG13_1P_256x16_c2_bm_bist) are the kit's black boxes, checked at their edges but not inside.

Limits and open items
---------------------

The figures are those of the runs named. The release 1.9 run is ``runs/2026-12-26-release-1.9.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 17 35

   * - item
     - figure
     - run or record
     - reason
   * - static drop
     - VDD 0.06%, VSS 0.04% of the 3%, at 140 MHz
     - release 1.9 run
     - Every TopMetal1 pin shape is taken as an ideal source. The chip's bump plan and TopMetal2 grid are not modelled.
   * - RTL to netlist, sign-off command
     - 861 of 24,207 compare points (lane accumulator bits, u_lane.acc_ii) rest on 20,000 random cycles in 64 runs, with no difference. 6,616 of the 7,477 registers' next states are proved.
     - release 1.9 run
     - The sign-off's checker does not prove the accumulator bits. The project's own equivalence check proves the placed and the routed netlists equal to the RTL in full (``make equiv``, ``make equiv_routed``), and the sign-off proves the routed netlist equal to the synthesised one for all 7,477 registers.
   * - equivalence in functional mode only
     - scan_mode = scan_en = 0, scan_out not compared
     - release run, own equivalence checks
     - Scan is covered by the scan shift simulation through all eight chains, on the placed netlist without delays.
   * - scan_en buffer tree
     - 1,108 buffers in 5 to 6 levels, 2.86 to 6.53 ns insertion delay at the slow corner, shift setup slack +21.93 ns at slow and hold slack +0.97 ns at fast
     - release 1.9 run, ``make scan_enable_report``
     - The flow builds the tree by location and keeps it out of repair (``runs/2026-12-24-scan-enable-tree.rst``). Its leaves take eight sinks, the Liberty's fanout limit, so it has five levels rather than the three first planned. It is timed in shift mode as a tester input, and the shift period must stay at 40 ns.
   * - reset crossings in shift mode
     - rst_n and presetn reach every flop directly
     - release run
     - Scan mode bypasses the reset synchronisers. The sign-off's crossings check takes the tester's steady resets on their written reason and does not verify them.
   * - assertion of the core reset
     - recovery +1.80 ns and removal +0.80 ns at the slow corner; the assertion through the registers' clear arcs is not timed
     - release 1.9 run
     - The core's asynchronous reset is asserted by a clk-edge stage of u_core_reset. pix_ready, the result port and the template memories' address, data and mask take their clears as synchronous, timed paths. The other registers and the memory enables rest on the clear arcs settling within the cycle, which the recovery slack argues but no check proves.
   * - order of the resets
     - north-edge ports one clk edge before the registers behind them, the memory test at once
     - ``doc/plan.rst``, "Clocks and resets"
     - The order is argued from the RTL, and no reset-domain crossing check was run. The own bench checks it at the pins in a zero-delay simulation, where the synchroniser's first stage never resolves late, so the fourth-edge case is not exercised.
   * - power-up
     - core registers unknown until the third clk edge with rst_n low
     - ``fre_core_reset``
     - The core enters reset only at clk edges, so clk must run while rst_n is low.
   * - score unit
     - 7,900 cells, one position every 10 cycles at seven lanes (9,891 in release 1.0)
     - ``runs/2026-12-24-score-unit.rst``
     - Its flops, peak search, normaliser and operand multiplexers serve every interval, so it did not halve.
   * - density and metal fill
     - not run, no metal fill
     - release run
     - The locked limits hold no density deck. The chip's fill and density check cover the block.
   * - SRAMs in DRC and LVS
     - 3 masters as black boxes
     - release run
     - They are the kit's macros, checked at their edges only.
   * - decap
     - none
     - ``flow/finish.tcl``
     - Fill is plain filler cells, because the kit's decap cells break rule M1.b.
   * - power
     - 27.07 mW at 140 MHz, workload window, typical corner (27.42 mW in releases 1.7 and 1.8, 29.52 mW in release 1.6, 46.71 mW in release 1.5, 40.26 mW at 120 MHz in release 1.4)
     - release 1.9 run
     - Activity comes from a simulation without cell delays, so glitch power is left out.
   * - parasitic views
     - one extraction with the kit's rules, capacitance times 1.12 (slow) and 0.88 (fast), resistance nominal
     - ``make views``
     - The kit's extraction rules hold one model. The sign-off takes the same spread, so the views agree with it.
   * - scan patterns
     - no patterns, no fault coverage
     -
     - Neither was produced for the block. Both are left to the chip's ATPG on the netlist view.
   * - spare flops on the ungated tree
     - 106 flops (102 clk, 4 pclk), 0.62 mW, and 0.43 mW in the clk leaves that drive them
     - release 1.9 run, ``make power_breakdown``
     - A spare flop behind a clock gate with a tied-low enable is an unclocked endpoint for the timing and the sign-off's constraint check (141 unconstrained endpoints in both modes in release 1.6's trial), so the flops stay on the ungated tree. The groups meet their reach bounds (180.4 um and 102.2 um against 200 um and 120 um), and the flops theirs per clock domain (178.0 um and 155.8 um against 200 um).
   * - spare cells for a fix
     - 172 groups of 2 nand2_1, 2 nor2_1, 2 inv_1, mux2_1, xor2_1, a21oi_1, o21ai_1 and buf_4, 53 of them with 2 sdfrbpq_1
     - spare check, release 1.9 run
     - A metal-only fix can use these masters alone, so a patched netlist must be mapped onto them. The ECO tooling maps cells onto the nearest free spare of the same master and stops when a master is short.
   * - setup slack at 140 MHz
     - +0.257 ns at 7.142 ns (releases 1.7 and 1.8: +0.332 ns; release 1.6: +0.287 ns; release 1.5: +0.162 ns; release 1.4: +0.362 ns at 8.333 ns)
     - release 1.9 run
     - The worst path is a macro read of u_fine_tmpl, whose clock is taken early from the tree. Each macro's early clock is tapped at the latest tree net that gives its read the margin.
   * - probes of the edge sampler and the fit after a score failure
     - run by ``make score_bench`` and before sign-off, not by the sign-off command
     - release 1.3 run
     - The run binds probes into fre_edge and fre_fit, which the sign-off's mutant runs flatten away. Its presetn and cut-write runs are an extra bench of the sign-off.
   * - request guard of fre_regs
     - reached only by rst_n pulses below the interface's 80 ns minimum: up to 55.5 ns, and at every phase up to 19.0 ns
     - ``make guard_bench``, release 1.9
     - The guard refuses an APB request raised before a core reset. At the shortest legal rst_n the bridge has always withdrawn the request before the core leaves reset, so only a reset shorter than the interface allows reaches it. The guard bench drives such pulses, labelled as outside the interface, and fails on three removals of the guard (``make guard_bench_selftest``). The sign-off's mutant draw holds no mutant of the guard. A write answered with PSLVERR and still performed is not limited to such pulses: a write that the core has performed, cut by rst_n of any length before the bridge has sampled its response, returns PSLVERR, and software repeats it (``interface.rst``, "Clock crossing").
   * - masks of a metal-only fix
     - release 1.4 remade all of Metal1 to Metal5 and Via1 to Via4
     - release 1.4 run
     - The router rerouted the touched nets on every signal layer. Holding some layers would need the touched nets routed within the others.
   * - mutant draws with other seeds
     - by the own bench alone seeds 1 to 6 and 8 reach 26 to 29 of 30 and 16 to 19 of 20 at release 1.8; seed 7 reaches 18 of 30 and 15 of 20 (21 and 17 with every bench)
     - ``runs/2026-12-26-release-1.8.rst``
     - Seed 7 ran once after the last bench change of release 1.8 and its survivors were not analysed. No seed but the default was drawn at release 1.9, whose signed-off figure is 29 of 30 and 20 of 20 (27 and 20 by the own bench). Its survivor 18 removes the scan-mode clear of u_core_reset's first clk stage, which is argued to change no pin under legal stimulus, with no test added.
   * - clock-gate idle checks
     - all 120 gates over the twelve bench runs, each busy in some run and each seen failing on a one-term widening of its enable
     - ``make gate_bench gate_enable_changes``
     - The memory read-data gates take the read from the macro's pins, the fit rules follow the sequencer's issue stream and the lane rule takes pass boundaries from the template requests, so an error made the same way in both is seen only by the results. A gate that fails to open is shown by the results, the pins and equivalence.
   * - global route overflow
     - 363 gcell edges over the adjusted capacity, all with free tracks, against the target of 90 (releases 1.7 and 1.8: 127, release 1.6: 834, release 1.5: 90)
     - release 1.9 run, ``make overflow_report``
     - 206 of the edges lie in the channel between the macro columns, one Metal2 track over each, a channel at its capacity that release 1.7's trials saw tip from 38 to 204 edges with a one-site move. The rest lie in the macro halos and the fit cluster (``runs/2026-12-25-layout-trials-1.7.rst``). Detailed routing ends without violation and DRC passes.
   * - SRAM models of the benches
     - the project's own models in every simulation, equal to the kit's at every cycle of every run
     - ``make model_compare``
     - They judge the A_BIST_EN rule, and that A_ADDR, A_DIN and A_BM change during an access only at an A_CLK edge, in a zero-delay simulation with a 1 ps precision, from the first edge that finds A_BIST_EN and both enables low.
   * - mutants caught by the pin-level bench
     - 2 of 30, and none of 20 in control
     - release 1.9 run
     - These are caught only by the pin-level extra bench, which the sign-off counts but leaves out under ``--release``. The design's own bench catches 27 of 30 and 20 of 20, above the bars of 26 and 14.
