Power of release 1.5
====================

Release 1.5 (commit 7d6d45c, clk at 7.142 ns) signs off at 46.71 mW over the workload job, 23.0 uJ from job start to job end. We measured where that power goes and how much of the time each unit has work, before changing anything.

Runs
----

Two runs made the figures below.

- Power: the release 1.5 sign-off run at commit 7d6d45c, its ``report.json`` and ``power/instances.tsv`` (every leaf instance of the routed design at the typical corner, with the activity of the workload run between ``job_start_ns`` 131,554.1 and ``job_end_ns`` 623,878.7), read with the routed DEF of the same run by ``scripts/power_breakdown.py`` (``make power_breakdown``).
- Duty: the pin-level bench (``tb/fre_tb.sv`` with its probes, pacing and fetch files) with ``+test=workload +pins +period_ns=7.142``, built in Verilator with the duty probes of ``tests/power/fre_duty_probes.sv`` at commit 18215ee. ``make duty duty_selftest`` from an empty build folder at that commit built it in 13.5 minutes and gave the same table. Its RTL equals 7d6d45c's except for a scan_en port on the score, edge, register, result, memory-test and three memory wrapper modules, which nothing in them reads. The run printed ``BENCH PASS`` and the same job window, ``job_start_ns 131554.1`` and ``job_end_ns 623878.7``, 68,934 clk cycles. Clock gates are weighted by the flops they clock in release 1.5's synthesized netlist.

Both tables were made with the release's own folders passed in (``POWER_SIGNOFF``, ``POWER_DEF`` and ``DUTY_NETLIST``).

Groups
------

The sign-off report's groups add up to ``power_mw``, and the breakdown rebuilds each of them from the instances to the microwatt.

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - sequential (flops)
     - 28.24
     - 60.5%
   * - clock (clk and pclk trees, 72 clock gates)
     - 12.23
     - 26.2%
   * - combinational
     - 4.06
     - 8.7%
   * - macro (seven SRAMs)
     - 2.18
     - 4.7%
   * - total
     - 46.71
     - 100%

Internal power is 36.63 mW of it, switching 10.07 mW and leakage 0.015 mW. The instance rows sum to 46.709 mW, 0.000% from ``power_mw``. Two antenna diodes carry a negative internal power of a few picowatts, and the 129,545 fillers carry none. Both are kept in the sums.

Units
-----

Flops, clock gates and macros go by their hierarchical names. Combinational cells are flattened, so a cell named in a unit stays in it, and within u_corr and u_fit, as well as for buffers without a unit in their name, a cell goes to the units of the flops, gates or macros its output cone reaches first (split by their count at that depth), failing that to those of its input cone. Of the 58,683 combinational cells, 15,365 went by their name alone, 43,033 by their output cone, 278 by their input cone, and 7 (with no power) stayed unattributed. The clk column is the clk tree's leaf buffers split by the units of the flops each one drives. The trunk above them is 3.71 mW and shown once. Work and clocked are shares of the job window's clk cycles from the duty run. Clocked weights every flop of the unit by the cycles its clock runs, which is 100% for an ungated flop.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (mW)
     - clk leaves (mW)
     - work
     - work is
     - clocked
   * - u_corr outside the lanes
     - 6.08
     - 1.44
     - 72.0%
     - a coarse or fine pass
     - 100%
   * - u_corr lanes 0 to 4
     - 1.27, 1.27, 1.26, 1.26, 1.15
     - 0.23 each
     - 72.0%
     - as u_corr
     - 72.3, 72.2, 72.1, 72.0, 64.2%
   * - u_corr lanes 5 and 6
     - 0.68, 0.66
     - 0.12, 0.11
     - 72.0%
     - as u_corr
     - 32.6, 31.3%
   * - u_score
     - 4.63
     - 1.22
     - 72.8%
     - a position in its pipeline
     - 100%
   * - u_edge
     - 2.79
     - 0.75
     - 13.4%
     - a ray run
     - 100%
   * - u_ingest
     - 1.92
     - 0.51
     - 11.9%
     - a region load
     - 43.6%
   * - u_regs
     - 2.51
     - 0.65
     - 0.01%
     - an APB access
     - 100%
   * - u_fit outside u_regfile
     - 1.91
     - 0.61
     - 15.2%
     - a program running
     - 27.8%
   * - u_fit.u_regfile
     - 0.96
     - 0.40
     - 15.2%
     - as u_fit
     - 11.3%
   * - u_results
     - 0.75
     - 0.23
     - 0.01%
     - a result beat held
     - 100%
   * - u_mbist
     - 0.30
     - 0.08
     - 0%
     - a memory test
     - 100%
   * - u_apb_bridge (pclk)
     - 0.21
     - 0.07 (pclk)
     - 0.03%
     - an APB access
     - 100%
   * - u_ctrl
     - 0.13
     - 0.04
     - 100%
     - a job
     - 100%
   * - u_bank0 to u_bank3 (macro, read register)
     - 0.69, 0.70, 0.70, 0.69
     - 0.12, 0.11, 0.11, 0.12
     - 10.8, 11.1, 11.2, 10.8%
     - a write or a read taken
     - 100% (read register)
   * - u_quarter
     - 0.79
     - 0.07
     - 38.6%
     - as the banks
     - 100%
   * - u_fine_tmpl
     - 0.37
     - 0.12
     - 3.7%
     - as the banks
     - 100%
   * - u_coarse_tmpl
     - 0.40
     - 0.04
     - 37.1%
     - as the banks
     - 100%
   * - spares (94 scan flops on clk)
     - 0.56
     - 0.23
     - 0%
     - none
     - 100%
   * - clk tree trunk
     - 3.71
     -
     -
     -
     -
   * - pclk tree trunk, reset synchronizers, scan_en tree, antenna and filler cells
     - 0.03, 0.02, 0.00, 0.00
     -
     -
     -
     -

u_fit issues an op in 10.2% of the cycles. The fine search uses five lanes, so lanes 5 and 6 are clocked in the coarse passes only, and lane 4 loses the last coarse pass of each row.

Memories
--------

Enabled is the macro's enable of the port in use (functional, or BIST when A_BIST_EN is high). Used counts writes and reads whose word a requester takes from the read data register: the correlator's image and template captures, the edge sampler's taps (a tap takes the word pair of its bank and the next) and the register block's template reads.

.. list-table::
   :header-rows: 1

   * - macro
     - enabled
     - written
     - read
     - read taken
     - enabled and unused
   * - u_bank0
     - 10.8%
     - 3.0%
     - 7.8%
     - 7.8%
     - 0.0%
   * - u_bank1
     - 11.1%
     - 3.0%
     - 8.2%
     - 8.2%
     - 0.0%
   * - u_bank2
     - 11.1%
     - 3.0%
     - 8.2%
     - 8.2%
     - 0.0%
   * - u_bank3
     - 10.8%
     - 3.0%
     - 7.8%
     - 7.8%
     - 0.0%
   * - u_quarter
     - 38.6%
     - 1.5%
     - 37.1%
     - 37.1%
     - 0.0%
   * - u_fine_tmpl
     - 3.7%
     - 0.0%
     - 3.7%
     - 3.7%
     - 0.0%
   * - u_coarse_tmpl
     - 37.1%
     - 0.0%
     - 37.1%
     - 37.1%
     - 0.0%

No memory is enabled without a write or a read that is taken, so the macros themselves (2.18 mW) waste nothing in this run. Their wrappers' 64-bit read data registers are clocked every cycle, though, at 0.32 to 0.35 mW each plus their leaf buffers, against 4 to 39% use.

Where the power goes
--------------------

Nearly all of it is the clock. A flop on clk that is clocked every cycle costs about 6 uW of internal power at the clock pin whether its data moves or not. u_regs shows it plainly, with 416 flops at 2.51 mW, no switching power and an APB access in 0.01% of the job. The 1,024 gated register file entries cost 0.09 uW each. Flops and clock buffers together take 40.5 mW (87%), and most of the flops' share is the internal power of their clock pins. The logic that does the work takes 4.1 mW and the memories 2.2 mW.

The idle clocked flops, by unit:

- u_regs (0.01% work), u_results (0.01%), u_mbist (0%), u_apb_bridge (0.03%, on pclk) and the spare flops (0%) take 4.3 mW of cells and 1.2 mW of leaf buffers, 12% of the total, for almost no work in the job.
- u_edge is ungated and works in 13% of the cycles (2.79 mW and 0.75 mW of leaves).
- The memory wrappers' read data registers run every cycle against 4 to 39% use (2.6 mW with their leaves).
- u_corr outside the lanes and u_score are ungated and idle in 28% of the cycles (10.7 mW and 2.7 mW of leaves between them).
- u_ingest is 44% clocked against 12% work, because 293 of its 677 flops (the input buffer and bank write path) are not gated.

The gated parts already track their work: the lanes at 31 to 72%, u_fit at 28% and its register file at 11%.

Scaling the flops and leaf buffers of each ungated unit or register by its idle share gives roughly 14 mW that is spent clocking flops with nothing to do. This is an estimate from the two tables, not a measured figure, and it leaves out the 3.7 mW of clock trunk, which stays as long as any of its leaves run.

Checks
------

``make power_breakdown_selftest`` saw the breakdown fail on a power table cut to 60,000 lines (the instances no longer match the DEF), on a report without ``clock_power_mw`` and on a ``power_mw`` raised by 1% (``CHECK FAIL``, -0.990%). ``make duty_selftest`` saw the duty table fail on a trace cut to 20,000 lines (no end line) and on a log without ``FIGURE job_end_ns``. The duty table also fails if the clock gates of the simulation and of the netlist differ, or a gate clocks no flops.

Not checked
-----------

- The attribution of flattened cells by cone is a rule, not a record of synthesis' hierarchy. It places the 2.0 mW of u_corr's flattened logic between the lanes and the rest, and the 1.2 mW of top-level buffers between units. The group totals do not depend on it.
- The power comes from the sign-off's activity of the workload run at the typical corner. We did not re-run it.
- Work is defined per unit by the signals above. A different definition (for example u_score's whole search rather than positions in flight) would move its figure.
- The duty run's clock-gate weights come from release 1.5's synthesized netlist. A netlist of other RTL makes the table fail rather than mismatch, but one with the same gates and other flop counts would not be caught.
