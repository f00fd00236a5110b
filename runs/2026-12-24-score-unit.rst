Score unit at the rate of LANES
===============================

The score unit of release 1.0 took one position every five cycles, which drains twelve lanes inside a 72-cycle coarse pass, with a 22 x 18 multiplier and a divider that retires four quotient bits a cycle. The block has seven lanes. The unit now takes one position every INTERVAL cycles, with the multiplier and divider sized to that interval (``doc/plan.rst``, Score unit). The reference model did not change, and every bench run stays bit-exact.

Interval rule
-------------

The first version used INTERVAL = floor(72 / LANES). The search unit bench (``tests/unit/search``, which compares every score with the model and fails on any cycle that a coarse pass waits) passed at 7, 8, 10 and 11 lanes but stalled at 9 and 12:

.. code-block:: text

   INTERVAL = 72 / LANES, LANES = 9:   case 0: 50 lane stall cycles in the coarse search
   INTERVAL = 72 / LANES, LANES = 12:  case 0: 150 lane stall cycles in the coarse search

The correlator offers a pass's first sums 8 cycles after the pass's cycle 71, so lane 11 of a twelve-lane pass is taken 8 + 11·6 = 74 cycles after it, past the next pass's cycle 71. The interval is therefore floor(63 / (LANES − 1)), which is the same 10 and 9 cycles at seven and eight lanes, 7 at nine and ten, 6 at eleven and 5 at twelve. ``make search_lanes`` runs the unit bench at every lane count from 7 to 12, and all pass with no stall. ``make search_lanes_selftest`` sees it fail on a unit patched to 11 cycles at seven lanes (325 stall cycles a search).

At seven lanes the frame counter waits for sums, so lane l of every pass is taken 8 + 10·l cycles after the pass's cycle 71, and lane 6 three cycles before the next pass's cycle 71. The pin-level check ``tb/fre_pace.sv`` holds the coarse passes of every search in the +pins runs to exactly 72 cycles apart: 396 pairs in test=workload and 892 in test=degenerate. ``make pace_selftest`` runs the pin-level workload on a copy with INTERVAL = 11 and sees it fail:

.. code-block:: text

   ERROR at 148982.751 ns (clk cycle 17876): coarse pass 2 of a search started 75 cycles after the one before, expected 72

Cells by unit
-------------

Synthesis at LANES = 7 (``build/flow/synth/cells_by_unit.rpt``), release 1.0 at f6c3e99 against release 1.1:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.0
     - cells, 1.1
     - area, 1.0 (um²)
     - area, 1.1 (um²)
   * - u_score
     - 9,891
     - 7,900
     - 122,875
     - 104,234
   * - u_corr (with lanes)
     - 16,611
     - 16,628
     - 244,828
     - 245,398
   * - u_fit
     - 21,082
     - 21,238
     - 281,993
     - 283,495
   * - u_edge
     - 4,891
     - 4,917
     - 64,635
     - 65,096
   * - u_ingest
     - 2,171
     - 2,111
     - 47,055
     - 46,731
   * - others
     - 4,214
     - 4,263
     - 908,127
     - 908,244
   * - total
     - 58,860
     - 57,057
     - 1,669,512
     - 1,653,197

Only u_score's RTL changed. The other units move by up to about 200 cells between the two syntheses. The sign-off's own count (synth_cells) fell from 58,853 to 57,050. Registers fell from 7,461 to 7,449. The unit did not halve, because its 777 flops, the peak search, the normaliser and the operand multiplexers serve every interval.

At LANES = 12 (a scratch copy with fre_top's default changed) the interval is 5, the unit keeps the single-pass 22 x 18 multiplier and four quotient bits a cycle, and it has 10,131 cells against 9,874 for release 1.0's RTL at twelve lanes. The extra 2.6% is the frame control that waits for sums.

Cycles and timing
-----------------

The workload's worst region takes 17,142 cycles, against 17,093 at release 1.0, because the drains after a coarse and a fine search grow from 39 to 55 cycles and from 44 to 54 to 67 to 87 cycles. The cycle budget is recomputed to 17,843 (``doc/plan.rst``), and a project goal holds bench_region_cycles to it.

Synthesis reported u_score's worst path at −1.258 ns before any repair (into divisor_q from the subpixel curvature), where release 1.0's u_score held the design's worst path at −1.865 ns. The design's worst is now −1.611 ns in u_fit.

Function checks
---------------

Every bench run is bit-exact. The redrawn mutants included one in u_corr's fine-pass bank read (rtl/fre_corr.sv line 184) that only re-reads words the window already holds, which no run could see. The plan now states every fine-pass bank read, and ``tb/fre_fetch.sv`` checks each one at the banks' pins, so the pin-level bench catches it (``make fetch_selftest``). The coverage and mutant figures of release 1.1 are in ``2026-12-24-release-1.1.rst``.
