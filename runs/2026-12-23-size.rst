Size and the number of lanes
============================

Synthesis with every register kept, scan flops counted at their area and the instantiated clock gates mapped gave these counts (``build/flow/synth/cells_by_unit.rpt``):

.. list-table::
   :header-rows: 1

   * - unit
     - LANES = 8
     - LANES = 7
     - plan estimate
   * - u_corr (with lanes)
     - 18,277
     - 16,611
     - 15,000
   * - u_fit
     - 21,149
     - 21,082
     - 9,600
   * - u_score
     - 10,398
     - 9,891
     - 4,000
   * - u_edge
     - 4,913
     - 4,891
     - 2,000
   * - u_ingest
     - 2,100
     - 2,171
     - 1,200
   * - u_regs, u_apb_bridge
     - 2,193
     - 2,196
     - 1,500
   * - others
     - 2,017
     - 2,018
     - 2,500
   * - total
     - 61,047
     - 58,860
     - 36,000

Both counts lie far above the planned 33,000, so LANES is set to seven, the lowest legal value. Seven lanes need ceil(25/7) = 4 coarse passes a row, the same as eight, so the cycle count barely moves: the workload run measured 17,078 cycles a region at eight lanes and 17,093 at seven (``signoff run --only lock,design,bench`` at 4fe4285 and 2842975).

The planned size is corrected to about 59,000 cells, which stays inside the specification's ceiling of 66,000. The estimates missed in four units:

- The register file alone is 8,104 cells. Its four 32-way read multiplexers per bit cost more than the 1,024 flops.
- The fit cluster's divider normalises both operands and retires two quotient bits a cycle (3,780 cells), and the MAC is 3,916.
- The score unit was built to drain twelve lanes within a 72-cycle pass, one score every five cycles, with a shared 22 x 18 multiplier and a four-bit-a-cycle divider.
- The edge sampler needs three interpolation multipliers and byte selection across four 64-bit banks.

The score unit could run at half the rate at seven lanes. We have not made that change, because placement already meets timing and the count is inside the ceiling.

Synthesis reports a worst slack of -1.86 ns in ``u_score`` (``product_q``), with ideal clocks and fan-out wire estimates before any repair. Placement repair closes it (see ``2026-12-23-placement.rst``).
