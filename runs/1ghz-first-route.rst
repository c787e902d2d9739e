1 GHz grade: first route
========================

The first complete layout of the grade took the netlist with the grade's RTL patch through the flow of the 900 MHz part, clock tree, hold repair at SS and FF, routing and fill included, at commit 7d92fda with the pin copy not yet written. It met timing in the flow's own view, and failed as a drop-in.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - With the release layout's pins
   * - worst setup slack, SS, flow's view (ps)
     - +66.5
     - +67.5
   * - worst hold slack, SS and FF, flow's view (ps)
     - +23.1, +12.4
     - +28.2, +10.4
   * - router DRC markers
     - 0
     - 0
   * - LEF PIN sections that differ from release 1.1's
     - 822 of 2,005
     - 0 of 2,005
   * - worst path by class, routed and extracted at SS (ps)
     - +70.6, ``egr_ready`` to the egress output gate
     - +67.8, ``ing_valid`` to the beat-1 gate

Cause
-----

The floorplan placed the pins anew with the pin placer inside the same edge regions, and the placer's choice follows the netlist, so 822 signal pins sat elsewhere along their edges (``ahb_hrdata[16]`` at x 23.280 um against 24.528 um, for one), and scan stitching moved the scan ports to the ends of the grade's own chains. The outline and the supply pins were unchanged.

Fix
---

With ``PIN_DEF`` set (``FLOW_PIN_DEF`` in make, the release layout's final DEF for the grade) the floorplan copies every signal pin from that DEF, with its layer, shape and placement status, and scan stitching leaves the scan ports where they are. The chains still run from the south edge under the east core and back. ``make check-lef-pins GRADE=1ghz`` compares the grade's abstract with release 1.1's outline and PIN sections and now finds all 2,005 equal. It fails on a copy with ``ing_valid`` moved to the north edge.

With the pins fixed the worst path moved from the egress gate to the ingress gate, which now sees the release layout's ``ing_valid`` pin: 67.8 ps against 106.8 ps before. Each path keeps more than 60 ps, so no further lever was taken.
