Low-power part: sign-off
========================

The low-power layout of build 4 in run ``lp-first-tree`` (memory clocks gated, the macros clocked 25 ps ahead of their registers) was signed off by ``signoff run signoff/oaken_ha_lp.toml --record`` (``make GRADE=lp signoff-layout SIGNOFF_FLAGS=--record``) on commit 11e3abb, with the part's views not yet committed. It gave SIGNOFF PASS with 30 checks and wrote the part's rows of ``runs/signoff.csv``. No ECO stage was needed: the routed database met every bar and both goals as the flow left it.

.. image:: lp-signoff.png

The layout keeps the floorplan of the 900 MHz part. The yellow boxes mark the six memory clock gates and their buffers, each beside the middle of the clock pins that it drives: bank 0's gates on the east side of columns A and C, bank 1's on the west side of columns B and D, and the next-pointer macro's two at its pins (``make lp-picture GRADE=lp``, from ``scripts/memory_gates.py``).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 218 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  power        4 of 4 items passed, 1028 s
   PASS  ir           2 of 2 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oaken_ha_lp: 30 passed; not applicable: antenna, levels, faults, record

Again at the sustained rate
---------------------------

The part's configuration was then given the bench's rate window as its power window, and the part was rebuilt and signed off again by ``make GRADE=lp signoff-layout SIGNOFF_FLAGS=--record`` on commit 21bc87f. The rebuild gave the final DEF, GDS and netlist byte for byte (SHA-256 of the final DEF ``9fc890c5...37bf``). It gave SIGNOFF PASS with 30 checks and every project check passed. Of the 21 recorded figures only ``power_mw`` changed, from 74.3796 to 88.0447 mW, against the goal of 95 mW (run ``lp-power``, section At the sustained rate). At that power the static drop is 1.67% on VDD (at bank 1's column-0 memory clock buffer) and 1.03% on VSS (estimates).

.. code-block:: text

   PASS  power        4 of 4 items passed, 1114 s
           note: activity is counted from 1440.41 to 3715.74 ns of the run's 7584.3
   SIGNOFF PASS oaken_ha_lp: 30 passed; not applicable: antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Part's limit
     - Measured
   * - setup, functional, SS, TT and FF
     - at least 0 at 1.111 ns
     - +91.7 ps (``g_counter[3].count_q[1]`` to ``count_q[31]``), +232.3 ps, +302.9 ps
   * - hold, SS, TT and FF, both modes
     - at least 0
     - +23.9 ps, +21.0 ps, +12.7 ps
   * - setup, shift, SS
     - at least 0 at 10 ns
     - +344.4 ps
   * - port skew of clk_core, SS
     - at most 55.6 ps
     - 21.8 ps, mean arrival 271.5 ps
   * - power on the workload, TT
     - at most 95 mW
     - 74.38 mW (estimate; release 1.1: 112.18 mW; run ``lp-power``); 88.04 mW over the rate window (see below)
   * - cell area
     - at most 7,790 um2
     - 7,737.6 um2 (release 1.1: 7,708.8; control build: 7,813.9)
   * - accepted and issued, many IDs and one ID
     - at least 28.8 GB/s
     - 28.803 GB/s each
   * - accept to issue
     - at most 10 cycles
     - 8 cycles, RTL and final netlist
   * - static drop, VDD and VSS
     - at most 3%
     - 1.11% (at bank 1's column-0 memory clock buffer), 0.87% (estimate)
   * - ports, pins, pin order, outline against the release layout
     - no change
     - 0 changes each; die 28,680 um2
   * - slew and capacitance, both modes, every corner
     - the Liberty limits
     - 0 pins over; worst slew 261 ps at SS on a delay cell's output, against 320 ps
   * - synthesized cells
     - at most 100,000
     - 35,956
   * - instances, routed, fill aside
     - about 50,000
     - 48,741, of them 1,058 clock buffers, 4,099 delay cells, 4,437 taps and 21 macros
   * - SLVT share
     - at most 35%
     - 0.1% of 44,304 instances (the project's check)

Delay cells by class
--------------------

``scripts/hold_cells.py`` on the final DEF sorts the 4,129 cells of the hold repair (4,099 delay cells and 30 buffers) by where their chains start and end. The control build is build 2's of run ``lp-first-tree``, and release 1.1's is the layout of release 1.0.1 with its ECO.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Control build
     - Low-power part
   * - input port to register data
     - 1,906
     - 2,416
     - 1,958
   * - register to scan input
     - 1,193
     - 1,195
     - 1,178
   * - logic to memory input
     - 842
     - 1,035
     - 462
   * - logic to register data
     - 461
     - 610
     - 428
   * - others
     - 283
     - 270
     - 103
   * - total
     - 4,685
     - 5,526
     - 4,129

Worst paths by class
--------------------

``scripts/timing_paths.tcl`` with ``ROUTED=1`` on the final database, sorted by ``scripts/path_classes.py``. The project's timer finds the worst path 4.3 ps below the sign-off's.

.. list-table::
   :header-rows: 1

   * - Class
     - At the first tree (ps)
     - Signed-off layout (ps)
     - Worst path
   * - register to register
     - +137.9
     - +87.4
     - ``g_counter[3].count_q[1]`` to ``count_q[31]``
   * - egress input to clock-gate enable
     - +58.3
     - +94.6
     - ``egr_ready`` to the egress output gate
   * - register to memory input (estimate)
     - +93.6
     - +194.0
     - ``u_ingress.line_q`` to the next-pointer macro's write mask
   * - register to memory clock gate enable
     - +135.8
     - +206.3
     - ``u_ingress.line_q`` to the next-pointer write gate; the worst bank gate keeps +211.2
   * - register to ``ce_in`` (estimate)
     - +171.1
     - +257.7
     - ``u_scheduler.grant_q[41]`` to a data macro's ``ce_in``

Project checks
--------------

``make GRADE=lp signoff-layout`` ran every project check after the sign-off, and all passed:

.. code-block:: text

   CHECK scan_flush: PASS 16 chains, 12550 flops, 1694 shift edges on each clock
   CHECK reset_unknowns_rtl: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases, RTL
   CHECK reset_unknowns_netlist: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases
   CHECK clock_tree: PASS 12483 clk_core register pins reached in 6 mode and corner readings, largest insertion delay 312.6 ps
   CHECK utilization: PASS floorplan 52.1%, final 54.8% (+2.7 points), starting target 52%
   CHECK slvt_share: PASS SLVT 0.1% of 44304 instances, limit 35%
   CHECK withdrawn_final: PASS no 256x64 shape in 60 files
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10
   CHECK handoff_lef: PASS 192.78 by 148.77 um, 2003 signal pins ... and 2 supply pins as in the DEF
   CHECK handoff_top: PASS 2003 signal pins, 2003 nets routed, 2003 joined, 0 router DRC violations, 0 overflowing places
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst -4.4 ps (SS ingress in hold ing_data[157])
   CHECK lef_pins: PASS 2005 pins and the outline as in views/1.1/oaken_ha.lef

The withdrawn-memory check of the hand-off views passed on 80 files. ``make GRADE=lp test-lp`` passed the part's bench on the patched RTL, 48 runs from 4 random start states with no assertion failure, the memory gates' failing case (the bank assertion fired in 12 of 13 runs and the next-pointer one in 12), and the committed abstract's pins and routed top.

Releases 1.0.1, 1.1 and 1.2 unchanged
-------------------------------------

The part changed the placement and clock-tree scripts and the make files. A fresh clone of commit 11e3abb rebuilt release 1.0.1 (``make final``), the ECO of release 1.1 (``make eco-all``) and the 1 GHz grade (``make final GRADE=1ghz``). Their files are those recorded for releases 1.0.1 and 1.1 in run ``1ghz-signoff``, byte for byte, and the grade's equal those of a fresh clone of commit d9982c1, the commit of the grade's fresh-clone sign-off, built the same way:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - synthesized netlist of release 1.0.1
     - ``16760b671e28d62cd5763591178d2ef6a3771aafcaf6eb9f586fb484a20390c5``
   * - placed netlist of release 1.0.1
     - ``12087d0e2d14bdfc5c460a5a82903c463b484175bbc3990e0f7ce2fd6734eaa9``
   * - final DEF of release 1.0.1
     - ``fd00b11c1517ac2cd14fb66bfaeed4024dcbf042041e1fee18e3186f2a7a74e9``
   * - final GDS of release 1.0.1
     - ``c5a94e483c1ad133c6f7ac7b5daea2bc8e4f7f5b12a27613c380a2f39e98ab70``
   * - final netlist of release 1.0.1
     - ``a55f94104a047aeb24c4d1deb86c187266a6f125e0e509be3e70083482f474d2``
   * - ECO reference netlist
     - ``dc2e62ecf9b3165945d8b618582baa2eb33e83945b470c4b2899c7956c3ee7c9``
   * - DEF of release 1.1
     - ``e91a9d81fabe902d3b9ad93ce45061406b48d62a1cc10d177b010bc334bee216``
   * - GDS of release 1.1
     - ``8769e48ede568bd95264b7a552e85b73beeac27a491c69bb7ff6c7441fe356ea``
   * - netlist of release 1.1
     - ``19e85262b613e24ceb27dc4c467bf8e8bbac31afc7411f025ad93a44b70ffbc7``
   * - synthesized netlist of release 1.2
     - ``3167c57a4ff260391e9d1fea255bc552af59e3f0e381d0842ac3648542e8849a``
   * - placed netlist of release 1.2
     - ``bd9f8abe6f50109e80fe2b2fd2c35972b3caddd3a8a31372effe4516dbeea377``
   * - final DEF of release 1.2
     - ``b9be9d18b13c413ac732025ef05b543064c65b6ac97167ad1d0576da509a8b5e``
   * - final GDS of release 1.2
     - ``aa2bda0473979ff46e954365c1dde0f84a48242af38dacfb507cb5d8251b7f62``
   * - final netlist of release 1.2
     - ``028ef023b0fe51015dd6049e3a65c7d9baba589a7e401ce45bb12722fce5e81c``

Release bars
------------

``signoff run signoff/oaken_ha_lp.toml --release`` on commit 01225f7, with the part's views committed, in its own output folder, gave SIGNOFF PASS with 31 checks, the record check comparing every figure with the rows written above:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 9 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  frozen       4 of 4 items passed, 276 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha_lp: 31 passed; not applicable: antenna, levels, faults

Fresh clone, commit c07d56a
---------------------------

``make signoff`` from a fresh clone of commit c07d56a, with an empty build folder and an empty home, rebuilt release 1.0.1, the ECO of release 1.1, the 1 GHz grade and the low-power part, with their hand-off views, and signed off all four, each followed by its project checks. It took 118 minutes (7,085 s) on this machine's 15 cores and ended with exit status 0. Every project check of the four layouts passed (50 in all), and each record check compared every figure with ``runs/signoff.csv``. The part's synthesized netlist, final DEF, GDS and netlist are those of the run above, byte for byte, and the DEF of release 1.0.1, of release 1.1 and of the grade are those in the table above.

.. code-block:: text

   SIGNOFF PASS oaken_ha: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS oaken_ha-eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS oaken_ha_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha_lp: 30 passed; not applicable: lock, antenna, levels, faults
