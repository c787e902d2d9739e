Placement at 64 lists
=====================

This run took the netlist at ``NUM_LISTS`` = 64 through the layout flow to a legal placement with ``make place``, in the outline set from its own scan netlist. The netlist holds 35,225 cells, 12,548 of them flip-flops, and ``rst_fab_n`` is now registered on ``clk_fab`` before it crosses into ``clk_core``. The run used 8 threads on cores 0 to 7.

Outline
-------

The floorplan stage reported:

.. code-block:: text

   floorplan: 48.6% of a 27947 um2 core, 51.9% once 12548 flops are swapped to scan
   floorplan: 52% needs a core of 27901 um2

The core is 3,530 sites by 543 rows, 190.62 by 146.61 um (1.30 to 1), in a die of 192.78 by 148.77 um. The macro field keeps x 14 to 121.88 and lies at y 23.76 to 131.76, on a multiple of 2.16 um. The next-pointer macro stands at x 124, y 62.64, at the west edge of the east core. This is within 2% of the plan's first outline of 196 by 151 um, which was sized for about 42,000 cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 128 lists, 208 by 161 um
     - 64 lists, 193 by 149 um
   * - instances placed
     - 59,324
     - 42,748
   * - flip-flops, clock gates
     - 16,198, 963
     - 12,548, 643
   * - taps and end caps
     - 4,913
     - 4,430
   * - utilization placed
     - 53%
     - 53%
   * - SLVT share
     - 1.3%
     - 0.6%
   * - worst clk_core setup slack (ps)
     - +129
     - +129.8
   * - worst clk_fab setup slack (ps)
     - +1303
     - +1323.6
   * - worst crossing (max delay) slack (ps)
     - -590.4, ``rst_fab_n``
     - +356.1
   * - worst hold slack (ps)
     - -9.9
     - -9.9
   * - global-route overflow, usage
     - 0, 17.5%
     - 0, 17.1%

Timing is at SS with the constraints' derates and uncertainty, scan flops and clock gates in, and ideal clocks. The worst clk_core path is the carry of a 32-bit counter in the register file (``g_counter[1].count_q[0]`` to ``count_q[31]``). The crossing that failed by 590 ps at 128 lists is gone, since ``rst_fab_n`` now reaches ``clk_core`` from a ``clk_fab`` register. The worst crossing is now the register-file read path from the held AHB address. Hold is not repaired at this step, and the worst hold slack is on ``scan_in`` into the first flop of a chain.

Fill by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Rows (um2)
     - Fill
   * - east core
     - 4,230
     - 9,795
     - 43.2%
   * - south strip
     - 799
     - 2,662
     - 30.0%
   * - north strip
     - 302
     - 1,846
     - 16.3%
   * - west strip
     - 220
     - 1,277
     - 17.2%
   * - channel 1
     - 997
     - 1,977
     - 50.4%
   * - channel 2
     - 755
     - 1,977
     - 38.2%

Checks
------

- ``make check-placed`` passed: utilization, keep-outs, pin sides, macro orientation, routing layers, and 16 chains (830 or 831 flops in each of chains 0 to 14, 88 ``clk_fab`` flops in chain 15).
- ``make equiv`` proved the placed netlist, with scan, equal to the RTL (exit 0), with ``scan_en`` held at 0, the scan outputs taken off both designs, and the 21 memories compared at their pins.
- ``signoff run --early`` on the placed DEF ended SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed in both modes.

Not run
-------

The clock tree, hold repair, routing and DRC, the fast corner, the shift mode in the flow's own timing, and a flush of the chains in simulation.
