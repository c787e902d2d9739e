128-list derivative: first placement
====================================

The first netlist (run ``128-first-synthesis``) was placed by ``make place GRADE=128`` on commit 21bc87f, in the derivative's own outline of 208.926 by 161.19 um with the flow of the low-power part: the macro field 14 um from the west edge and centred on the die (y 30.24 um, 6.48 um higher than on the 64-list die), the next-pointer macro at x 124, y 69.12 um, the memory clock gates in their regions beside their pins, and the pins by the same pin script over the longer edges. The run took 22 s on 8 threads.

.. code-block:: text

   floorplan: 48.4% of a 32882 um2 core, 52.0% once 16200 flops are swapped to scan
   [INFO DPL-0009] Utilization: 53.3%
   check_placed: PASS (0 faults)

The placement holds 59,544 instances (the plan's trial 59,324). Global placement ended at an overflow of 0.095. The global route of the routing stage, after the tree and the hold repair, had no overflow, with 0.4% of the die above 100% of what detailed routing can fill and the tightest spot at x 82 to 84, y 68 to 71 um.

Growing paths
-------------

The paths that the list count lengthens were timed at SS in functional mode with the scan flip-flops swapped in, the clock gates, 5% OCV and 33 ps of setup uncertainty, clocks ideal and wires estimated from placement (``scripts/timing_paths.tcl``), and sorted by ``scripts/growing_paths.py`` against release 1.3's sign-off layout timed the same way with extracted wires. The tree and routed columns come from the same script on the clock-tree database (built tree, placement wires) and on the routed database (extracted wires); see run ``128-first-tree``.

.. list-table::
   :header-rows: 1

   * - Path (worst endpoint)
     - Placed, ideal clocks
     - At the tree
     - Routed
     - Release 1.3, sign-off layout
   * - scheduler pick into ``grant_q`` (``ready_q[1]`` to ``grant_q[127]``)
     - +162.9
     - +151.9
     - +109.6
     - +118.6
   * - read address of the data and header macros (from ``grant_q``)
     - +178.6
     - +72.2
     - +180.8
     - +195.4
   * - bank memory clock-gate enables (from ``grant_q``)
     - +427.8
     - +133.5
     - +169.8
     - +211.2
   * - append, ``line_q`` to the next-pointer write gate
     - +243.0
     - +148.4
     - +156.1
     - +206.3
   * - append, ``line_q`` to the next-pointer write mask
     - +153.1
     - +144.9
     - +169.7
     - +194.0
   * - append, ``line_q`` to the next-pointer write entry
     - +250.2
     - +176.2
     - +200.8
     - +224.9
   * - list table, index decode and wake (any endpoint in the table)
     - +285.8
     - +173.3
     - +227.1
     - +261.3
   * - pass-through middle segment, ``stage1_q`` to ``stage2_q``
     - +435.4
     - +384.2
     - +434.4
     - +525.9

Every growing path kept positive slack at placement, and the worst of all classes was +139.7 ps (a 32-bit counter's carry in the register file, as in release 1.3), 12.6% of the period. None of the plan's fallbacks was applied: the bank enables keep 170 ps routed, so the bank of the picked head is not registered, and the append path keeps 156 ps at the write gate, so the tail is not selected on beat 0.

The gate enables read high at placement because the gates' clocks are ideal there. Once the tree stands, each gate is clocked about 40 ps ahead of its registers and its enable has that much less time. The read address reads low at the tree because the macros are clocked ahead of the registers while the placement wires still lack the repair of the routing stage.

Other classes
-------------

.. code-block:: text

   worst (ps)  endpoints  class, worst path
        139.7      29876  register to register: g_counter[4].count_q[0] -> g_counter[4].count_q[31]
        153.1       1562  register to memory input: u_ingress.line_q -> u_next_table.u_rf.u_macro/wmask_in[26]
        210.5          1  register to completions output: u_core_reset_sync.stage_q[2] -> cpl_ready
