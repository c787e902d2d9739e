First clock tree
================

This run built the first clock tree on the placed database of run ``lists-64`` and repaired setup and hold at the slow (SS) and fast (FF) corners. It ran ``flow/cts.tcl`` by hand into a scratch folder, twice, on 8 threads pinned to cores 0 to 7. Both runs took under 20 seconds.

Tree
----

``clk_core`` enters at the middle of the south edge and ``clk_fab`` drives only the south control region. The 22 clock pins of the 21 memories were taken off ``clk_core`` before the tree was built and joined to it afterwards, each on a copy of the nearest ungated leaf buffer. The tree builder reported:

.. code-block:: text

   [INFO CTS-0901]  Latency 257.4 - 278.4 ps, skew 20.9 ps, largest slew at a register 60.0 ps, wire 24481 um
   [INFO CTS-0901]  Latency 120.6 - 129.7 ps, skew 9.1 ps, largest slew at a register 31.3 ps, wire 175 um
   [WARNING CTS-0928] By the timer the registers of clk_core lie 62.5 ps apart, over all ways and edges, derates included.

Hold
----

Before repair, hold failed at 1,169 data inputs of flip-flops, 1,062 scan inputs and 903 memory inputs (worst -80.4 ps at SS, -51.5 ps at FF). The data inputs are mostly the pass-through and ingress registers behind ports with a minimum input delay of 0 at the mean clock arrival: the 5% early and late derates on about 270 ps of clock tree cost them about 28 ps before any skew. The memory inputs need 50 ps of hold. A further 6,046 scan inputs met hold by less than 15 ps, since the chains run between neighbours on different branches of the tree.

The first run asked hold repair for 15 ps of margin. It inserted 8,748 delay cells and stopped at the repair's buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 9750 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 8748 buffers ...
   fast  worst setup slack    295.4, worst hold slack     10.4

That run also timed the shift enable against the functional clock, since ``scan_en`` was left free so that the shift paths get hold repair. Setup then failed by 856 ps at the scan enable pins of the clock gates, on a path that is constant in both sign-off modes, and setup repair resized 3,566 cells with these paths in view.

Fix
---

Hold repair now keeps 5 ps of margin at the tree, and the remaining margin is taken on extracted wires after routing, where the flow's extraction foretells the sign-off's. The flow's view frees ``scan_en`` but leaves its own setup untimed, so the functional and shift paths are repaired together and nothing is spent on the enable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 15 ps
     - Margin 5 ps
   * - hold endpoints repaired
     - 9,750 (stopped at the limit)
     - 5,039
   * - delay cells inserted
     - 8,748
     - 6,325
   * - instances
     - 52,605
     - 50,015
   * - worst setup slack, SS (ps)
     - +79.6
     - +102.0
   * - worst hold slack, FF (ps)
     - +10.4 (margin missed)
     - +5.1
   * - utilization
     - 56%
     - 55%

Not checked
-----------

Neither run was routed. Slacks are on placement estimates, in the flow's view with ``scan_en`` free.
