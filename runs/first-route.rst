First route
===========

This run took the first clock tree (run ``first-tree``, 5 ps of hold margin) through global and detailed routing with ``make route``, on 8 threads pinned to cores 0 to 7. Global routing and detailed routing each took seconds. The stage stopped at fill.

Results
-------

Global routing used 17.7% of the tracks on M2 to M7 with no overflow. Before the repair on global routes, setup had +78.9 ps at SS and hold +3.6 ps at FF. Detailed routing ended with 16 markers after 17 rounds:

.. code-block:: text

   Violations left: 16 Metal Spacing on M4.
     1 at ( 30.70 45.36 ) - ( 30.72 45.41 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9919] 7550.7 um of wire of 586 nets could not keep their non-default rule away from pins and are written as taper.
   [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are written as taper,
   without the rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table of widths lacks theirs.
   [ERROR DPL-0050] No fillers found for RVTN.

Diagnosis
---------

The 16 markers stand at the pin edge of every macro that has another macro below it, at y 45.36, 66.96, 88.56 and 110.16 in each of the four columns. A macro's ``rd_out[0]`` pin and its VSS rail lie within 0.048 um of its lower edge, and the macro below blocks the whole of M4, which the kit's spacing table treats as wide metal that needs 0.072 um. With the macros stacked edge to edge, no route into that pin can be legal.

The trunk rule of twice the width and spacing was not kept on any layer. The kit's width tables allow the least width and then five times it (0.024 and 0.12 um on M4), so a double-width wire has no legal width, and the router wrote 7,550 um of trunk wire back at the least width without the extra spacing.

The fill list named LVT fillers only. The RVT clock gates and port drivers, and the SLVT cells that repair chose, need fillers of their own threshold voltage beside them.

Fix
---

- Stacked macros stand two M4 pitches (0.096 um) apart, which keeps their pins on the M4 tracks and the field within 0.4 um of its planned height.
- The trunk rule keeps the least width and doubles the spacing only.
- Fill uses ``FILLER`` and ``FILLERxp5`` in RVT, LVT and SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - global route overflow, usage
     - 0, 17.7%
     - 0, 17.7%
   * - detailed route markers
     - 16 (M4 spacing)
     - 0
   * - trunk wire written as taper
     - 7,550 um on 586 nets
     - 214 um on 34 nets
   * - fill
     - stopped (DPL-0050)
     - 399,113 fillers, every row filled
   * - worst setup slack, SS, extracted (ps)
     - not reached
     - +148.1
   * - worst hold slack, FF, extracted (ps)
     - not reached
     - +5.1

Not checked
-----------

The run that stopped at fill wrote no database. The DRC deck, LVS and the drop analysis were first run in ``first-signoff``.
