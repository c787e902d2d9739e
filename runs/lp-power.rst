Low-power part: power by group
==============================

``scripts/power_groups.py`` splits a sign-off's workload power, at TT on the final netlist with extracted parasitics, into groups. It reads the sign-off's table of each instance's power (``power/instances.tsv``), the pin activity that the power was computed with (``activity/activity.tcl``), the run's figures, the final netlist and the limits' macro power. A memory clock pin's power is its Liberty energy per edge (1.345 pJ, rise and fall alike) times its edges per second; the rest of a macro's internal power is that of its other pins. The clock cells are those reached from ``clk_core`` and ``clk_fab`` through buffers, inverters and clock gates, and those whose loads are memory clock pins alone clock the memories. The groups add up to the run's ``power_mw`` within 0.05 mW, or the script stops.

Release 1.1 is the sign-off of ``signoff/oaken_ha_eco1.toml`` on the layout that ``make eco-all`` rebuilt from commit 39d4596, byte for byte that of release 1.1. The control build is ``signoff run signoff/oaken_ha_lp_control.toml --only power`` on the control build of run ``lp-first-tree`` (build 2). The low-power part is run ``lp-signoff``. All three ran the same workload, 7,584.3 ns of the bench's ``test=workload`` on the final netlist. These figures rest on the memories' typical-only model and the specification's memory power, and are estimates.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1
     - Control build
     - Low-power part
   * - macro power that the specification adds (20 x 2.0 + 1.5)
     - 41.50
     - 41.50
     - 41.50
   * - memory clock pins (22)
     - 53.27
     - 53.27
     - 15.54
   * - memory internal power of the other pins
     - 0.17
     - 0.17
     - 0.17
   * - memory leakage
     - 2.71
     - 2.71
     - 2.71
   * - memory output nets
     - 0.05
     - 0.05
     - 0.05
   * - cells that clock the memories
     - 0.32 (22 leaf-buffer copies)
     - 0.30 (22 copies)
     - 0.09 (6 gates, 6 buffers)
   * - register clock tree: buffers, inverters, clock gates
     - 2.87 (1,633 cells)
     - 2.84 (1,640)
     - 3.02 (1,695)
   * - logic: registers, combinational and delay cells
     - 11.30
     - 11.46
     - 11.30
   * - total, the run's ``power_mw``
     - 112.18
     - 112.30
     - 74.38
   * - memory clock edges per clk_core edge, mean over the 22 pins
     - 1.000
     - 1.000
     - 0.292 (0.111 to 0.300)

Reading
-------

- In release 1.1 the 22 memory clock pins take 53.27 mW, 47% of the block's power and 55% of the memories' 97.7 mW, because the memory model charges each clock edge whether ``ce_in`` is high or not, and every pin was clocked on every edge. Beside them, 41.50 mW is the specification's figure that the analysis adds to every macro, which no design change moves, and 2.71 mW is memory leakage. The register clock tree and the logic take 14.2 mW together. This split is the reason for the part's RTL patch.
- The control build, the same sources without the gates through the same flow, draws 112.30 mW: a rebuild moves the power by 0.1 mW.
- With the gates the memory clock pins take 15.54 mW, 37.7 mW less. Each bank's clocks run on 30.0% of the clk_core edges of the workload, the next-pointer macro's read clock on 30.0% (grants) and its write clock on 11.1% (links). The plan took one edge in two for a bank and for the read clock, as at the sustained rate; the workload runs 7,584 ns, of which the bench's rate window covers 2,275 ns, and outside it the banks are accessed less often. That gives 74.38 mW against the 85.6 mW that the plan expected. The register clock tree gains 0.15 mW, and the six gates and buffers take 0.09 mW where the 22 copies took 0.32 mW.

At the sustained rate
---------------------

The figures above are the mean over the whole workload run. The requirements take the power activity from the sustained rate, which the bench holds in its rate window (``window_start_ns`` to ``window_end_ns``, 1,440.4 to 3,715.7 ns of the run's 7,584.3). The part's configuration now counts power over that window. The part was signed off again on the same layout (rebuilt byte for byte, run ``lp-signoff``, ``--record`` on commit 21bc87f), and release 1.1 was measured over the same window by ``make power-window-baseline`` (``signoff/oaken_ha_eco1_window.toml``, power only, on the layout of release 1.1).

.. list-table::
   :header-rows: 1

   * - Group (mW), rate window
     - Release 1.1
     - Low-power part
   * - macro power that the specification adds
     - 41.50
     - 41.50
   * - memory clock pins (22)
     - 53.27
     - 25.91
   * - memory leakage, other pins and output nets
     - 3.07
     - 3.07
   * - cells that clock the memories
     - 0.32
     - 0.15
   * - register clock tree
     - 3.20
     - 3.35
   * - logic
     - 14.07
     - 14.06
   * - total, the run's ``power_mw``
     - 115.43
     - 88.04
   * - memory clock edges per clk_core edge, mean over the 22 pins
     - 1.000
     - 0.486 (0.202 to 0.500)

At the sustained rate each bank is clocked on one edge in two, as the plan assumed, and the memory clock pins save 27.4 mW against its 26.6 mW. The part draws 88.04 mW against the goal of 95 mW, 23.7% below release 1.1 over the same window. The plan's 85.6 mW took the logic and the register tree at their workload means; over the window they draw 3.1 mW more in both builds. These figures are estimates, from the memories' typical-only model and the specification's memory power.
