First placement
===============

The first placement of the full RTL (2842975, LANES = 7) ran through synthesis, floorplan, pins, power grid, scan swap, global placement, chain stitching and detailed placement with repair (``make place``).

Outline
-------

The floorplan script sizes the core from the synthesised area with every flop counted as a scan flop:

- standard cells 950,067 um² plus macros 828,128 um² = 1,778,195 um²
- at 52% utilisation the core is 3,419,606 um², which at a 1.6 aspect gives 2,344.8 x 1,455.3 um (the script snaps to rows and sites, for 0.5211)
- with a 10 um margin the die is 2,364.96 x 1,477.98 um, aspect 1.6001

After placement repair the cells fill 54% of the core.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, slow corner, ideal clocks
     - WNS 0.00 ns, TNS 0.00 ns, worst slack +0.46 ns
   * - hold, slow corner, ideal clocks
     - -0.50 ns into u_fine_tmpl A_DIN
   * - scan
     - 7,461 flops, chains 0 to 6 of 1,053 each, chain 7 of 90 on pclk
   * - register file
     - longest entry-to-operand distance 316.4 um (limit 450)
   * - route estimate
     - 8% of the die over capacity, peak 150% near (1814, 1138) um, 6 gcell edges short
   * - floorplan check
     - every item passes (``scripts/check_floorplan.py``)

Decisions
---------

Two floorplan choices were settled on a development netlist with the same ports, macros and hierarchy names, before the RTL was complete. That netlist is not kept.

- The bank gap in rows S and M grew from the plan's 60 um to 100 um. At 60 um the route estimate had 767 gcell edges short of tracks at the gap's mouths, against 106 at 100 um.
- One fence for the whole fit cluster let the placer spread a bit slice, and entry-to-operand distances reached 973 um. Each of the 32 bit slices now has a column fence of its own, at most one north-band height tall, inside the north-east region. The rule then holds with 316 um at worst.

Metal5 straps over the whole core made the power-grid step fail, so Metal5 straps run over the macro rows only, where they cross the macros' Metal4 supply pins, and the core is fed from TopMetal1 straps at a 120 um pitch.

Open
----

- The route estimate's hot spot lies in the fit cluster below the register-file columns. It must be cleared before detailed routing.
- SRAM input hold is left for repair after the clock tree.
- Synthesis relaxes its clock on a path from rst_n and reports -1.86 ns in ``u_score`` before repair.
