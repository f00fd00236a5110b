Clock tree and routing
======================

These runs took the placed block (2842975 RTL) through the clock trees, global and detailed routing and the finish stage. Each was judged with ``signoff run --only slack,electrical,clocks`` on the routed database, and the last one with a whole sign-off run. The layout scripts of the final run are those of 639e65f.

Clock tree through the fit-cluster fences
-----------------------------------------

The first tree for clk had 3.7 to 5.1 ns of latency, 1,377 ps of skew, 396 ps of slew at a register, 2,919 buffers and 27 levels. Clock buffers join no placement group, so the register-file slices, each in an exclusive column fence, were driven from outside the cluster over leaf wires up to 1.24 mm long. The clock stage now removes the fences once the cells are placed, before the tree is built.

.. code-block:: text

   [INFO CTS-0901]  Latency 1589.3 - 1748.2 ps, skew 158.9 ps, largest slew at a register 108.5 ps, wire 257218 um
   [INFO CTS-0901]  Latency 507.0 - 511.8 ps, skew 4.8 ps, largest slew at a register 51.8 ps, wire 2978 um

A buffer distance for the root (160 um and 400 um) was refused by the tree builder and made the tree worse, so it is left out.

Congestion in the fit cluster
-----------------------------

At a fit-cluster density of 0.55 the global route ran over its adjusted capacity in horizontal bands across the bit-slice columns, at mid-height where the four read multiplexers of each bit sit and at the slice bottom where the operand buses leave. We lowered the density and judged each setting at global route.

.. list-table::
   :header-rows: 1

   * - fit-cluster density
     - gcell edges over adjusted capacity
     - detailed route
   * - 0.55
     - 1,362 (1,621 tracks)
     - 0 violations
   * - 0.45 (kept)
     - 428 (491 tracks)
     - 0 violations
   * - 0.40
     - 315 (426 tracks)
     - not run to the end

No gcell edge ran past its physical tracks in any of them. The remaining hot spot lies at the east end of row T, where north-south wires pass between row T, u_bank3 and the east strip (``runs/congestion.png``). The register-file distance stays at 318 um at worst.

Repair margins
--------------

The first routed check missed setup by 0.103 ns at the slow corner, from ``u_fit.u_mac.result_data[30]`` into a register-file entry, where an inv_1 drove 266 fF with a 1.74 ns slew. One output was also over its capacitance limit (300.2 fF against 300). Sign-off reads the slow corner with 1.12 times the extracted capacitance, so the repair now keeps 0.3 ns of setup and 20% of slew and capacitance in hand.

The second check missed hold by 0.034 ns at the fast corner and 0.009 ns at the typical one, into u_bank2 A_DIN[19]. A repair on the extracted routes with 0.15 ns of setup and 0.08 ns of hold margin added 367 hold buffers.

.. list-table::
   :header-rows: 1

   * - check
     - setup (ns)
     - hold (ns)
     - electrical
   * - first routed
     - -0.103
     - +0.034
     - 1 pin over its capacitance
   * - second routed
     - +0.144
     - +0.116
     - pass
   * - final (density 0.45)
     - +0.276
     - +0.117
     - pass

Not checked here
----------------

- The congestion picture is OpenROAD's wire-density estimate of the global route, not the router's own overflow map, which comes from its log.
- The slow and fast SPEF views are one nominal extraction with capacitance scaled by 1.12 and 0.88, the same spread that sign-off uses, because the kit's extraction rules hold one model.
