Release 1.6: sign-off of the derivative's full-mask revision
============================================================

Release 1.6 is release 1.5.1's RTL, with ``STATUS.FULL_SEEN`` in it, synthesized and laid out on all layers in release 1.4's slot, with the enable limit, the successor join and the pass-through balance of the tree stage (run ``rev-fixes``). On commit 6375260, with the views and spare map of its layout committed:

.. code-block:: text

   make signoff-layout GRADE=rev SIGNOFF_FLAGS=--record SIGNOFF_CPUS=8-14 SIGNOFF_JOBS=7

built nothing new, since the layout of commit 6375260 stood in ``build/rev``, and ran the sign-off and every project check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 223 s
   PASS  slack        36 of 36 items passed, 266 s
   PASS  crossings    6 of 6 items passed, 456 s
   PASS  clocks       16 of 16 items passed, 1708 s
   PASS  constrained  19 of 19 items passed, 1709 s
   PASS  sdc          23 of 23 items passed, 1712 s
   PASS  bench        16 of 16 items passed, 2552 s
   PASS  mutants      2 of 2 items passed, 3333 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS oaken_ha_128_rev: 30 passed; not applicable: antenna, levels, faults, record

The run wrote the revision's 21 rows of ``runs/signoff.csv``. The release bars are below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.6
     - Release 1.5 (run ``spares-signoff``)
   * - setup, functional, SS, TT, FF
     - at least 80 ps at SS (goal)
     - +143.8 ps (``egr_ready`` to the egress output gate's enable), +259.7 ps, +316.5 ps
     - +73.2 ps, +210.7 ps, +277.2 ps
   * - hold, SS and FF, both modes
     - at least 0
     - +25.2 ps, +11.4 ps
     - +22.5 ps, +11.6 ps
   * - setup, shift, SS
     - at least 0 at 10 ns
     - +330.9 ps
     - +270.5 ps
   * - cell area
     - at most 10,600 um2 (goal)
     - 10,553.8 um2
     - 10,492.8 um2
   * - port skew of clk_core, SS
     - at most 55.6 ps
     - 31.4 ps, mean arrival 287.7 ps
     - 13.2 ps, mean arrival 279.0 ps
   * - accepted and issued, many IDs and one ID; accept to issue
     - at least 28.8 GB/s; at most 10 cycles
     - 28.803 GB/s each; 8 cycles
     - the same
   * - die
     - 33,000 to 34,200 um2
     - 33,676.8 um2, release 1.4's outline
     - the same
   * - static drop, VDD
     - at most 3%
     - 1.43% (estimate)
     - 1.43%
   * - power over the rate window, TT
     - no goal
     - 90.50 mW (estimate)
     - 89.99 mW
   * - synthesized cells
     - at most 106,000
     - 50,900 as the sign-off counts them (50,921 by synthesis)
     - 50,645

The three setup paths that the plan names, and the four classes of the fixes, before and after:

.. list-table::
   :header-rows: 1

   * - Path or class
     - Release 1.5, sign-off
     - Control, first route
     - Release 1.6, first route
     - Release 1.6, sign-off
   * - ``egr_ready`` into the egress output gate's enable
     - +73.2 ps
     - +101.4 ps
     - +138.8 ps
     - +143.8 ps
   * - ``egr_ready`` to ``u_egress.count_q[2]``
     - not recorded (+211.3 ps at its first route)
     - +157.3 ps
     - +152.3 ps
     - +154.7 ps
   * - ``g_counter[3].count_q[1]`` to ``count_q[31]``
     - not recorded (+113.4 ps at its first route)
     - +124.8 ps
     - +240.7 ps
     - not among the sign-off's listed paths
   * - delay cells into the list head registers
     - 58
     - 54
     - 0
     - 0
   * - delay cells at the memory inputs
     - 480
     - 370
     - 392
     - 392
   * - delay cells at ``pt_out``
     - 143
     - 691
     - 0
     - 0
   * - all delay cells
     - 4,098
     - 5,120
     - 4,337
     - 4,337

Release 1.5's first-route figures come from ``scripts/revision_paths.tcl`` on its route stage, as for the revision's builds. The egress path reached +143.8 ps against the goal of 80 ps and the plan's expected +106 ps. At sign-off the worst functional setup path at SS is that path, and the next are a scheduler path at +148.1 ps and ``egr_ready`` to ``u_egress.count_q[2]`` at +154.7 ps.

Project checks
--------------

.. code-block:: text

   CHECK scan_flush: PASS 16 chains, 16251 flops, 2188 shift edges on each clock, build/rev/flow/final/oaken_ha.v, 3 s
   CHECK reset_unknowns_rtl: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases, RTL, 1 s
   CHECK reset_unknowns_netlist: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases, build/rev/flow/final/oaken_ha.v, 2 s
   CHECK clock_tree: PASS 16182 clk_core register pins reached in 6 mode and corner readings, largest insertion delay 350.0 ps (clk_core, func, SS), clock slew not limited, build/rev/flow/final/oaken_ha.def, 172 s
   CHECK utilization: PASS floorplan 52.1%, final 55.2% (+3.1 points), starting target 52%, build/rev/flow/final/oaken_ha.def
   CHECK slvt_share: PASS SLVT 0.8% of 61928 instances, limit 35%, build/rev/flow/final/oaken_ha.v
   CHECK withdrawn_final: PASS no 256x64 shape in 60 files
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10, run oaken_ha_128_rev (build/signoff/oaken_ha_128_rev/report.json)
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst +0.5 ps (TT egress out max egr_valid), build/rev/checks/handoff/liberty/figures.txt
   CHECK bench_lists: PASS CONFIG reads 01000080 (128 lists) in 52 reads on the synth netlist, 52 reads on the final netlist
   CHECK bench_random_start: PASS 48 runs (12 bench runs from 4 random start states), 0 failed, 0 assertion failures
   CHECK lef_pins: PASS 2005 pins and the outline as in views/1.4/oaken_ha.lef
   CHECK spare_map: PASS 50 clusters as in doc/spare_map_rev.rst, every flip-flop on its clock and in a chain of it
   CHECK macro_map: PASS build/rev/flow/final/oaken_ha.def gives doc/macro_map_128.rst
   CHECK bench_extra: PASS test=full_seen +seed=13 on build/rev/flow/final/oaken_ha.v
   CHECK full_seen_proof: PASS
   check_placed: PASS (0 faults)
   check_withdrawn: PASS, no 256x64 shape in 80 files
   VDD die            9.98 mV  1.43% at FILLER_346_890 (49.2, 94.8)
   VDD east core      9.65 mV  1.38% at u_next_table.u_rf.u_macro (128.2, 83.0)
   VSS die            8.29 mV  1.18% at u_next_table.u_rf.u_macro (128.2, 83.0)
   bench-revision-parts: MISS release 1.6 test=strict_cut +seed=15, as listed: accepted 5 clk_core edges after rst_fab_n fell, left as relaxed with CTRL at 00000007

The handoff LEF and top checks passed as well. ``bench-revision-parts`` passed with the four tests on releases 1.1, 1.3, 1.5.1 and 1.6: ``test=cpl_reissue``, ``test=window_move`` and ``test=strict_rates`` passed on all four, and ``test=strict_cut`` failed on all four with its listed message (section Fabric reset). The sign-off and the project checks took 66 minutes.

Release bars
------------

``signoff run signoff/oaken_ha_128_rev.toml --release`` on commit a3d128b, with the rows of the run above committed, in an output folder of its own and on cores 0 to 6, gave SIGNOFF PASS with 31 checks in 34 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  frozen       4 of 4 items passed, 223 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha_128_rev: 31 passed; not applicable: antenna, levels, faults

Fabric reset
------------

``test=strict_cut`` of the revision's test patch writes ``CTRL`` from 3 to 7 and cuts the write with ``rst_fab_n`` at its minimum length, at 52 points of the transfer and of its crossing. On the RTL of releases 1.1, 1.3 and 1.5.1, which 1.6 keeps, it fails where the request toggles at the ``clk_fab`` edge before the pin falls:

.. code-block:: text

   5403.349 ns ERROR strict_cut: line 483 (cut probe ...), accepted 5 clk_core edges after rst_fab_n fell,
       left as relaxed with CTRL at 00000007 (rst_fab_n 1.10 clk_fab cycles after the address phase, even transfers before)

The core half of the register bridge is reset through a ``clk_fab`` register of the pin and a two-flop synchronizer, so it can stay out of reset for up to one more ``clk_fab`` period, and the request lands at the fifth ``clk_core`` edge after the pin's fall, two edges after the first ``clk_fab`` edge that samples it. A patch that took the pin into the synchronizer directly passed the test and the twenty bench runs, and three sign-offs of it failed on the crossing that it makes:

.. code-block:: text

   commit 10c1620, crossing listed from rst_fab_n
        fail synchroniser/rst_fab_n: rst_fab_n to u_control.u_acknowledge_sync.stage_q[3]: stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else
   commit 30cbfa5, crossing listed to the synchronizer alone, false path on it
        fail crossings/func: clk_fab to clk_core: no bound on the paths to u_control.u_fab_reset_sync.stage_q[0]$_DFF_P_/D
   commit 20cbca6, bound of one core period after the pin's budget
        fail limits/func: set_max_delay: 2.781 (at most 1.111)

The pin carries the AHB input budget of 1.67 ns, so no bound of one core period can hold on that crossing. The patch was withdrawn (commit 1d4c8c4), the interface's reset table counts the four edges from the first ``clk_fab`` edge that samples the reset, as its row is framed, and says that from the pin's fall a write can land at the fifth. ``test=strict_cut`` stays as written and is a listed miss of releases 1.1, 1.3, 1.5.1 and 1.6 in ``make bench-revision-parts``. The other three new tests pass on all four, and each fails on its own case (``make check-revision-tests-cases``).

Earlier sign-offs of the revision
---------------------------------

* On the layout with all four fixes (commit dc044ff's tree stage, before the views were committed): 29 checks passed, ``rebuilt`` and ``record`` failed for the views and rows that were not yet there, +146.8 ps of setup and 10,546.0 um2 of cell area. Its memory lead was taken out later (run ``rev-fixes``).
* On the withdrawn patch's netlist with the pass-through balance then unbounded (commit 30cbfa5): ``port_skew/func/SS/clk_core: 0.069456 ns (at most 0.05555), u_passthrough.stage2_q[79]$_DFF_P_/CLK at 0.3586, mean 0.2891``. The balance now takes a buffer out again where it would pass 40 ps over the clk_core mean at SS (commit 836effb).
* On release 1.5.1's netlist with the enable limit and the successor join alone (commit 44a61c5): stopped after its timing (+125.4 ps of setup at SS) when the pass-through balance went back in.

Not run or not read
-------------------

* ``make signoff`` from a fresh clone was not run with release 1.6 in it, so releases 1.0.1 to 1.5.1 were rebuilt in this checkout only: after every change of the tree stage and of the constraint files, their final DEF and GDS equalled the SHA-256 recorded at their sign-off (``make check-fingerprints``, 14 files), but they were not signed off again.
* The counter carry was not among the sign-off's listed setup paths and is given from the flow's extraction.
* The memories' timing views are typical only, so every slack through a macro, the power and the drop are estimates.
