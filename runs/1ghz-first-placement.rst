1 GHz grade: first placement
============================

The first synthesis of the grade took the RTL of release 1.1 with clk_core at 1.0 ns and no other change, and the flow of the 900 MHz part placed it. The placement was timed at SS in functional mode, with the scan flip-flops swapped in, the clock gates, 5% OCV and 33 ps of setup uncertainty, clocks ideal and wires estimated (``scripts/timing_paths.tcl``, sorted by ``scripts/path_classes.py``). It is reproduced at commit 37d27b5 by ``make GRADE=1ghz place GRADE_1GHZ_PATCHES= SYNTH_RESET_PIN_EARLY= FLOW_PIN_DEF=``, which leaves out the three changes that followed it.

Synthesis gave 35,882 cells, of which 12,550 registers, and estimated the clock missed by 196 ps, on the path from ``rst_core_n`` to ``cpl_ready``. Placement gave 43,576 instances, 53% utilization and no routing overflow.

Worst paths by class
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints within 2 ns
     - Worst slack (ps)
     - Worst path
   * - reset pin to completions output
     - 1
     - -308.8
     - ``rst_core_n`` to ``cpl_ready``
   * - reset pin to egress output
     - 1
     - -281.5
     - ``rst_core_n`` to ``egr_valid``
   * - reset pin to ingress output
     - 1
     - -197.6
     - ``rst_core_n`` to ``ing_ready``
   * - reset pin to register
     - 2,892
     - +86.8
     - ``rst_core_n`` to ``u_scheduler.above_q[23]``
   * - register to register
     - 20,232
     - +122.2
     - ``u_ingress.addr_q[0]`` to ``u_ingress.base_low_reached_q[6]``
   * - reset pin to clock-gate enable
     - 176
     - +126.8
     - ``rst_core_n`` to the count gate of list 15
   * - register to egress output
     - 360
     - +184.2
     - ``u_egress.out_data_q[20]`` to ``egr_data[20]``
   * - register to memory input (estimate)
     - 1,562
     - +204.8
     - ``u_scheduler.grant_q[29]`` to a header macro's address
   * - ingress input to register
     - 640
     - +265.2
     - ``ing_data[244]`` to ``u_ingress.data0_q[244]``
   * - egress input to clock-gate enable
     - 1
     - +265.7
     - ``egr_ready`` to the egress output gate
   * - crossing clk_fab to clk_core
     - 824
     - +288.6
     - ``address_q[2]`` to ``read_data_q[9]``, against the 1.0 ns bound

With ideal clocks the clock gates' early arrival does not show yet, so the gate enables of the plan's known limits (``ing_valid`` and ``egr_ready``) keep over 260 ps here.

Cause
-----

In functional mode ``rst_core_n`` reaches only the first flops of the reset synchronizers, since ``test_mode`` is 0 and selects the synchronized reset. The timer found paths from the pin to three outputs and to 2,892 registers all the same. Synthesis had built the test-mode bypass of the core reset synchronizer as

.. code-block:: text

   OA222x2 cpl_ready: (A1 = ~test_mode | A2 = rst_core_n) & (B1 = test_mode | B2 = stage_q[2])
                      & (C1 = rst_core_n | C2 = stage_q[2])

The third term is redundant: with ``test_mode`` at 0 the output is ``stage_q[2]``. Case analysis cannot cut an arc through such a term, so ``rst_core_n`` stood in the path to ``cpl_ready`` and, behind it, to ``egr_valid``, ``ing_ready`` and the reset of every register. Its budgets alone, 500 ps in and 610 ps out with 33 ps of uncertainty, exceed the 1.0 ns period, so no placement, sizing or clock lever can close the path. At 900 MHz synthesis had built the same bypass without the redundant term.

Synthesis does not carry ``test_mode`` at 0 through the bypass either, and took ``rst_core_n`` as the latest input of the design. Two syntheses tested the idea that the term came from that lateness. With every path from ``rst_core_n`` cut, and then with ``rst_core_n`` timed from the clock edge, the term stayed, while the estimate went from a miss of 196 ps to a clock met with 5 ps and then 3 ps to spare.

Fixes
-----

* The grade's one RTL change, ``grade/rtl.patch`` on the RTL of release 1.1: the bypass of ``oaken_reset_sync`` is one ``AO22x2_ASAP7_75t_L`` cell with an inverter on its select, so ``test_mode`` at 0 cuts ``rst_n_in`` in timing. The function is unchanged, and the sign-off's equivalence check proves the netlist equal to the patched RTL. No stage is added, so accept-to-issue and the credit loop keep their lengths (design review G3).
* Synthesis of the grade times ``rst_core_n`` from the clock edge (``SYNTH_RESET_PIN_EARLY``), so that the register paths get the effort. Layout and sign-off keep the 500 ps budget.

After both, synthesis estimated the clock met with 3 ps to spare, and the placement had no path under +153 ps. The worst classes, from the same commands at commit 37d27b5 with the pins of the release layout. Each endpoint counts with its worst path only, so a class whose endpoints were reached first from ``rst_core_n`` shows no figure before.

.. list-table::
   :header-rows: 1

   * - Class
     - First placement (ps)
     - After the fixes (ps)
   * - reset pin to any output
     - -308.8
     - no path
   * - register to completions output
     - behind the reset pin's path
     - +153.1 (``u_core_reset_sync.stage_q[2]`` to ``cpl_ready``)
   * - register to register
     - +122.2
     - +160.8
   * - register to memory input (estimate)
     - +204.8
     - +160.2
   * - egress input to clock-gate enable
     - +265.7
     - +268.9
   * - ingress input to clock-gate enable
     - behind the reset pin's path
     - +322.2

Bench at the grade's clocks
---------------------------

The grade's bench runs the twelve runs and ``test=strict`` with ``+period_ns=1.0``. With ``+fab_ratio=1.111`` (clk_fab at 3.333 ns) ``test=registers`` failed in Verilator, as the sign-off builds the bench, with one error from the bench's own count of clock falls:

.. code-block:: text

   23755.403 ns ERROR clk_fab drivers woke 7126 times for 7127 clock falls
   BENCH FAIL: 1 errors in test registers

The design reported no error. The same run in the project's simulator ends with BENCH PASS (``make bench-fab-3333 GRADE=1ghz``), and ratios of 1.1112 and 1.1113 pass in Verilator too. The grade's runs therefore take ``+fab_ratio=1.1113``, clk_fab at 3.334 ns, the period of the 900 MHz runs. The Verilator miss at 3.333 ns stays listed in the README. Every run passed at 1.1113, with 32.000 GB/s accepted and issued in ``test=workload`` and in ``test=single_id``, and 8 cycles in ``test=latency``.
