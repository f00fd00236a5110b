Boxthorn-FRE plan
=================

Boxthorn-FRE is the fiducial registration engine of the placement machine's board camera. For each region of interest that the frame-buffer block streams to it, the engine finds the fiducial by normalised correlation against one of four stored templates, refines the peak to 1/256 pixel, samples 64 radial rays for the fiducial's edge and fits a circle to the edge points. After the last region of a board it computes the board transform from two to four fiducials. It is one flat block in IHP SG13G2, clocked at 140 MHz (7.142 ns) at the slow corner (1.08 V, 125 C) with on-chip variation from release 1.5. Release 1.4 is the 120 MHz part.

The ports, registers, result formats and arithmetic are specified in ``interface.rst``. This document covers the structure, the budgets and the physical plan.

Data flow
---------

.. code-block:: text

   pix_* --> fre_ingest --> u_bank0..3 (rows interleaved by 4) --+--> fre_corr + LANES x fre_lane --> fre_score
                      \--> u_quarter (4 x 4 average) ------------/          ^                          |
   APB --> fre_apb_bridge --> fre_regs --> u_fine_tmpl, u_coarse_tmpl -------/               ray centre, score
                                                                                                       v
   res_* <-- fre_results <-- fre_ctrl <-- fre_fit (register file, MAC, ALU, divider, sequencer) <-- fre_edge

A job runs its slots one after another. For each slot the ingest writes the region into the four banks and the quarter-scale image, the correlator runs the coarse and fine searches, the score unit finds the peak and the subpixel offset, the edge sampler walks the rays from the ray centre, and the fit cluster accumulates the edge points and solves the circle. The fiducial beat then goes out. After the last slot the fit cluster runs the transform program and the two transform beats follow.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - ingest
     - fre_ingest
     - input buffer, framing, bank writes, quarter-scale accumulation
   * - correlator
     - fre_corr, fre_lane x LANES
     - passes, image window, template broadcast, per-lane sums
   * - score and peak
     - fre_score
     - normalised r·\|r\|, peak search, parabolic subpixel offset
   * - edge sampler
     - fre_edge
     - 64 rays, bilinear taps, gradient peak per ray
   * - fit cluster
     - fre_fit, fre_regfile, fre_mac, fre_alu, fre_divsqrt, fre_sequencer
     - circle fit and board transform by a fixed microprogram
   * - results
     - fre_results
     - output register slice
   * - control
     - fre_ctrl
     - job and slot sequencing, the score test against SCORE_MIN, status
   * - APB
     - fre_apb_bridge, fre_regs
     - APB3 slave in pclk, four-phase crossing, registers, template access
   * - memory test
     - fre_mbist
     - March C- on the seven macros
   * - wrappers
     - fre_sram_512x64, fre_sram_256x32, fre_sram_256x16, fre_clock_gate, fre_sync, fre_reset_sync, fre_core_reset
     - kit macros and cells behind project interfaces, synchronisers

Cycle budget
------------

The correlator broadcasts one template value per cycle to every lane. Lane l takes candidate offset x0 + l of the current row of offsets and reads its image pixel from stage l of a shifting window that is loaded in parallel from memory words, so a template row costs exactly its width in cycles.

.. list-table:: Cycles per region at LANES = 7
   :header-rows: 1

   * - phase
     - cycles
   * - ingest at full rate
     - 2,048
   * - coarse: 25 rows x ceil(25 / 7) passes x (64 + 8)
     - 7,200
   * - last coarse scores, peak, turn to the fine window
     - 120
   * - fine: 5 passes x (1,024 + 16)
     - 5,200
   * - last fine scores and subpixel offset
     - 175
   * - edge sampling: 64 rays x up to 32 samples x 1.15
     - 2,400
   * - circle fit after the last ray
     - 700
   * - total, first beat to fiducial beat
     - 17,843

The target is 20,000 cycles, which leaves 10.8% at seven lanes. Below seven lanes the coarse search needs five passes a row and the margin falls to about 2%. The two drain rows follow from the score unit's interval of ten cycles (see Score unit). Its corner now comes 55 cycles after a coarse search's last hand-off instead of 39, and its fine result 67 to 87 cycles after the last fine hand-off instead of 44 to 54, so the rows grow from 100 and 140 cycles to 120 and 175, and the budget from 17,800 to 17,843. The project's sign-off goal holds the bench's worst full-rate region to this budget.

Correlator passes
-----------------

A coarse pass runs cycles 0 to 71 of its own counter, and the score unit can hold it in cycle 71 until it has taken the previous pass's sums. Each row r of positions (0 to 24) takes four passes at seven lanes, and each of them reads the quarter-scale words 8r to 8r + 63, which are quarter rows r to r + 7:

- quarter words are requested in cycles 1 to 64, one a cycle in rising address order, and in no other cycle of a coarse search
- the coefficients t·64 to t·64 + 63 of template type t are requested in cycles 8 to 71, so coefficient t·64 goes out together with the eighth quarter word
- a search stopped for a flat template ends its requests in the pass where it stops
- at seven lanes, consecutive passes of a search start exactly 72 cycles apart, so the score unit must take every sum of a pass before the next pass reaches its cycle 71

The memory requests are registered, so u_quarter sees each run of 64 reads one cycle after the pass issued it, with at least eight idle cycles between runs.

A fine pass runs cycles 0 to 1,039. It requests its first image word from a bank in cycle 1 and its first fine template word in cycle 16. Every lane's clock gate is disabled when the fine search begins. Lanes 0 to 4 are enabled from cycle 17 of the first fine pass, which is the cycle in which u_fine_tmpl sees that first template request, and stay enabled to the end of the search. Lanes 5 and 6 stay disabled until the next coarse search.

For each template row j (0 to 31), fine pass p (0 to 4) from the fine corner (x0, y0) fetches region row r = y0 + p + j from u_bank(r mod 4), at the addresses (r div 4)·16 + w. With g = x0 div 4, the group of four pixels that holds x0, the words are w = g div 2 to (g + 9) div 2, which hold the ten groups from g on, except any past word 15, the last of the row:

- word w is requested in cycle 32j + 1 + max(0, 2w - g), the cycle in which the first of its groups is fetched, so the words of a row go out once each and in rising address order
- no bank is read in any other cycle of a fine pass, because a group in the word already held, or past the region's edge at x0 = 92, is shifted in without a read
- consecutive passes of a search start at least 1,040 cycles apart, and a search stopped for a flat template ends its reads in the pass where it stops

The banks see each read one cycle after its request, as u_quarter does.

Score unit
----------

The score unit takes one position's sums every INTERVAL cycles and forms its score in a pipeline of frames of that length. The correlator offers a coarse pass's first sums 8 cycles after the pass's cycle 71 and stalls the next pass in its cycle 71 until every sum is taken, so the unit has 63 cycles for the other LANES − 1 lanes:

INTERVAL = floor(63 / (LANES − 1)), which is 10 at seven lanes, 9 at eight and 5 at twelve.

At seven and eight lanes this equals floor(72 / LANES). At nine and twelve lanes floor(72 / LANES) would hold every coarse pass for 1 and 3 cycles (``runs/2026-12-24-score-unit.rst``). The frame counter waits in cycle 0 until sums are offered, so every pass is taken at the same latency: lane l of a pass is taken 8 + 10·l cycles after the pass's cycle 71 at seven lanes, lane 6 at 68, three cycles before the next pass's cycle 71. Consecutive coarse passes of a search therefore start exactly 72 cycles apart. A fine pass offers five sums in 1,040 cycles and sets no bound.

The multiplier and the divider are sized to the interval and no faster. At INTERVAL 8 or more the multiplier is 16 x 18 and forms each product wider than 16 bits in two passes of 11 bits, and below 8 it is the 22 x 18 multiplier with one pass a product. The divider retires ceil(20 / INTERVAL) quotient bits a cycle, two at seven lanes. The normalised 16-bit mantissas, the rounding and the tie rule are those of ``interface.rst`` at every INTERVAL.

.. list-table:: Frame of ten cycles at seven lanes
   :header-rows: 1

   * - cycle
     - multiplier
     - adder and subtractor
     - normaliser
   * - 0
     - mT·mI of the position before, held for the divider
     - sums taken
     -
   * - 1
     - ST[10:0]·SI
     -
     -
   * - 2
     - ST[21:11]·SI
     - N = n·STI ∓ P
     -
   * - 3
     - SI[10:0]·SI
     - N ∓= P·2^11
     -
   * - 4
     - SI[17:11]·SI
     - DI = n·SII − P
     - N to mN, eN
   * - 5
     - mN·mN
     - DI −= P·2^11
     -
   * - 6
     -
     - mN² to the square register
     - DI to mI, eI
   * - 7
     - mT·mI
     -
     -
   * - 8, 9
     -
     -
     -

The terms of a position are formed in one frame and divided in the next, two quotient bits a cycle in cycles 1 to 9 and the last step in cycle 0, when the score is registered. A score is ready 20 cycles after its sums are taken, and the peak is updated in the cycle after. The template's DT is formed in the first frame of a search, beside the first position. The subpixel divisions use the same divider and take ten cycles each. The drains that follow a search's last hand-off are 55 cycles to the coarse corner and 67 to 87 cycles to the fine result, depending on how many subpixel divisions run.

Size
----

The planned 33,000 cells were an estimate. Synthesis with every register kept, scan flops counted and clock gates mapped gives 61,047 cells at eight lanes and 58,860 at seven (``runs/2026-12-23-size.rst``). LANES is therefore 7, the lowest legal value, which needs four coarse passes a row like eight lanes. The planned size is about 59,000 cells, inside the ceiling of 66,000. The fit cluster (21,100 cells, of which 8,100 are the register file), the score unit (9,900) and the edge sampler (4,900) account for most of the difference from the first estimates. Release 1.1 sizes the score unit to seven lanes (7,900 cells) and the synthesised total falls to about 57,000 (``runs/2026-12-24-score-unit.rst``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - u_bank0 to u_bank3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - region rows r with r mod 4 equal to the bank, at (r div 4)·16 + x div 8
   * - u_quarter
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - quarter-scale image, 4 pixels a word, at qy·8 + qx div 4
   * - u_fine_tmpl
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - four 32 x 32 fine templates, 8 pixels a word
   * - u_coarse_tmpl
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - four 8 x 8 coarse templates, one signed coefficient a word

Each macro sits behind a wrapper that ties A_DLY high and registers A_DOUT, so read data arrives two cycles after the address. The macros' clock-to-output is 6.4 to 6.7 ns at the slow corner (SRAM datasheet, timing characteristics), which leaves only wire between A_DOUT and the capture flop. At 7.142 ns that is not enough, so each macro is clocked early (see "Release 1.5"). Rows are interleaved over four banks so that the next row of any window and both rows of a bilinear tap always come from another bank. The MBIST controller drives the A_BIST_* port, so the functional port carries no test multiplexer. A_BIST_EN and A_MEN are held low while scan_mode is high.

Fit cluster
-----------

The register file holds 32 entries of 32 bits in standard cells, with four read ports and two write ports. Read ports 0 and 1 feed the 24 x 24 multiply-accumulate, and ports 2 and 3 feed the ALU and the divide and square-root unit. Write port 0 takes MAC results, and port 1 takes ALU, divider and external values (edge points, slot data). A read takes one cycle from the read-address register through the 32-way multiplexer and the bypass select into the operand register. Each entry has its own clock gate, enabled by either write port.

The file is built as 32 bit slices. Each slice holds the 32 entry flops of one bit, its four read multiplexers and bypass, and the four operand flops of that bit in its middle. The 450 um rule (every file flop within 450 um, Manhattan between cell centres, of the operand flops it feeds) is measured on the placed design by ``scripts/check_regfile_distance.py``.

The sequencer is hardwired. Its ROM is generated from the microprogram in ``model/fit_program.py``, which the reference model interprets, so the model and the RTL share every intermediate format.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - clk
     - 7.142 ns
     - 40 ns
     - everything but the APB side of the bridge
   * - pclk
     - 20 ns
     - 40 ns
     - APB side of fre_apb_bridge, APB reset synchroniser

presetn asserts asynchronously and deasserts through a two-flop synchroniser on pclk. rst_n enters a two-flop synchroniser on clk that asserts asynchronously and resets the memory test engine, so that a reset stops a test at once. Behind it three clk stages without reset (``fre_core_reset``) put the rest of the core into reset at clk edges, in this order:

- The second stage clears pix_ready and every register of the result slice at the next clk edge, as a synchronous clear.
- The third stage, one edge later, is the asynchronous reset of the other core registers and the synchronous clear of the ingest's.

The frame-buffer block samples the north-edge outputs at clk, so they must change only at clk edges: a result beat is then taken whole or withdrawn, and pix_ready is low before the ingest is in reset. The result slice and pix_ready clear before the registers that feed them, so nothing that they sample changes between clk edges before they are cleared. The registers behind the template memories' address, data and byte-mask pins have no reset and clear at the clk edge after the core's reset, while the enables clear with it, so a template write cut by rst_n is performed whole at its own address or not at all. The stages are cleared by rst_n only while scan_mode is high, so that the core is held in reset when scan mode ends. While scan_mode is high each synchroniser passes its reset pin through. Crossings are the four-phase request and acknowledge of the bridge, the interrupt level and the core's reset state into pclk, and mbist_start into clk. Each goes through a two-flop synchroniser.

Test
----

Every flop is a scan flop (sg13g2_sdfrbpq_1). There are eight chains: chains 0 to 6 on clk, balanced within 10%, and chain 7 on pclk, so no chain mixes clocks. Flops are swapped after the floorplan and chains are stitched by location after global placement. Each of the seven clk chains takes a horizontal slab of the clk flops and snakes through it, and within its slab the flops of one clock gate, or of the free tree, follow one another in snake order, the groups by their median place on the snake. A shift hop between two gates' subtrees sees the derate on the parts of their clock routes that they do not share, which hold repair pays for in delay cells, so release 1.7 takes the chains across a subtree boundary 282 times in all at the stitch, instead of 3,644. ``scan_chains.rpt`` gives each chain's crossings. Clock gates are sg13g2_slgcp_1 behind fre_clock_gate with scan_en on the test enable. We gate the lanes (idle lanes in fine passes and outside the search), the register-file entries, the ingest's quarter accumulators and the fit units. Release 1.6 adds unit clocks to the edge sampler, the fit's sequencer, the correlator, the score unit, the ingest and the memory test engine, and gates on the load enables of the configuration words, the template requests, the result beats, the correlator's and score unit's data groups and the memory wrappers' read data.

Clock gates
~~~~~~~~~~~

Release 1.6 adds 48 gates to release 1.5's 72. They clock 3,338 of the 7,249 flops of the elaborated RTL, release 1.5's gates clock 3,541, and 370 stay on clk. Every gate is a fre_clock_gate in its unit's own scope with scan_en on its test enable.

Each gate has an idle rule: the clk edges at which its unit is idle, stated in the unit's ports or in the documented states below. The enable must be low in the cycle before every idle edge, so the gated clock does not rise there. A run opens at the edge that samples its start and closes at the edge that samples its end, which is idle unless the rule adds edges after it. The rules hold outside reset and scan mode. The correlator's phase is IDLE, COARSE, TURN or FINE. The score unit's state is IDLE, TEMPLATE, RUN, CORNER, OFFSET_X, DIVIDE_X, OFFSET_Y, DIVIDE_Y or FINISH, and RUN is the state in which positions are taken and scored.

.. list-table:: Release 1.6 clock gates
   :header-rows: 1

   * - gate
     - registers
     - enable
     - idle edges
   * - u_edge.u_ray_gate
     - 387
     - running or start
     - from reset, or from the edge that samples points_done, to the next start
   * - u_edge.u_center_gate
     - 53
     - start with no run open
     - every edge that does not sample start
   * - u_fit.u_control_gate
     - 151
     - running, start_circle, start_transform or point_ready
     - from reset, or from the edge that samples done, to the next start_circle or start_transform, except where point_ready is high
   * - u_fit.u_setup_gate
     - 39
     - start with no run open
     - every edge that samples neither start_circle nor start_transform
   * - u_fit.u_alu.u_result_gate
     - 37
     - execute_valid with an op that writes an ALU result
     - every edge that does not sample execute_valid with op 1 to 12 (LI to RND), 21 (EXT) or 22 (PT)
   * - u_corr.u_search_gate, u_buffer_high_gate, u_window_low_gate, u_image_low_gate
     - 197, 256, 112, 32
     - start, a phase other than IDLE or active lanes for the unit clock, then a row-buffer shift, a broadcast and an image read
     - from reset, or from one edge after the search ends, to the next start. A search ends at search_abort, or at the first edge with search_fine, sums_valid and phase IDLE.
   * - u_corr.u_buffer_low_gate, u_window_high_gate, u_image_high_gate, u_template_high_gate
     - 64, 176, 32, 48
     - the same loads and a template read, in fine passes only
     - as u_search_gate, but the run opens at search_begin with search_fine, so every coarse search is idle
   * - u_score.u_score_gate
     - 67
     - search_begin, a state other than IDLE, or search_abort
     - from reset, or from the edge that samples done or corner_valid, to the next search_begin, except where search_abort is high
   * - u_score.u_template_gate
     - 59
     - search_begin, template_valid, or the square of the last value
     - from reset, or from two edges after the one that samples template_valid with template_last, to the next search_begin
   * - u_score.u_peak_gate
     - 105
     - search_begin or a score
     - every edge outside RUN that does not sample search_begin
   * - u_score.u_result_gate
     - 63
     - CORNER, FINISH or the template's normalising step
     - every edge outside RUN, CORNER and FINISH
   * - u_score.u_variance_gate, u_numerator_gate
     - 120, 66
     - their frame steps
     - every edge outside RUN
   * - u_score.u_advance_gate, u_divider_gate
     - 153, 54
     - frame cycle 0 with offered sums or all taken, the divider's frame steps, a subpixel state
     - every edge outside RUN, OFFSET_X, DIVIDE_X, OFFSET_Y and DIVIDE_Y
   * - u_regs.u_control_gate, u_edge_min_gate, u_score_min_gate
     - 10, 16, 16
     - a write to JOB, EDGE_MIN or SCORE_MIN, and rst_sync_n low for the last two
     - every edge that does not sample req and req_write high, ack low, req_addr on the word (0x00C, 0x010, 0x014), and job_busy and mbist_busy low
   * - u_regs.g_slot[s].u_origin_gate, u_nominal_x_gate, u_nominal_y_gate
     - 24, 20, 20 (s = 0 to 3)
     - a write to ORIGIN(s), NOMINAL_X(s) or NOMINAL_Y(s)
     - the same, on 0x020 + 16s, 0x024 + 16s and 0x028 + 16s
   * - u_regs.u_memory_gate
     - 73
     - a template access taken, fine_men or coarse_men
     - every edge outside a template access, which lasts from its request (req high, ack low, req_addr in COARSE or FINE, job_busy and mbist_busy low) to one edge after its acknowledge
   * - u_ingest.u_unit_gate
     - 157
     - a state other than IDLE, start, bank_wen or quarter_men
     - from reset, or from the edge that samples region_done, framing_error or mark_error, to the next start, except where bank_wen or quarter_men is high
   * - u_results.u_output_gate
     - 67
     - output free with the spare or an input beat
     - every edge with res_valid high and res_ready low, or with beat_valid low and beat_ready high
   * - u_results.u_spare_gate
     - 67
     - output stalled with an input beat taken
     - every edge except one with res_valid, beat_valid and beat_ready high and res_ready low
   * - u_mbist.u_engine_gate
     - 37
     - mbist_busy or a pending request
     - from reset, or from the edge that samples mbist_done, to the edge that samples the synchronised mbist_start high
   * - u_bank0 to u_bank3, u_fine_tmpl, u_quarter, u_coarse_tmpl: u_dout_gate
     - 64 each, 32, 16
     - a read on the port in use, registered
     - every edge except the one after an edge at which the macro sampled a read or write-through on the port that A_BIST_EN selects (A_MEN and A_REN, or A_BIST_MEN and A_BIST_REN)

The register counts are flop bits of the elaborated RTL. The register file's read path (the operand registers, the bypass and the sequencer's read addresses) is left on clk, because a gate or a hold multiplexer there costs the one-cycle read its margin. Status and handshake registers that APB or the pins read (STATUS, busy, done, valid and ready), the crossing synchronisers and the reset synchronisers are never gated. ``make gate_bench`` checks every rule over the twelve runs of the bench in Verilator and the workload in the simulator, and ``make gate_enable_changes`` sees each rule fail on a one-term change of its own gate's enable (``tests/gates``, from release 1.8).

Scan enable tree
~~~~~~~~~~~~~~~~

scan_en is the block's largest non-clock net, with 7,784 scan-flop SCE pins and 120 clock-gate test enables in release 1.6 (7,449 and 72 in release 1.1). The flow builds its tree in a stage of its own (``flow/scan_enable_tree.tcl``, stage ``scan_enable``), after the chains are stitched on the global placement and before repair:

- The sinks are found by tracing the net from the port, and the stage stops if a load is not a scan enable or if the count differs from the design's scan flops and clock gates.
- The sinks are clustered by location into leaves. The Liberty's default fanout limit of 8, which the sign-off enforces, binds before capacitance (49 sinks on sg13g2_buf_1 less the 20% repair margin) or slew (66), so a leaf drives at most eight sinks.
- Leaves are grouped by eight again, level by level, up to a root beside the west-edge port. A group that lies on both sides of a macro is cut along it first, and a wire longer than a buffer can drive within the slew limit gets repeaters.
- Each buffer is placed on the free site nearest its cluster's centre, joins the fence it lands in, and gets the smallest sg13g2_buf cell that meets the capacitance and slew limits less the repair margins.
- The tree's buffers and nets are dont_touch, so no later repair rebuilds them.

With about 7,500 sinks that makes about 945 leaves, 120, 19 and 3 upper buffers and a root, five levels and six where a repeater is needed. Three levels of about 20 sinks a leaf, as first planned, would break the fanout limit. The tree is timed in shift mode with the tester's 0 to 10 ns input delay in the 40 ns period. Because repair does not touch it, hold at the fast corner against the 0 ns minimum input delay is met by the tree's own delay. ``make scan_enable_report`` gives the tree's figures at each corner from the routed views.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall. Its core holds the synthesised cells (scan flops and clock gates mapped) plus the seven macros at 52% utilisation. The macros sit in three horizontal rows because their supply pins run upright on Metal4 at the pin edge and must be crossed by Metal5 straps. Over a macro only Metal5 is free for signals, so each row is a wall for north-south wires.

.. code-block:: text

        +-----------------------------------------------------------------+
        | pix_data[0] ... pix_ready           | res_data[0] ... res_ready |
        | ingest, quarter builder             | results                   |
        | APB bridge, registers               | fit cluster region        |
        | T-row ports (capture, write)        |                           |
        |   row T (MX, pins up): u_fine_tmpl | u_quarter | u_coarse_tmpl  |
        |   row M (R0, pins down): u_bank2 | u_bank3          east strip  |
        | W +-----------------------------------------------              |
        | e | court: bank ports, window, lanes, score, edge sampler       |
        | s +-----------------------------------------------              |
        | t |  row S (MX, pins up): u_bank0 | u_bank1                     |
        +-----------------------------------------------------------------+
          clk, rst_n, APB, MBIST and scan pins on the west edge

- The north band holds no macros, so the 137-pin stream bus, the ingest and the result path have Metal1 to Metal4 to themselves.
- All four banks face the court between rows S and M, which holds the bank capture and write registers, the image window, the lanes, the score unit and the edge sampler.
- Row T faces the north band, where the ingest writes u_quarter and the registers write the templates.
- The fit cluster sits in the north-east under the result pins and runs down the east strip.
- Macros get a 20 um halo. Rows M and T are 20 um apart with no cells between them.
- The 60 um channels between the macro columns of row S and of rows M and T are placement blockages, the second running on through the gap between rows M and T. Every wire between the court and the north band that does not go round the west or east end of the rows passes the channel of rows M and T, since the memories block Metal1 to Metal4, and in release 1.6 it held 643 of the 800 gcell edges over the adjusted capacity. Clock gates moved to their registers stay out of the channels too.
- The edge sampler has a fence in the north-east corner of the court, 700 um wide and sized at 45%. Since release 1.6 gated its registers, placement otherwise drew its ray pipeline north across row M to the quarter memory, and the unit's own wires crossed the channel (``runs/2026-12-25-layout-figures-1.6.rst``).

- The register file's 32 bit slices each get a column fence inside the fit-cluster region, so that no entry flop can drift more than a column's height from its operand flops. The region is filled to 40%, below the 55% of the first estimate, because the read multiplexers crowd the routing across the columns. Release 1.0 filled it to 45%, and release 1.1 spends the area that the score unit freed on a larger region (``runs/2026-12-24-release-1.1-layout.rst``). The fences are lifted after placement, because clock buffers join no fence and the tree could not reach the slices through them (``runs/2026-12-24-clock-tree-and-routing.rst``).

The outline was sized at release 1.0 from its synthesised area. With 950,067 um² of cells (scan flops counted) and 828,128 um² of macros at 52%, the core is 2,344.8 x 1,455.3 um and the die 2,364.96 x 1,477.98 um. Row S starts at the core's south edge, and the banks in rows S and M stand 100 um apart, because a 60 um gap left the route estimate short of tracks at its mouths (``runs/2026-12-23-placement.rst``). The court between rows S and M is 525.42 um tall, sized for the correlator, score and edge units at 60% density.

The frame-buffer block abuts the whole north edge and was built against release 1.0's pin file, and the chip floorplan holds release 1.0's abstract. The outline, the court, the macro places, the pin file (``views/fre_top_pins.csv``) and the TopMetal1 supply pins therefore stay fixed, and ``flow/settings.tcl`` gives the die and the court directly. ``flow/floorplan.py`` reports the utilisation that a netlist reaches in that outline, and ``scripts/check_floorplan.py`` requires the die to be exactly release 1.0's and that utilisation, with the spares and the macros, to stay at or below ``synth_budget`` (0.56, see Release 1.5). The 0.5211 that fixed the outline is kept as its record (``freeze_utilization``). Area that a later netlist frees lowers the placed density. It goes first to the court, where the score unit sits, and the fit cluster's region is judged at global route for a lower density, which is kept only where it lowers the overflow.

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a later fix can be made in metal alone. A group holds 2 nand2_1, 2 nor2_1, 2 inv_1, a mux2_1, an xor2_1, an a21oi_1, an o21ai_1, a buf_4 (a data buffer for a long ECO net) and 2 sdfrbpq_1, with 3 tielo cells for its 24 tied inputs, eight to a tie net. The cells sit in three rows of 22.56 um, 254 um² in all.

Every logic cell must lie within 200 um of a group's centre, and every cell of u_fit, u_regs and u_ctrl within 120 um. A grid planned before global placement cannot hold these alone, because global placement and legalization put cells far from where the reference placement had them. In release 1.6's first trial 135 planned groups reached 187.6 um overall but 176.8 um for u_ctrl, whose eight cells _0575_ to _0606_ landed about 400 um from their reference places. The groups are therefore placed in three steps.

- ``flow/spares.py`` plans the grid. Demand points lie every 20 um over the standard-cell area outside the halos and within a bin of where release 1.5's routed layout had logic cells. The fit cluster's fences, its register-file slices and the bins of u_regs and u_ctrl in that layout (``flow/spare_reference.json``, generated by ``scripts/spare_reference.py``) take the 120 um bound, the rest 200 um. The grid is held to ``spare_grid_scale`` (1.5) times the bounds. The planner fails unless ``spare_groups`` groups meet that by greedy cover on sites clear of macros, halos and blockages and wholly inside or outside each fence, and then lowers the scale by bisection and minimax rounds.
- ``flow/spares.tcl`` (stage ``4_spares``, after the scan swap and before global placement) creates the grid's groups FIXED on their planned sites, named ``spare_gNNN_<kind>_<n>`` with tie nets ``spare_gNNN_tie<n>``. A group inside a fence joins the fence's group. Gate inputs go to the tie nets and gate outputs stay open.
- ``flow/spares_legalize.tcl`` (stage ``5_legalized``) legalizes the global placement, and ``flow/spares_topup.py`` measures every cell where it stands on that placement. Every point of a fence box is held to the 120 um bound as well, because repair before the clock tree upsizes fence members and legalization then takes some of them to another box of their fence, and every signal port is held to the 200 um bound for the buffers that repair adds on its net. A greedy cover adds the fewest groups that bring these points within the bounds less 20 um, the margin for the moves of repair and the second legalization. The added groups take the next names, sit on the same sites as the grid and are made by the same code, ``flow/spare_groups.tcl``. A channel between the macros takes no group, because no cell stands there. ``flow/spares_topup.tcl`` (stage ``5_spares_topup``) inserts the groups FIXED and legalizes again, so the chains are stitched on a legal placement. The stage fails if the cells, the spares and the macros would exceed ``synth_budget``.
- Repair before the clock tree still moves a few cells far: repair buffers push a cell along a row under a macro halo, and an inverter goes some 340 um toward its loads. Stage ``7_gates`` (``flow/clock_gates.tcl``) first releases the fit cluster's fences and moves every clock gate to the centroid of the registers that it clocks, taken straight out of any macro halo, and legalizes (a mean move of 287 um on release 1.6's netlist, 3.0 um from the centroid after legalization, 12.2 um at most). ``flow/spares_reach.py`` then measures every logic cell again on that placement, by the spare check's own rules, and a greedy cover adds the fewest groups that bring every cell within its bound less 10 um, the margin for the clock tree's legalization. Each group takes the spot within 80 um of its cover point that overlaps no fixed cell and the least movable cell area, among the spots that still reach its cells. ``flow/spares_reach.tcl`` (stage ``7_spares_reach``, which the clock tree reads) inserts them with the same code and names, legalizes and reports the largest move. Because the chains and the scan_en tree are built by then, each flop takes the nearest scan_en leaf net that is below the tree's leaf size, and the group's two flops go into the chain of their clock just before the chain flop nearest the group, on a chain that keeps the clk chains within 10% of each other. When every cell is within its bound the stage adds nothing and says so.
- From release 1.7 a group keeps its two flops only where a register of their clock needs them. Every clk register must lie within 300 um of a clk spare flop, every clk register of u_fit, u_regs and u_ctrl within 200 um, and every pclk register within 200 um of a pclk spare flop, so the APB side keeps flops of its own for a metal-only fix there (review item H1). The top-up plans the flops on the legalized placement, before the chains are stitched, by a greedy cover of each domain's registers, pclk first, 20 um inside the bounds, or 10 um where both domains need the same groups. A group without flops keeps its 14 gates and leaves its flop sites free, and the reach stage puts flops back into such a group, or adds a group with flops, where repair has moved a register out of its bound, and splices them into the chain of their clock. On release 1.6's placement the cover keeps 102 flops in 51 groups against 310.
- The spares count in the utilisation figure, which ``scripts/check_floorplan.py`` takes from the layout, tie cells included. Until release 1.5 the count was 47 groups, which reached only 338.5 um and 234.8 um.
- The flops are complete flops of the block: D tied low, CLK on the clock port's net, so that the tree builder gives them ungated leaves, SCE on scan_en and RESET_B on the synchronised reset of their domain. A spare flop behind a clock gate with its enable tied low was tried in release 1.6. The timing and the sign-off's constraint check take such a flop for an unclocked endpoint, and the early check failed on 141 unconstrained endpoints in both func and shift, so the flops stay on the ungated tree. The grid takes the reset net that most flops of the clock use among those that trace back, with the reset's own polarity, to the synchroniser's scan-bypass multiplexer. Timing-driven global placement splits that net into small buffered nets, so the top-up's flops take the net behind those buffers that feeds the grid's flops of their clock. Groups in the APB bridge's area in release 1.2's placement take pclk and presetn's reset, and their flops stitch into the pclk chain.
- The tie cells and tie nets are dont_touch from insertion. The flops stay free until the clock tree, the scan_en tree and the chains are built, because the database refuses those edits on a dont_touch instance, and are marked in ``flow/cts.tcl`` right after the tree. The scan_en tree counts them among its sinks and keeps its buffers off the spares' sites.
- The sign-off needs no entry for the spares. Its structure check accepts the tie cells and the open gate outputs, and its rtl and equiv checks accept the spare flops, whose outputs reach no port in functional mode. In the release 1.3 run all three passed with the spares in the netlist, and ``signoff/fre.toml`` holds no [[inserted]] or [[allow]] row for them.
- The top-up stage writes ``spares_topup.tsv`` and ``spares_topup.json``, and the reach top-up adds its groups to them as ``spares.tsv``, the record of every spare's master, place and domain, and ``spares_plan.json``, the plan of every group. ``scripts/check_spares.py`` checks the placed layout (``7_spares_reach``) and the routed layout against them: the count of groups and of each cell, every logic cell within 200 um of a group's centre and every cell of u_fit, u_regs and u_ctrl within 120 um, the cells inside the grid's dense zones within the plan's reach, every register within its domain's bound of a spare flop of its own clock, every gate input tied within its group and every gate output unloaded, and each spare flop's D, clock, scan enable, reset and chain. Its self-test must see it fail on a spare moved by a site, a gate input moved onto a logic net, a flop taken off its chain, a group removed so that the plan's reach breaks and one removed so that the 200 um or 120 um bound breaks, one flop and both flops removed from the clk group that a register needs (the second leaves the register beyond its flop bound) and the pclk spare flops removed.

Power grid
----------

Standard-cell rails are on Metal1. Metal5 straps run east to west over each macro row and cross the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!). TopMetal1 straps run north to south, VDD and VSS alternating every 60 um (120 um for each net), over the whole block, feed the rails and carry the block's supply pins. TopMetal2 belongs to the chip. The static drop must stay within 3% per rail.

Constraints
-----------

One SDC per mode lives in ``constraints/``. Uncertainty is 0.25 ns for setup and 0.05 ns for hold, and derates are 5% early and late on cells and nets. Pixel and result ports carry 3.3 ns input and output delays against clk, and APB ports 10 ns against pclk, each counted from the mean clock arrival at the registers. Crossings carry a set_max_delay with -ignore_clock_latency and set_false_path -hold. There are no other exceptions.

Timing margins
--------------

The layout stages time with the kit's standard-cell Liberty (revision 0.1.4), and the sign-off with the flow platform's copy (revision 0.1.3). Revision 0.1.4 has the slower tables on the paths that bind here, so repair in the layout stages works against a harder target than the sign-off's and leaves margin. On the layout of release 1.0 the worst path read 0.226 ns less with revision 0.1.4 than with revision 0.1.3. A layout built with revision 0.1.3 in every stage read +0.59 ns in the flow but +0.124 ns at sign-off, against +0.526 ns for the layout built on revision 0.1.4 (``runs/2026-12-24-scan-enable-and-fit-region.rst``). We keep revision 0.1.4 in the layout stages as a margin policy. On top of it the flow repairs to 0.3 ns of setup and 0.1 ns of hold margin after the clock tree and after global route, and to 0.15 ns and 0.08 ns after detailed routing (``flow/settings.tcl``). The hand-off views read revision 0.1.3, as the sign-off does.

Verification
------------

The reference model (``model/``) is bit-exact for every output. ``model/gen_cases.py`` writes test images, templates and the expected result streams into ``tests/cases/``. The self-checking testbench ``tb/fre_tb.sv`` is written from this specification and checks every result beat at the ports, so that it runs on the netlists as on the RTL. Its runs are listed in ``doc/design_review.rst`` against the review's findings.

Every simulation takes the macros' own models in ``tb/models``, named as the kit's, in place of the kit's models. They behave as the kit's at every pin and in four states, and they hold the memory test's A_BIST_EN rule of ``interface.rst`` at each macro's pins, because that is the one place inside the design that the RTL, gate-level and mutant runs all keep. A model judges the pins at each rising A_CLK edge, once an edge has found A_BIST_EN, A_MEN and A_BIST_MEN all low, as every reset leaves them. A random or unknown start before the first reset is not judged. The rules are:

- When A_BIST_EN differs from its value at the edge before, A_MEN and A_BIST_MEN must be low at both edges.
- A fall of A_BIST_EN in a time step without an A_CLK edge is taken as a reset or scan entry, and A_MEN must then not change until the next edge and be low there. A_BIST_MEN is not judged, because scan entry leaves the test engine running.
- A_BIST_EN must never rise in a time step without an A_CLK edge.

The interface states no other rule that a macro can judge from its own pins (the scan rule needs scan_mode). Each break raises $error, which ends a Verilator run. The four-state simulator prints it and runs on, so the make targets also fail a run on the error line. ``make model_rules_selftest`` drives one model at its pins through a legal sequence and through one break of each rule, and requires each break, and only those, to raise its own error. ``tests/faults/early_bist_en.patch`` drops A_BIST_EN one cycle early, with the last read of the test still at the macros, which leaves every output as it was and fails the mbist run. ``make model_compare`` runs every run of the bench with the kit's models and a renamed copy of the own models bound beside each of them, in Verilator and in the simulator, and requires A_DOUT to be equal, unknown bits included, at every falling clk edge. ``make model_compare_selftest`` gives the copy one inverted read data bit and requires both simulators to find it.

The same bench runs a second time with ``+pins`` and ``tb/fre_probes.sv``, which binds probes into the SRAM models and the clock-gate cells. This pin-level bench holds u_quarter's reads and the lane gate enables to the rules under Correlator passes, requires every macro enable low in scan mode, and forces one stuck data output bit on each macro in turn for MBIST. It reaches inside the design, so it is an extra bench of the sign-off, run on the RTL alone, and it does not count at a release.

``tb/fre_score_tb.sv`` tests SCORE_MIN where the main bench does not reach. Its ``idle_units`` run probes the edge sampler's and the fit's start handshakes (``tb/fre_score_probes.sv``) and requires both to stay idle for a fiducial that failed on its score, while each passing fiducial of the same job starts them once. ``presetn_job`` pulses presetn about every 2,500 cycles through a job whose middle slot fails only at its SCORE_MIN of 0xC000, and requires SCORE_MIN and the results to come through unchanged. ``cut_write`` asserts rst_n at 185 points across a SCORE_MIN write and requires the reset value on the first read. The last two are an extra bench of the sign-off. ``idle_units`` binds into the units' modules, which the sign-off's mutant runs flatten away, so it runs from ``make score_bench`` alone. The four-state reset check (``tests/xcheck``) runs two whole jobs of SCORE_MIN's cases after its reset phases, up to the fiducial beats where SCORE_MIN is read. Each of these is seen failing on a copy of the RTL with one line changed (``make score_bench_selftest``, ``make xcheck_selftest``).

A stall in cycle 71 changes no result, so ``tb/fre_pace.sv`` times the start of every run of u_quarter reads in the pin-level runs. ``make pace_selftest`` runs the pin-level workload on a copy of the RTL whose score unit takes a lane every 11 cycles, and passes only when that run fails on the pass spacing.

Extra bank reads in a fine pass change no result either, so ``tb/fre_fetch.sv`` holds every fine pass's reads at the four banks to the rule under Correlator passes in the pin-level runs. It counts the reads it checked and fails a workload run in which it checked none. ``make fetch_selftest`` runs the pin-level workload on a copy of the RTL whose fine passes read a bank at every fetch step, and passes only when that run fails on a bank read.

Five mutants that the sign-off has drawn so far change nothing that the ports show in any run the bench can make. The pin-level bench catches each of them:

- extra quarter-image reads at the ends of a coarse pass (``fre_corr``), which break the runs of 64 reads at u_quarter
- u_quarter's A_MEN held high in scan mode (``fre_sram_256x32``), seen at the macro in test=scan
- MBIST without its compare reads (``fre_mbist``), which leaves mbist_fail clear over a stuck data bit
- the fine-pass lane clock gates opened 16 cycles early (``fre_corr``), seen at the gates' enable pins before the first fine template read
- fine-pass bank reads of the word already held or past the region's edge (``fre_corr``), seen at the banks' pins

In the release 1.1 run both benches together catch 30 of 30 mutants, and 20 of 20 in control logic. The port-level bench alone, which is what binds at a release, catches 27 of 30 and 18 of 20, and the pin-level bench the other three. That is still within the bars of 26 and 14.

The bench holds every full-rate region to 17,800 cycles, release 1.0's budget, which it keeps because the bench is frozen at that release. The sign-off goal holds the worst region to the recomputed 17,843. Either bound catches a unit that adds some 650 cycles or more to a region, well before the 20,000-cycle limit. A score unit that falls behind by one cycle a position adds only about 500, so the pass spacing check of the pin-level bench is what catches it.

ECO procedure
-------------

A functional change after a release is made as an ECO on that release's routed database, so that everything the change does not need stays exactly as signed off. The base of the next ECO is release 1.7's routed database (``build/flow/route/final.odb``) and its GDS (``build/flow/final/fre_top.gds``). Release 1.3 carries groups of FIXED spare cells (instance names ``spare_gNNN_*``) with their own tie-low cells, so that the next fix can be made in metal alone.

Files and targets
~~~~~~~~~~~~~~~~~

An ECO named NAME lives in ``eco/NAME/`` and builds in ``build/NAME/``. The scripts in ``eco/`` are shared by every ECO, and ``eco/eco.mk`` gives the targets with ``make ECO=NAME``. Without ECO every one of them stops at once with a message.

.. list-table:: The ECO's folder
   :header-rows: 1

   * - file
     - contents
   * - ``*.patch``
     - the change to ``rtl``, ``model``, ``tb``, ``tests/cases`` and ``design.json``, applied in name order; the patched design description names the paths of the copy in ``build/NAME/src``
   * - ``frozen.toml``
     - the [frozen] table of a copied-cone ECO, whose except list is written from the edit report
   * - ``taps.toml``, ``edit.tcl``
     - a hand-written edit: the nets that it taps with the RTL signal each must carry, and the edit itself, which names every spare it uses (see "Hand-written edit on proved taps")
   * - ``checks.mk``
     - the ECO's own tests of its patched bench, with their self-tests
   * - ``settings.mk``
     - ``ECO_NEW_REGISTERS``, a pattern of the registers that only the patched RTL has (empty if none), ``ECO_METAL_ONLY``, the release's recorded base fingerprint and the ECO's extra self-tests

.. list-table:: Targets
   :header-rows: 1

   * - target
     - result
   * - ``eco_source``
     - the sources copied and patched, every patch with no offset and no fuzz
   * - ``eco_synth``
     - the patched RTL synthesized with the unchanged script and constraints
   * - ``eco_set``
     - the registers whose next state differs, by rounds of the equivalence checker
   * - ``eco_cones``
     - the fan-in cones of those registers, copied from the patched netlist (``eco/cones.py``)
   * - ``eco_taps``
     - for a hand-written edit, the candidate nets of each tap proved against the release's RTL
   * - ``eco_edit``, ``eco_route``, ``eco_finish``
     - the three layout stages on the release's database, then the final DEF
   * - ``eco_gds``, ``eco_views``
     - the GDS and the hand-off views, by the release's own merge and view stages
   * - ``eco_fingerprint``
     - the GDS fingerprint, and for a metal-only ECO the base-layer compare with the release's recorded fingerprint and the list of masks that change
   * - ``eco_new_paths``
     - setup and hold of every path through a used spare, at both view corners in both modes
   * - ``eco_checks``
     - the release's own checks on the ECO's routed layout and patched RTL
   * - ``eco_except_check``
     - the committed except list against the edit report (``eco_except_write`` rewrites it)
   * - ``eco_selftests``
     - the self-tests of the except check, the register set, the routed proof and the scan shift
   * - ``eco_layout_inputs``, ``eco_own_checks``
     - what the ECO's sign-off level reads, then the ECO's own checks and self-tests, which may run beside its sign-off
   * - ``eco_inputs``
     - both, one after the other

The release's checks run in a make of their own with ``FLOW_DIR`` pointed at the ECO. The ECO has no placed layout, so the placement checks read its routed DEF against the release's floorplan record.

Edit
~~~~

Each register of the set keeps its name, so its cone is copied back to register, macro and port pins, which the database holds under the same names. A changed register keeps its cell, clock, reset and scan connection, and only its data input moves to the copied cone. Every cell of the release is locked, and the edit stage fails when one has moved or changed master. A leaf connection takes the nearest net of the same signal that has fewer than eight loads, the fanout limit that sign-off holds. Where every such net is full, a new buffer takes one load of the nearest one.

In the ordinary mode the edit takes the fill out and creates the new cells. Each goes first to the mean place of the cells that it connects to, and the legalizer then moves only new cells. The cells of the replaced cones are swept from the old data inputs back while they drive nothing. New flops go in groups of eight, each with a new clock leaf and a new scan_en leaf beside the nearest existing leaf, and they are appended to the nearest clk chain. Repair may size and buffer only new cells, with 0.6 ns of setup margin on placement estimates and 0.3 ns after routing. The route stage repairs antennas with diodes, and the fill goes back at the end.

Metal-only mode
~~~~~~~~~~~~~~~

With ``ECO_METAL_ONLY=1`` (in ``settings.mk`` or on the command line) the layout stages change no base layer:

- the fill stays, and no cell is created, moved, resized or removed
- every new cell, fanout buffers included, takes a free spare cell of the same master, the one nearest by Manhattan distance to the mean place of its connections
- the spare's used inputs leave its tie-low net ``spare_gNNN_tieN``, and its output joins the new net
- a spare flop keeps its clock, scan_en, scan chain and reset, so it is taken only where its clock is on the clk tree and its reset comes from the same tree as the reset of the register it stands for
- the replaced cones stay in place, cut from the register inputs
- timing is reported but not repaired
- no antenna diode is inserted, and the route stage fails on any antenna violation that is left

A spare is free while all its inputs (a flop's D alone) are on a tie net. The spares are nand2_1, nor2_1, inv_1, mux2_1, xor2_1, a21oi_1, o21ai_1, buf_4 and sdfrbpq_1. The edit stage lists the spares needed and free by master, and it stops before any change when a master is short or has no spare at all. A patched netlist with other masters must then be resynthesized onto these, or the ECO made in the ordinary mode.

Base-layer fingerprint
~~~~~~~~~~~~~~~~~~~~~~

``scripts/gds_fingerprint.py`` prints the SHA-256 of a GDS file and a fingerprint of its base layers. The base layers are every layer of the kit's layer table (``sg13g2.lyp``, read from the PDK) that is not a metal, via, top metal or top via, nor a pin, text or label purpose. On the block these are Activ, GatPoly, Cont, NWell, pSD, SRAM, DigiBnd, the diode recognition layer and the die boundary. Each layer of the flattened top cell is merged in tiles of 200 um from the origin and hashed over its sorted polygons, so the fingerprint does not depend on cell hierarchy or shape order. ``compare`` takes a GDS or a recorded fingerprint as reference and fails when any base layer differs, with the area and place of the first difference. It reads the block in about two minutes.

A metal-only ECO's ``eco_fingerprint`` must match the base release's GDS exactly (release 1.7's fingerprint is written by ``make fingerprint`` in its release run and recorded in ``runs/2026-12-25-release-1.7.rst``). ``make fingerprint_selftest`` builds two rows of the kit's cells and must see the compare fail on a copy with one cell moved by one site, and ``make fingerprint_metal_selftest`` must see it pass on a copy with a Metal3 box added and on a flattened copy. ``FINGERPRINT_GDS`` runs both on a block's GDS instead.

Hand-written edit on proved taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copied cone brings the patched netlist's own masters and gates, which the spare groups may not hold, and a change of a few gates is clearer by hand. An ECO folder with ``edit.tcl`` and ``taps.toml`` is edited so:

- Each tap in ``taps.toml`` names an RTL signal of the release, in its module's scope, and a query for candidate nets in the release's routed netlist: the net at a pin and its buffered copies, the fan-in of a pin to a depth, the outputs behind a pin, or the inputs of a pin's driver, alone or two at a time.
- ``eco_taps`` (``eco/probes.py``, ``tools/eco_taps.py``) brings each signal out to a port of a copy of the release's RTL, and each candidate out to a port of the same name on a copy of the routed netlist, and runs the equivalence checker on the two. A run that finds a difference does not look at every other port, so each round drops the ports found to differ, until one round proves every remaining port equal. A tap with no candidate left, or a round that settles nothing, fails the step. The proved nets go to ``build/NAME/taps/taps.tcl`` and the proof's report to ``taps.rpt``.
- ``edit.tcl`` names each spare it uses, checks that each is free, takes each tap's proved net nearest to the spare that has room for one more load, and rewires. It writes the same report as the copied-cone edit, with each used spare's pins and nets (``spare_pin``), which the spare check holds the routed layout to.

The proof of the whole routed netlist against the patched RTL, not the tap names, is what shows the edit right.

Checks and self-tests
~~~~~~~~~~~~~~~~~~~~~

A copied-cone ECO's sign-off level takes the [frozen] table from ``eco/NAME/frozen.toml``, and a hand-written one writes it in its configuration, with no except list, since it adds and removes nothing. The sign-off's frozen ``layers`` are the layers held unchanged, so a metal-only ECO names the supply layers there (TopVia1, TopMetal1) and keeps ``base_layers``. The except list names the removed cells and the new flops and clock leaves, and ``eco_except_check`` fails when it differs from the edit report. Each self-test must see its check fail:

- the except check on a list with a name added, and with the first name taken out where there is one
- the register set search held to two rounds, which needs an ECO whose proof took more than two
- the routed proof on the netlist with one AND gate turned into an OR gate
- the scan shift with two neighbouring flops of a chain swapped, two new flops where they follow each other and otherwise a new flop (a spare taken) and the one before it
- the tap proof with a tap's query pointed at a wrong net, which must leave that tap with no candidate (``tests/eco/``: the START tap asked for its inverse)
- the spare check with a used spare's pin on another net, a used spare left out of the report, and a report line naming no spare

ECO 1
~~~~~

Release 1.2 added the SCORE_MIN register and its failure rule to release 1.1 as an ordinary ECO on release 1.1's routed database, signed off as its own level. It added 714 cells, and 16 of them were new flops appended to chain 4. Release 1.3 merged the change into the sources and rebuilt the block from them, so its patches and level are no longer in the head.

ECO 2
~~~~~

Release 1.4 adds STATUS bit 4, SCORE_FAILED (``interface.rst``), to release 1.3 in metal alone on its spare cells, signed off as the level ``fre_eco2``. Release 1.5 merged the change into the sources, so its patches, edit and level are no longer in the head; they stand at release 1.4's commit, 08303d9. The RTL patch sets it in u_ctrl's search state when the search ends without a search failure and the score is below SCORE_MIN, clears it at START or by a write of 1, and reads it in bit 4 of a STATUS read. The taps, found in release 1.3's routed netlist and proved as above, are:

.. list-table::
   :header-rows: 1

   * - tap
     - RTL signal
     - net
   * - score_fail
     - search state, search done, and search failed or score low (u_ctrl)
     - ``u_ctrl._0294_``
   * - search_failed
     - u_score's search-failed flop
     - ``_0963_``
   * - status_write_n
     - not the STATUS write strobe
     - ``u_regs._0446_``
   * - wdata4_n
     - not write-data bit 4
     - ``u_regs._0020_``
   * - start
     - the START write (write_start)
     - ``u_regs._0400_``
   * - status_access
     - an access taken, register space, word 2
     - ``u_regs._0234_`` and ``u_regs._0398_``
   * - write
     - the access's direction
     - ``_1516_`` (or ``_0940_``)
   * - rdata4_load, rdata4_value
     - ack_rdata[4] loads, and the value it loads
     - ``net11284``, and ``net15288`` under it

The edit, ``eco/eco2/edit.tcl`` of release 1.4 (08303d9), takes the flop and four gates from group g030, 83 um from the score-fail logic, so the long wires carry the flop's output and the strobes, and four gates from g039 beside u_regs' address decode. The read term goes into the A1 input of the AND-OR that loads ack_rdata[4], never onto the register, so a read of any other register and a held STATUS read are unchanged. Nine spares, no cell added, removed, moved or resized.

Release 1.5
-----------

Release 1.5 is the 140 MHz grade: release 1.4's function, ports, outline, pin file, supply pins, macro places and abstract, re-implemented from synthesis at 7.142 ns with ECO 2 merged into the RTL. The port budgets stay in ns, so the pixel and result ports keep 3.84 ns of the cycle.

Area budget
~~~~~~~~~~~

The outline keeps the 52.11% that fixed it at release 1.0 (``freeze_utilization``) as its record. The faster clock needs more upsizing and buffering, so the floorplan stage and the floorplan check hold the synthesised cells with scan flops, the spares and the macros to at most 56% of the core (``synth_budget``), and the routed check holds every placed cell of the routed design, buffers, clock tree and hold cells included, to at most 59% (``routed_budget``). The spare count stays 47 groups, set by name.

Early macro clocks
~~~~~~~~~~~~~~~~~~

A 512x64 macro's clock-to-output is 6.42 to 6.73 ns at the slow corner, so with the late derate, the capture flop's setup and 250 ps of uncertainty a read needs about 7.2 ns, more than the period. After the clock tree is built, ``flow/macro_clocks.tcl`` gives each macro a buffer of its own beside A_CLK and A_BIST_CLK, fed from the ancestor net of its old leaf whose arrival leaves 0.3 ns of read slack (``macro_clock_margin``). The leads come out at 0 to 0.73 ns. The input paths into the macros lose the lead and the repair that follows mends them, and the capture registers' hold gains it. No path runs from an input port into a macro or a capture register, or from them to an output port (``flow/macro_port_paths.tcl``), so the rule on port-register skew does not reach them.

Routed repair on the sign-off's corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off times the slow corner with 12% more capacitance than the kit's extraction rules give. The register-file read, from the sequencer's read-address flops across the 32 slices, is mostly wire and lost 0.33 ns to that, which a repair on the nominal rules did not see. The routed repair, the final report and the timing classes therefore extract with a copy of the rules whose capacitance is scaled by 1.12 (``flow/scale_rules.py``).

Register file and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the macros clocked early and the repair on the sign-off's corner, the register-file read and bypass, the write decode and entry clock-gate enables, and the sequencer's read-address and issue paths all meet at 7.142 ns (``runs/2026-12-25-trial-140mhz.rst``). The read stays one cycle from the read-address register through the 32-way multiplexer and the bypass into the operand register, and the fit cluster's RTL is release 1.4's merged RTL. The precomputed selects and duplicated registers that the plan allowed were not needed.

Release 1.6
-----------

Release 1.6 takes power out of the 140 MHz grade at release 1.5's function, clock, ports, outline, pin file, supply pins, macro places and abstract. Its own target is 42.0 mW on the locked workload at the typical corner, 10% below release 1.5's 46.71 mW, measured by the sign-off over the job window (``job_start_ns`` to ``job_end_ns``). The target is not a locked limit. The spare groups also meet their reach bounds from this release.

Where the power went
~~~~~~~~~~~~~~~~~~~~

``runs/2026-12-25-power-1.5.rst`` breaks release 1.5's 46.71 mW down by group and by unit (``make power_breakdown``) and sets each unit's work against the cycles in which its registers are clocked (``make duty``). Flops and clock buffers drew 40.5 mW of it. An ungated flop costs about 6 uW at 140 MHz whether or not its data moves, and most of the flops outside the lanes, the register file and the fit's units were clocked on every edge: u_regs, u_results and u_mbist have almost no work in the job window, the edge sampler works 13% of it, the ingest 12%, the fit 15%, and the correlator and score unit 72%. The macros are never enabled without a used access, so the macro item of the plan was left to the read-data registers.

Fixes
~~~~~

- Unit clock gates (section "Clock gates" under Test). Each unit gate's enable is the unit's busy state ORed with the registered start request from fre_ctrl, so the edge that samples a start reaches the unit and every cycle at the pins stays. Status and handshake registers that APB reads, the crossing and reset synchronisers, the correlator's holding count and the score unit's state, done, failed and abort stay on the free clock.
- Shared enables. The configuration words of fre_regs, the result and spare beats, the correlator's row buffer, window and read words, and the score unit's data groups are clocked through gates of their load enables instead of hold multiplexers. The parts of the correlator's window that only fine passes read load on fine passes alone.
- Memories. Each wrapper's read-data register is clocked only in the cycle after a read or write-through. The macro enables are unchanged, because every enable already carries a used access.
- The register file's read path, its operand registers and the read addresses are left as they were (review item P1).
- Clock tree. Stage ``7_gates`` moves every clock gate to the centroid of the registers it clocks, clear of the macro halos, before the tree is built. The early macro taps are kept.
- Spare groups. They are placed in three steps (see "Spare cells") so that every logic cell lies within 200 um of a group and every cell of u_fit, u_regs and u_ctrl within 120 um. Their flops stay on the ungated tree, because the timing takes a flop behind a gate with a tied-low enable for an unclocked endpoint.

The figures of the trials and of the release run are in ``runs/2026-12-25-power-trials.rst`` and ``runs/2026-12-25-release-1.6.rst``.

Release 1.7
-----------

Release 1.7 traces four figures of release 1.6's layout to their causes and fixes them there, at release 1.6's function and RTL, clock, ports, outline, pin file, supply pins, macro places and abstract. It is a new base for metal-only ECOs, with a base-layer fingerprint of its own. Release 1.6 stays buildable from its commit, f16a5bb.

Causes
~~~~~~

Each figure was measured on release 1.6's own databases, and release 1.5's by the same scripts, before any change (``runs/2026-12-25-layout-figures-1.6.rst``).

- Hold cells (11,739 um² against 5,688 um²). 82% of the rise padded shift hops between two clock gates' subtrees, where the derate on the unshared clock routes calls for delay cells. The chains were stitched by place before the gates moved, and release 1.6's 48 new gates gave 3,644 such hops against 2,123.
- Global route (834 edges over the adjusted capacity against 90). 643 of the edges lay in the channel between the macro columns of rows M and T, which every wire between the court and the north band takes unless it goes round the rows, and which was already at its capacity in release 1.5. Since its registers were gated, placement drew the edge sampler's ray pipeline north across row M to the quarter memory, and the unit's wires crossed the channel.
- Clock latency (a routed minimum of 0.126 ns against 1.84 ns after the tree). The report counted an antenna diode on the clk root net as a register. No register is at fault.
- Spare flops (310). Every group carried two flops whether or not a register needed them.

Fixes
~~~~~

- The chains are stitched by clock-gate subtree within their slabs (section "Test"), which leaves 282 crossings at the stitch.
- The channels between the macro columns are placement blockages, and the edge sampler has a fence in the court's north-east corner (section "Floorplan").
- The clock report counts only register clock pins as registers, lists the diodes and the macros' test clock pins apart, and fails on any other load.
- A group keeps its flops only where a register of their clock domain needs them (section "Spare cells", review item H1).

Each change was judged over the layout and three one-site moves, ``SITE_MOVE`` in ``flow/flow.mk`` moving one register by whole sites before the placement repairs, against the same four runs of release 1.6 (review item H2), and kept only when its range cleared release 1.6's (``runs/2026-12-25-layout-trials-1.7.rst``). A fence for the whole court and one for the memory test engine made the overflow worse and were dropped. The target of 90 edges was not reached: the kept layout and its moves give 127 to 393 edges, all with free tracks, and the release routes with them (review item H4). The power target is release 1.6's 29.52 mW less the spare rows' saving, so the block outside the spare rows must stay at or below release 1.6's 26.63 mW (review item H3).

Release 1.8
-----------

Release 1.8 is the testbench's own release. The RTL, constraints, flow and layout stay release 1.7's, so the block that integration takes is the same, and what changes is how much of it the benches test. The testbench left the lock for this release. Where each check lives follows from the sign-off's rules: the own bench has twelve runs and reads only the pins, the mutant and gate-level runs read the RTL flattened and without assertions, and a macro's simulation model is the one place inside the design that every run passes through.

- The A_BIST_EN rule of the memory test is checked in the project's own SRAM models at all seven macros (section "Verification"), and ``make model_compare`` shows that the models behave as the kit's over every run.
- ``+test=resets`` writes the word that its refused write targets before the reset, with data that differs in every bit, so it passes in both simulators and fails in both when the write takes effect. ``make bench_sim`` runs every run of the bench in the simulator.
- The tiled cases, the board run with held result beats, the APB-side release and the access in a held core reset move from the SCORE_MIN bench into the own bench, chained onto existing runs, and leave that bench. A new run starts a turned board 2,007 cycles after a core reset that cuts the fit's radius divide (``runs/2026-12-26-mutant-stimulus.rst``).
- Every one of the 120 clock gates has an idle rule from its register's schedule. The quarter accumulator pairs follow the region's beat count, the lanes the pass's lane count, and the register-file entries the fit program's table of writes, which ``tests/gates/gen_fit_writes.py`` generates from the microprogram and checks against the model's interpreter. ``make gate_bench`` runs the rules over all twelve runs and gives each gate's idle and busy edges per run, and ``make gate_enable_changes`` widens each gate's enable by one term in a test copy of the RTL and requires that gate's rule to fail.
- ``make workload_trace`` dumps the workload's input pins in the simulator and requires them equal to release 1.7's at every change, so the power workload and its figures stay release 1.7's.
- The sign-off plants four faults: A_BIST_EN dropped a cycle early, a refused write that takes effect (in the sign-off's bench and in the simulator) and seed 1's mutant 96, u_ingest's pair 12 clocked in row phase 3, which the gate bench must fail.

The mutant draws with seeds 1 to 5 must each reach 26 of 30 and 14 of 20 by the own bench alone, and seeds 6 to 8 run once after the last bench change. Each line and branch that release 1.7's own bench left uncovered gets a run or its reason. The own bench stays within twelve runs and 40 seconds, and CI within 20 minutes. A bench change that found a fault in the RTL would take the RTL through the whole flow to a new base; none did.
