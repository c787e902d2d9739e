1 GHz grade: sign-off
=====================

The grade's layout with the release layout's pins, from the grade's RTL patch and synthesis at 1.0 ns through the flow of the 900 MHz part, was signed off by ``signoff run signoff/oaken_ha_1ghz.toml --record`` (``make GRADE=1ghz signoff-layout SIGNOFF_FLAGS=--record``) on commit 2d45b72, with the grade's views in ``views/1.2`` and some documents not yet committed. It gave SIGNOFF PASS with 30 checks and wrote the grade's rows of ``runs/signoff.csv``. No ECO stage was needed: the routed database met every bar as the flow left it.

.. image:: 1ghz-signoff.png

The layout keeps the floorplan of the 900 MHz part: the pass-through stages on the west and east edges, the four columns of buffer macros with their two channels, and the ordering engine in the east core.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 227 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oaken_ha_1ghz: 30 passed; not applicable: antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade's limit
     - Measured
   * - setup, functional, SS
     - at least 0 at 1.0 ns
     - +73.5 ps, ``ing_valid`` to the beat-1 clock gate
   * - setup, functional, TT and FF
     - at least 0
     - +183.0 ps, +234.4 ps
   * - hold, SS, TT and FF, both modes
     - at least 0
     - +27.5 ps, +21.6 ps, +6.5 ps (FF at a macro data input, an estimate)
   * - setup, shift, SS
     - at least 0 at 10 ns
     - +191.0 ps
   * - port skew of clk_core, SS
     - at most 50 ps
     - 25.6 ps, mean arrival 269.7 ps
   * - accepted and issued, many IDs and one ID
     - at least 32.0 GB/s
     - 32.000 GB/s each
   * - accept to issue
     - at most 10 cycles
     - 8 cycles, RTL and final netlist
   * - static drop, VDD and VSS
     - at most 3%
     - 2.15%, 2.01% (estimate: memory power at 2.23 and 1.67 mW)
   * - power on the workload, TT
     - none
     - 124.5 mW (estimate), against 112.2 mW for release 1.1 at 900 MHz
   * - ports, pins, pin order, outline against the release layout
     - no change
     - 0 changes each
   * - synthesized cells
     - at most 100,000
     - 35,879
   * - instances, routed, fill aside
     - about 50,000
     - 49,772, of them 1,091 clock buffers and 5,320 delay cells
   * - SLVT share
     - at most 35%
     - 0.2% of 45,335 instances (the project's check)

Worst paths by class
--------------------

The same commands as for the first placement, on the final database with extracted wires and the built tree (``scripts/timing_paths.tcl`` with ``ROUTED=1``). The project's timer agrees with the sign-off's worst path within 6 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - First placement (ps)
     - Signed-off layout (ps)
   * - reset pin to an output
     - -308.8
     - no path
   * - ingress input to clock-gate enable
     - behind the reset pin's path
     - +67.8 (sign-off +73.5), ``ing_valid`` to the beat-1 gate
   * - egress input to clock-gate enable
     - +265.7
     - +81.7, ``egr_ready`` to the egress output gate
   * - egress input to register
     - not within 2 ns of the worst
     - +85.9, ``egr_ready`` to ``u_egress.count_q[2]``
   * - register to register
     - +122.2
     - +95.2, ``u_allocator.free_q[152]`` to ``next_q[0]``
   * - register to egress output
     - +184.2
     - +102.1, the reset synchronizer to ``egr_valid``
   * - register to completions output
     - behind the reset pin's path
     - +126.6, the reset synchronizer to ``cpl_ready``
   * - register to memory input (estimate)
     - +204.8
     - +149.0, ``u_ingress.line_q`` to the next-pointer macro's write address
   * - crossing clk_fab to clk_core, bound 1.0 ns
     - +288.6
     - +274.4, ``address_q[2]`` to ``read_data_q[6]``

Placement figures take ideal clocks. Once the tree stands, a clock gate's clock arrives ahead of the registers' mean, from which the port budgets count, so the gates' enables lose most of their placed margin, as the plan's known limits foresaw. The levers of the plan were not needed beyond synthesis at 1.0 ns: the flow placed the port logic as for the 900 MHz part, the SLVT share stays at 0.2%, and the clock gates keep the tree's own arrival.

Project checks
--------------

``make GRADE=1ghz signoff-layout`` ran every project check after the sign-off. All passed but the latency check, whose pattern did not match the grade's run names (``test=latency,fab_ratio=1.1113``). With the pattern fixed (commit 1b4c050) it passed on the same report:

.. code-block:: text

   CHECK scan_flush: PASS 16 chains, 12550 flops, 1694 shift edges on each clock
   CHECK reset_unknowns_rtl: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases, RTL
   CHECK reset_unknowns_netlist: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases
   CHECK clock_tree: PASS 12483 clk_core register pins reached in 6 mode and corner readings, largest insertion delay 315.7 ps
   CHECK utilization: PASS floorplan 52.1%, final 55.1% (+3.0 points), starting target 52%
   CHECK slvt_share: PASS SLVT 0.2% of 45335 instances, limit 35%
   CHECK withdrawn_final: PASS no 256x64 shape in 60 files
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10
   CHECK handoff_lef: PASS 192.78 by 148.77 um, 2003 signal pins ... and 2 supply pins as in the DEF
   CHECK handoff_top: PASS 2003 signal pins, 2003 nets routed, 2003 joined, 0 router DRC violations, 0 overflowing places
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst -1.4 ps (FF ingress in hold ing_data[109])
   CHECK lef_pins: PASS 2005 pins and the outline as in views/1.1/oaken_ha.lef

``make GRADE=1ghz project-checks-selftest`` showed each check failing on its bad input, the LEF pin comparison among them, and ``make GRADE=1ghz bench-random-start`` passed 48 runs from 4 random start states with no assertion failure.

Releases 1.0.1 and 1.1 unchanged
--------------------------------

The grade changed the constraint files (the period from ``CORE_PERIOD_PS``), the synthesis script, the pin and scan-stitch scripts and the make files, so the release layout and the ECO were built again from a fresh clone of commit 37d27b5 (``make final``, ``make eco-all``, ``make handoff``) and compared with the build of release 1.1 (a fresh clone of commit 96aea2d). Every file below is the same byte for byte, and so are the SPEF, DEF and GDS hand-off views, the written constraints of both modes at each corner, and the committed LEF abstract and timing models in ``views``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - synthesized netlist, ``build/synth/oaken_ha.v``
     - ``16760b671e28d62cd5763591178d2ef6a3771aafcaf6eb9f586fb484a20390c5``
   * - placed netlist
     - ``12087d0e2d14bdfc5c460a5a82903c463b484175bbc3990e0f7ce2fd6734eaa9``
   * - final DEF of release 1.0.1
     - ``fd00b11c1517ac2cd14fb66bfaeed4024dcbf042041e1fee18e3186f2a7a74e9``
   * - final GDS of release 1.0.1
     - ``c5a94e483c1ad133c6f7ac7b5daea2bc8e4f7f5b12a27613c380a2f39e98ab70``
   * - final netlist of release 1.0.1
     - ``a55f94104a047aeb24c4d1deb86c187266a6f125e0e509be3e70083482f474d2``
   * - ECO reference netlist, ``build/eco/synth/oaken_ha.v``
     - ``dc2e62ecf9b3165945d8b618582baa2eb33e83945b470c4b2899c7956c3ee7c9``
   * - DEF of release 1.1
     - ``e91a9d81fabe902d3b9ad93ce45061406b48d62a1cc10d177b010bc334bee216``
   * - GDS of release 1.1
     - ``8769e48ede568bd95264b7a552e85b73beeac27a491c69bb7ff6c7441fe356ea``
   * - netlist of release 1.1
     - ``19e85262b613e24ceb27dc4c467bf8e8bbac31afc7411f025ad93a44b70ffbc7``
   * - physical netlist of release 1.0.1
     - ``e66caed49785964ded577dd06fea8426243c5493ace37258dda72a7a79c81560``

Only the copies of the constraint files in ``build/handoff/sdc/source`` differ, since the source now reads the period from the environment.

The release bars of the ECO, ``signoff run signoff/oaken_ha_eco1.toml --release`` on commit 7d92fda (the later commits do not touch the ECO's files), gave SIGNOFF PASS with 31 checks, the record check comparing:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  frozen       7 of 7 items passed, 218 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha-eco1: 31 passed; not applicable: antenna, levels, faults

Release bars
------------

``signoff run signoff/oaken_ha_1ghz.toml --release`` on commit 364187b, with the grade's views committed, gave SIGNOFF PASS with 31 checks, the record check comparing every figure with the rows written above:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  frozen       4 of 4 items passed, 215 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha_1ghz: 31 passed; not applicable: antenna, levels, faults

Fresh clone, commit d9982c1
---------------------------

``make signoff`` from a fresh clone of commit d9982c1, with an empty build folder and an empty home, rebuilt release 1.0.1, the ECO of release 1.1 and the 1 GHz grade, with their hand-off views, and signed off all three, each followed by its project checks. It took 104 minutes (6,236 s) on this machine's 15 cores and ended with exit status 0. All 34 project checks passed, and the grade's DEF, GDS and synthesized netlist are those of the run above, byte for byte, as are the release layout's and the ECO's against release 1.1.

.. code-block:: text

   SIGNOFF PASS oaken_ha: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS oaken_ha-eco1: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  frozen       4 of 4 items passed, 223 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
   CHECK lef_pins: PASS 2005 pins and the outline as in views/1.1/oaken_ha.lef
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10, run oaken_ha_1ghz

The lock check is not applicable in a clone outside the project's workspace. Every record check compared.

Not checked
-----------

* The slacks through the macros, the power and the drop rest on the memories' typical-only views and the specification's memory power, and are estimates.
* The bench at clk_fab 3.333 ns loses one clock fall in Verilator in ``test=registers`` (run ``1ghz-first-placement``), and the grade's runs take 3.334 ns.
* The grade's timing models were compared with the flat block, not used at a top level.
