Sign-off at 64 lists
====================

This run, ``make signoff SIGNOFF_FLAGS=--record``, rebuilt the layout from the floorplan with the M9 straps of run ``fourth-signoff`` at 2 um, through the clock tree, routing, fill and GDS, on 8 threads pinned to cores 0 to 7, and judged it on 7 cores (8 to 14). The layout stages took about 4 minutes and ``signoff run`` 21. It ended SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable. The project's own checks after it all passed. This run wrote ``runs/signoff.csv``.

.. image:: signoff-64.png

The picture shows the routed block without fill, with the M6 wires that carry the pass-through across the macro field.

Layout
------

.. list-table::
   :header-rows: 1

   * - Instances
     - Count
   * - flip-flops
     - 12,548
   * - clock gates
     - 643
   * - clock buffers (977 on ``clk_core``, 11 on ``clk_fab``, 22 for the memories)
     - 1,010
   * - delay cells, from hold repair
     - 7,864
   * - other buffers (31 beside ports)
     - 700
   * - inverters
     - 9,007
   * - other logic
     - 15,381
   * - taps and end caps
     - 4,437
   * - macros
     - 21
   * - total without fill
     - 51,611
   * - fillers
     - 399,606

The tree builder reported ``clk_core`` at 242.3 to 272.9 ps of latency with 30.6 ps of skew at SS, and ``clk_fab`` at 108.6 to 113.5 ps with 4.9 ps. 778 of the 1,655 clock nets are trunks with the double-spacing rule. Before repair, hold failed by 94.1 ps at SS and 63.2 ps at FF (TNS -60.6 ns at FF). Hold repair inserted 6,282 cells at the clock tree and 1,588 at global route.

Global routing used 17.9% of the tracks (M4 most, at 24.9%) with no overflow. Detailed routing, fill and the wiring check ended with 0 markers and 0 faults. The design area is 15,489 um2, 55.4% of the core.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +107.9
     - +245.2
     - +299.3
   * - setup slack, shift (ps)
     - +223.8
     - +488.7
     - +632.4
   * - hold slack, func and shift (ps)
     - +13.8
     - +10.2
     - +4.7
   * - mean clock arrival, ``clk_core`` (ps)
     - 245.8
     - 177.2
     - 139.4
   * - port skew, ``clk_core`` (ps, limit 55.6)
     - 35.6
     - 28.6
     - 25.7

TNS is 0 in both modes at every corner. The worst setup path at SS is ``u_scheduler.ready_q[0]`` to ``u_scheduler.above_q[60]``, and the worst hold is ``ahb_haddr[5]`` into ``u_control.u_ahb_slave.address_q[5]`` at FF. The flow's own extracted figures were +99.2 ps of setup at SS and +4.2 ps of hold at FF. Clock skew is 50.8 ps and the clock slew at TT is 44.8 ps (limit 60).

Power is 112.2 mW, 97.7 mW of it in the macros, and the static drop is 1.94% on VDD (13.6 mV) and 1.81% on VSS (12.7 mV), both worst at the 1R1W macro. The router's checker, the trace for opens and shorts, LVS and the DRC deck found nothing. The deck's 48,446 markers in the 13 rules that stock blocks also break are not judged.

After this run the GDS writer was set to leave out dates, so that one layout always streams to the same file. The DEF of a fresh ``make final`` equalled this run's byte for byte, and ``signoff run --only drc,lvs`` passed on the GDS streamed again from it.

Not checked
-----------

- The DRC deck ran on 60 of the die's 300 windows, as the sign-off samples a die of this size.
- The kit has no antenna rules, and current density is not judged.
- Every slack through a memory, and the memory power behind the drop, rest on typical-only models and are estimates.
- The record check compared nothing, since this run wrote the file that later runs are held to.
- The gate simulation failure of ``test=random,seed=9`` on the synthesized netlist, seen in run ``first-signoff``, did not return in this run or the two before it.
