Boxthorn-FRE interface
======================

Boxthorn-FRE takes regions of interest from the frame-buffer block on a 64-bit pixel stream, measures the fiducial in each region and returns centres, radii, scores and the board transform on a 64-bit result stream. Software configures a job and loads templates over APB. This document gives what is seen at the ports and in the registers, to the level needed to verify the block. The reference model in ``model/`` computes every result bit for bit, and the formulas below are the ones it implements.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 7.142 ns (140 MHz)
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low, taken in on clk (see Resets)
   * - pix_data
     - in
     - 64
     - clk
     - eight pixels, pixel k in bits 8k+7:8k
   * - pix_first, pix_last
     - in
     - 1
     - clk
     - region framing (see Pixel stream)
   * - pix_valid / pix_ready
     - in / out
     - 1
     - clk
     - handshake, pix_ready is a flop output
   * - res_data
     - out
     - 64
     - clk
     - result beat
   * - res_first, res_last
     - out
     - 1
     - clk
     - first and last beat of a job
   * - res_error
     - out
     - 1
     - clk
     - the beat's value is not valid, data is 0
   * - res_valid / res_ready
     - out / in
     - 1
     - clk
     - handshake, res_* are flop outputs
   * - pclk
     - in
     - 1
     -
     - APB clock, 20 ns, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB3 control
   * - apb_paddr
     - in
     - 14
     - pclk
     - byte address, bits 1:0 ignored
   * - apb_pwdata / apb_prdata
     - in / out
     - 32
     - pclk
     - write and read data
   * - apb_pready, apb_pslverr
     - out
     - 1
     - pclk
     - completion and error
   * - apb_irq
     - out
     - 1
     - pclk
     - interrupt level
   * - mbist_start
     - in
     - 1
     - async
     - rising edge requests a memory test
   * - mbist_done
     - out
     - 1
     - clk
     - memory test finished
   * - mbist_fail
     - out
     - 7
     - clk
     - one bit per macro
   * - scan_mode, scan_en
     - in
     - 1
     - static / clk and pclk
     - test mode and shift enable, low in functional use, scan_en timed against both clocks in shift
   * - scan_in / scan_out
     - in / out
     - 8
     - clk, pclk
     - scan chains 0 to 7

Pixel stream
------------

A region is 128 x 128 pixels sent as 2,048 beats in raster order, 16 beats a row. Beat i carries row i div 16 and pixels 8·(i mod 16) to 8·(i mod 16)+7. Beat 0 has pix_first high, and beat 2,047 has pix_last high. The first region of a board also has pix_last high on its beat 0. We call that beat the board mark.

The engine takes regions for the job that software started, one per slot in slot order:

- While no job receives a region, pix_ready is low. From the cycle after the engine takes a beat that ends the job's last region or hunt, pix_ready is low until the next job's ingest starts.
- For slot 0 the engine takes and discards beats until a board mark, which is beat 0 of slot 0.
- For slot s > 0 it takes and discards beats without pix_first. A beat with pix_first high and pix_last low is beat 0 of slot s.
- A board mark where slot s > 0 should begin is a framing error. Slots s to the last of the job fail. The engine keeps that beat, which begins the hunt of the next job.
- Within a region, beat i > 0 must have pix_first low and pix_last high exactly when i = 2,047. A beat with pix_first high fails the slot, and the engine keeps it as beat 0 of the next slot, or, in the job's last slot, for the next job's hunt. A pix_last before beat 2,047 or a missing pix_last on beat 2,047 fails the slot, and the rest of the region is discarded by the next slot's hunt.

Because the board mark is required, a job restarted after a core reset never takes a region of a board in the wrong slot.

Result stream
-------------

A job produces one beat per slot, in slot order, and then two transform beats. res_first is high on the first beat of the job and res_last on the last. A beat with res_error high carries data 0. While res_valid is low, res_data, res_first, res_last and res_error keep the values of the last beat, and they are 0 after power-up and after rst_n, from the clk edge at which rst_n takes res_valid low (see Resets).

.. list-table:: Fiducial beat
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - centre x
     - Q8.8 region pixels, unsigned
   * - 31:16
     - centre y
     - Q8.8 region pixels, unsigned
   * - 47:32
     - radius
     - Q8.8 pixels, unsigned
   * - 63:48
     - score r·\|r\|
     - Q1.15 signed, +1.0 saturated to 0x7FFF

.. list-table:: Transform beats
   :header-rows: 1

   * - beat
     - bits 21:0
     - bits 43:22
     - bits 63:44
   * - 0
     - a, Q2.20
     - b, Q2.20
     - tx, Q12.8
   * - 1
     - c, Q2.20
     - d, Q2.20
     - ty, Q12.8

All transform fields are two's complement. The transform maps a nominal position (x, y) to the measured one as x' = a·x + b·y + tx and y' = c·x + d·y + ty, in camera pixels. The measured position of slot s is ORIGIN(s)·256 + centre, in Q12.8 with 21 bits.

A fiducial fails, and its beat carries res_error, for a framing error, a flat coarse or fine template, a score below SCORE_MIN, fewer than three edge points, a non-positive determinant in the circle fit, a centre outside the region or a radius of 64 pixels or more. Both transform beats carry res_error when any slot of the job failed, when the job has one slot, when the fit is singular, or when a coefficient does not fit its field after rounding (a, b, c or d outside -2 to 2 - 2^-20, tx or ty outside -2,048 to 2,048 - 2^-8).

The score test takes the fine peak score saturated to 16 bits exactly as a passing beat carries it, so +1.0 (32,768) is compared as 0x7FFF. It is taken before a failure sets the beat's data to 0. Both the score and SCORE_MIN are read as signed 16-bit values, and the fiducial fails when the score is below SCORE_MIN, so an equal score passes and a perfect match passes at SCORE_MIN = 0x7FFF. For example, a peak of -0.625 (0xB000) fails at SCORE_MIN = -0.5 (0xC000). The edge sampler and the circle fit do not run for a fiducial that fails on its score, its beat carries res_error and data 0, and both transform beats of the job carry res_error, as for any failed slot.

Speed
-----

A region's fiducial beat is offered within 20,000 clk cycles of the cycle that takes its beat 0, with the pixel source at full rate and res_ready high.

Registers
---------

The APB space is word addressed by apb_paddr[13:2]. Accesses cross into clk (see Clock crossing). An access that the core answers takes 8 to 10 pclk cycles, or 9 to 11 for a template word that it reads or writes, counted from the cycle in which PSEL rises to the cycle with PREADY, both included, so an access without wait states would count 2. An access whose PSEL is sampled before the APB side has left presetn, on the second pclk edge after presetn rises, takes up to two cycles more.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x46524531
     -
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 START (write 1 starts a job, reads 0), bit 1 IRQ_ENABLE
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 BUSY (RO), bit 1 DONE (W1C), bit 2 FAILED (W1C), bit 3 MBIST_BUSY (RO), bit 4 SCORE_FAILED (W1C, release 1.4)
   * - 0x00C
     - JOB
     - RW
     - 0
     - bits 1:0 number of slots minus 1, bits 2s+9:2s+8 template type of slot s
   * - 0x010
     - EDGE_MIN
     - RW
     - 0x0200
     - bits 15:0 edge threshold, Q8.8 grey levels per half-pixel step
   * - 0x014
     - SCORE_MIN
     - RW
     - 0x8000
     - bits 15:0 lowest passing score, Q1.15 signed as the fiducial beat's score field, bits 31:16 read 0
   * - 0x020 + 16s
     - ORIGIN(s)
     - RW
     - 0
     - bits 11:0 x, bits 27:16 y, integer camera pixels of the region's corner
   * - 0x024 + 16s
     - NOMINAL_X(s)
     - RW
     - 0
     - bits 19:0, Q12.8 camera pixels, unsigned
   * - 0x028 + 16s
     - NOMINAL_Y(s)
     - RW
     - 0
     - bits 19:0, Q12.8 camera pixels, unsigned
   * - 0x1000 + 4i
     - COARSE(i)
     - RW
     - memory
     - bits 15:0 coefficient i = t·64 + y·8 + x, signed, reads sign-extended
   * - 0x2000 + 4w
     - FINE(w)
     - RW
     - memory
     - pixels 4·(w mod 2) to 4·(w mod 2)+3 of entry w div 2, byte k is pixel 4·(w mod 2)+k

Like EDGE_MIN it is a core-side register: rst_n sets it to 0x8000, and presetn alone leaves it as it was. Its reset value is the lowest score, so after a reset no fiducial fails on its score.

A write to ID or to a read-only field is answered OKAY and has no effect. Bits that no field names read 0 and ignore writes. STATUS.MBIST_BUSY is high from the start of a memory test to its end, and a request that waits for the engine does not set it.

A fine template entry t·128 + y·4 + x div 8 holds pixels x to x+7 of row y of template t. DONE is set when the last beat of a job is accepted by the sink, and FAILED is set with it if any beat of the job had res_error. apb_irq is IRQ_ENABLE and DONE, synchronised into pclk.

SCORE_FAILED was added by release 1.4's metal-only ECO and is part of the RTL from release 1.5. Release 1.3 has no such bit and reads bit 4 of STATUS as 0. The bit is set in the cycle that a fiducial's search ends without a search failure and with a score below SCORE_MIN, once for each such fiducial. A flat coarse or fine template fails the search itself with a peak of 0, so it does not set SCORE_FAILED even when SCORE_MIN is positive. No other failure sets it.

SCORE_FAILED is cleared by writing 1 to bit 4 and by START, as DONE and FAILED are, and a write of 0 leaves it. It is a core-side register like SCORE_MIN, so rst_n clears it and presetn alone keeps it. A read during a job returns its current value, which lets software see a score failure before DONE. The bit does not drive apb_irq, and a write to STATUS returns 0 in bit 4 of apb_prdata.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START while a job or MBIST runs
     - PSLVERR, no effect
   * - write to CONTROL without START while a job or MBIST runs
     - OKAY, IRQ_ENABLE written
   * - write to JOB, EDGE_MIN, SCORE_MIN, ORIGIN, NOMINAL, COARSE or FINE while a job or MBIST runs
     - PSLVERR, no effect
   * - write to SCORE_MIN in the cycle that a job starts
     - cannot occur: the core performs one access at a time, and it takes the next one only after the four-phase handshake of the START write has ended, by which time the job is running, so that write is refused as above. Every slot of a job is tested against the value that SCORE_MIN held when START was written.
   * - read of COARSE or FINE while a job or MBIST runs
     - PSLVERR, data 0
   * - read of any other register during a job
     - OKAY, current value
   * - write 1 to DONE in the cycle the job sets DONE
     - the set wins and DONE stays 1
   * - write 1 to SCORE_FAILED in the cycle a fiducial sets it
     - the set wins and SCORE_FAILED stays 1. This can occur, because STATUS takes writes while a job runs.
   * - START with DONE set
     - DONE and FAILED clear, the job starts
   * - START with SCORE_FAILED set
     - SCORE_FAILED clears, the job starts
   * - unmapped address
     - PSLVERR, data 0, no effect
   * - any access while the core is in reset
     - PSLVERR, no effect
   * - mbist_start during a job, ingest or APB access
     - the test waits until the engine is idle, where an APB access counts from the cycle its request has passed the core's synchroniser
   * - APB access whose request reaches the core after the test started
     - PSLVERR, as any template access during MBIST
   * - pixel beats during MBIST
     - pix_ready stays low

Number formats and arithmetic
-----------------------------

Divides and square roots truncate. Every output field rounds to nearest with ties away from zero, from one extra fraction bit.

Quarter-scale image
  Q[qy][qx] = (sum of the 16 pixels P[4qy+dy][4qx+dx] + 8) >> 4.

Correlation sums
  For a template T of n pixels (coarse: 8 x 8 signed 16-bit coefficients over Q, n = 64; fine: 32 x 32 unsigned pixels over P, n = 1,024) at position (x0, y0): STI = ΣT·I, SI = ΣI, SII = ΣI², ST = ΣT and STT = ΣT². Then N = n·STI - ST·SI, DT = n·STT - ST² and DI = n·SII - SI².

Score
  The score is r·\|r\| = sign(N)·N²/(DT·DI) with +1.0 = 32,768, held at 17 bits. It is 0 when N, DT or DI is 0. Otherwise each of \|N\|, DT and DI is normalised to a 16-bit mantissa m in [2^15, 2^16) with exponent e (value ≈ m·2^e, truncating). With s = 15 + 2e_N - e_T - e_I the magnitude is floor(m_N²·2^s / (m_T·m_I)), taken exactly for either sign of s, and limited to 32,768.

Search
  A template with DT = 0 fails the fiducial. The coarse search scores positions 0 to 24 in x and y. The peak is the highest score, the first in raster order on ties. The fine search scores the 5 x 5 positions from corner c = clamp(4·p - 2, 0, 92) in each axis, with the same peak rule.

Subpixel offset
  With a, b, c the fine scores left of, at and right of the peak, the offset is trunc(128·(a - c) / (a - 2b + c)) in 1/256 pixel. It is 0 when the denominator is 0 or the peak lies on the edge of the 5 x 5 window. The same holds for y.

Ray centre
  C = (c + p + 15)·256 + 128 + offset in Q8.8, for each axis, with p the fine peak index.

Edge sampler
  Ray k (0 to 63) steps by d = (round(128·cos 2πk/64), round(128·sin 2πk/64)) in Q8.8, a half pixel. Sample j (0 to 31) lies at C + j·d. A sample with integer part outside 0 to 126 in either axis ends the ray. Its value is the bilinear tap h0·(256 - fy) + h1·fy shifted right by 8, with h0 = P[y][x]·(256 - fx) + P[y][x+1]·fx and h1 the same on row y + 1, for a Q8.8 value. The gradient of sample j > 0 is \|v_j - v_j-1\|. A ray with at least two samples and a largest gradient of at least EDGE_MIN gives one point at the first largest gradient j*, at offset u = ((j*·d - (d >>> 1)) + 8) >>> 4 from C in 1/16 pixel, and likewise v.

Circle fit
  The fit cluster runs a fixed microprogram (``model/fit_program.py``) on the points: sums of u, v, u², v², uv, w = (u² + v²) >> 7, uw and vw, the centred normal equations of the algebraic (Kåsa) circle fit, operands shifted to 24 bits before products, a 32-bit determinant, and the centre offset in Q8.9. The centre is (2C + offset) rounded to Q8.8. The radius is the truncated square root of the mean squared distance in Q8.9 units, rounded to Q8.8.

Board transform
  Positions are taken about their centroids and scaled by the number of slots n. Two slots give the scaled rigid transform a = d = Σ(q·p)/Σ\|p\|² and c = -b = Σ(p × q)/Σ\|p\|², with p × q = p_x·q_y - p_y·q_x. Three or four give the least-squares affine transform through the 2 x 2 normal matrix. Second moments are shifted to 24 bits before products, the linear terms come out in Q2.21 and the translations as (ΣM - A·ΣN)/n in Q12.9, and each is rounded to its field.

Machine operations
  The fit cluster's operations are defined by the interpreter in ``model/fit_program.py``. MAC operands are the low 24 bits of a register, sign-extended, and the accumulator has 64 bits. A read of the accumulator shifts right arithmetically and saturates to 32 bits. A divide computes trunc(ACC·2^s / divisor) for s from -64 to 63, saturates to 32 bits, and returns 0 for a zero divisor. A square root of a negative value is 0.

Resets
------

presetn asserts asynchronously and is released through a two-flop synchroniser on pclk. rst_n enters a two-flop synchroniser on clk that asserts asynchronously and stops a memory test at once. The rest of the core enters reset at clk edges, behind three more clk stages, so clk must run while rst_n is low:

- pix_ready and res_valid are low, and res_data, res_first, res_last and res_error are 0, from the third rising clk edge after rst_n falls, or from the fourth when the synchroniser's first stage resolves late. Up to that edge the ports work as before. A pixel beat taken there is dropped with the job, and a result beat offered there is taken whole or withdrawn.
- Every other core register is reset just after that edge, and the ingest's registers at the next one.
- The core leaves reset at the fifth or sixth rising clk edge after rst_n rises, and the memory test three edges earlier.
- At power-up the ports and the core's registers are unknown until that third edge with rst_n low, so the frame-buffer block takes no transfer before it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - rst_n alone
     - 80 ns (4 pclk cycles, 11.2 clk cycles)
     - The core returns to idle: a job is abandoned, pix_ready and res_valid go low, an offered result beat is withdrawn, a pixel beat kept for the next job is dropped, configuration registers (EDGE_MIN and SCORE_MIN among them) return to their reset values and MBIST stops. The template memories keep their contents, except during MBIST, and a template write cut by rst_n is performed whole at its own address or not at all. The region banks and the quarter-scale image hold only the abandoned job's data. APB accesses complete with PSLVERR until the core has left reset and that state has reached pclk.
   * - presetn alone
     - 100 ns (14 clk and 5 pclk cycles)
     - The APB side of the bridge returns to idle and apb_irq is low. The core keeps running, and its registers keep their values. An access cut by the reset either takes effect once, or not at all.
   * - both
     - both lengths
     - As both of the above.

The length of presetn covers the longest core-side access (8 clk cycles) plus three clk cycles, so that a core access started before the reset has ended before the bridge can start another. A pixel beat or an APB access may be offered in the first cycle after a reset ends. The pixel beat is taken once pix_ready rises, and the access completes normally or with PSLVERR.

Clock crossing
--------------

An APB access raises a request level in pclk. The request and its acknowledge each cross through a two-flop synchroniser in a four-phase handshake. The address, write data and direction are held in pclk registers while the request is up. The read data and error are held in clk registers from the acknowledge until the core takes the next request, and the bridge samples them once the acknowledge has fallen. apb_pready rises only after that fall, so every access finds the handshake idle and raises its request on the first pclk edge that samples PSEL after the APB side has left reset. The request is therefore raised a fixed number of pclk edges after the access starts, and only the clk phase decides its order against mbist_start. The address, write data and direction have no reset, so presetn never changes a value that the core is about to sample. The read data and error have no reset either, but while a request is still up a core reset reloads them with data 0 and the error set, so that access returns PSLVERR. A request that has reached the core-side synchroniser is performed there once. An access cut by either reset either takes effect once and returns OKAY with correct data, or returns PSLVERR. A write that rst_n cuts may have taken effect although it returns PSLVERR, so software repeats it.

Memory test
-----------

A rising edge on mbist_start requests a March C- test of all seven macros through their test ports. The test starts when no job, ingest or APB access is in progress, and pix_ready stays low while it runs. A_BIST_EN changes only at a rising clk edge, with both memory enables (A_MEN and A_BIST_MEN) low in the cycle before and the cycle after. mbist_done rises at the end and stays high until the next request. mbist_fail bit order is u_bank0 to u_bank3, u_quarter, u_fine_tmpl and u_coarse_tmpl. A read that returns any bit other than the value last written to that word sets the macro's own bit, so a data output bit stuck at 0 or 1 on one macro sets exactly that bit of mbist_fail. Memory contents are undefined afterwards, so software reloads the templates. A pixel beat kept for the next job's hunt stays kept through a test.

A core reset or scan entry ends a memory test at once, away from the clk edges. rst_n clears A_BIST_EN, A_MEN and A_BIST_MEN together, asynchronously. scan_mode clears A_BIST_EN and A_MEN, while A_BIST_MEN may keep toggling, which the macro ignores with A_BIST_EN low. In both cases A_MEN is low from the fall of A_BIST_EN through the next rising clk edge, and the rule above does not apply to that fall. A_BIST_EN never rises away from a clk edge.

Scan mode
---------

scan_mode is high only under scan test, and scan_en is low whenever scan_mode is low. While scan_mode is high, every macro's A_MEN and A_BIST_EN are held low, so shift and capture leave the memory contents as they were, and each reset synchroniser passes its reset pin straight to its flops. Entering scan mode abandons a job or a memory test.

The block leaves scan mode in this order:

1. scan_en low, then rst_n and presetn asserted, with scan_mode still high.
2. scan_mode low.
3. rst_n and presetn released, each no earlier than its minimum length after step 2.

The resets must be asserted before scan_mode falls, because the synchroniser flops hold shifted data and would otherwise release the core or the APB side at once. The block then starts as after power-on, and the templates loaded before scan mode are kept. A memory test cut by scan mode leaves them undefined, as any memory test does.
