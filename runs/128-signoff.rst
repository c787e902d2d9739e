128-list derivative: sign-off
=============================

Build 2 of run ``128-first-tree`` (the flow of the low-power part, with the derivative's long input wires buffered at their pins) was signed off by ``signoff run signoff/oaken_ha_128.toml --record`` (``make GRADE=128 signoff-layout SIGNOFF_FLAGS=--record``) on commit e80f7b8, with the derivative's test patch applied to its bench and its views copied into ``views/1.4``. It gave SIGNOFF PASS with 29 checks and wrote the derivative's rows of ``runs/signoff.csv``. Every project check passed. No ECO stage was needed. The sign-off ran with 10 jobs on cores 0 to 9 and took 30 minutes with its project checks.

.. image:: 128-signoff.png

The macro field stands at the west of the taller die with its two channels, and the list table and the scheduler fill the wider east core. The yellow boxes mark the six memory clock gates and their buffers (``make lp-picture GRADE=128``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 235 s
   PASS  power        4 of 4 items passed
           note: activity is counted from 1440.41 to 3715.74 ns of the run's 7584.3
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  mutants      2 of 2 items passed, 1281 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oaken_ha_128: 29 passed; not applicable: frozen, antenna, levels, faults, record

A first sign-off of build 1 (commit 21bc87f, released bench) also gave SIGNOFF PASS with 29 checks, setup +94.3 ps and hold +12.9 ps, but its project check of the timing models failed by 6.2 ps on the hold of ``ing_data[169]`` (run ``128-first-tree``), and the layout was built again.

Release bars
------------

``signoff run signoff/oaken_ha_128.toml --release`` on commit ab57d50, on the same layout with 7 jobs on cores 8 to 14, gave SIGNOFF PASS with 30 checks, the record check comparing all 23 recorded figures:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha_128: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup, functional, SS, TT and FF
     - at least 0 at 1.111 ns
     - +106.5 ps (``egr_ready`` to the egress output gate's enable), +232.4 ps, +305.4 ps
   * - hold, SS and FF, both modes
     - at least 0
     - +35.3 ps, +13.0 ps
   * - setup, shift, SS
     - at least 0 at 10 ns
     - +290.7 ps
   * - port skew of clk_core, SS
     - at most 55.6 ps
     - 24.2 ps, mean arrival 278.0 ps
   * - accepted and issued, many IDs and one ID
     - at least 28.8 GB/s
     - 28.803 GB/s each
   * - accept to issue
     - at most 10 cycles
     - 8 cycles, RTL and final netlist
   * - die
     - 33,000 to 34,200 um2
     - 33,677 um2, 208.926 by 161.19 um
   * - static drop, VDD and VSS
     - at most 3%
     - 1.50% (at bank 1's column-0 memory clock buffer), 1.19% (at the next-pointer macro); in the east core 1.38% and 1.19% (estimates)
   * - power over the rate window, TT
     - no goal
     - 90.20 mW (low-power part 88.04 mW; estimate)
   * - slew and capacitance, both modes, every corner
     - the Liberty limits
     - 0 pins over; worst slew 268 ps at SS on a delay cell's input, against 320 ps
   * - synthesized cells
     - the sign-off's size check against 106,000 planned
     - 50,530 cells, buffers and ties aside (limit 159,000)
   * - instances, routed, fill aside
     - about 65,000 (plan)
     - 66,594, of them 1,450 clock buffers, 5,157 delay cells, 4,932 taps and 21 macros
   * - cell area
     - no goal
     - 10,495 um2 (low-power part 7,737.6 um2)
   * - SLVT share
     - at most 35%
     - 0.9% of 61,662 instances (the project's check)
   * - function
     - the bench on RTL and both netlists, coverage, mutants
     - 16 of 16 bench items, 24 of 24 netlist runs from three random starts and all ones, 100% of lines and branches, 30 of 30 and 20 of 20 mutants
   * - equivalence
     - the final netlist equal to the synthesized netlist and the RTL
     - 16,206 registers and 973 outputs proved

Growing paths on the signed-off layout
--------------------------------------

Timed by the flow's extraction (``scripts/timing_paths.tcl`` with ``ROUTED=1``, sorted by ``scripts/growing_paths.py``), against release 1.3's sign-off layout timed the same way:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.4
     - Release 1.3
   * - scheduler pick into ``grant_q``
     - +149.8
     - +118.6
   * - read address of the data and header macros
     - +143.5
     - +195.4
   * - bank memory clock-gate enables
     - +177.2
     - +211.2
   * - append to the next-pointer write gate
     - +182.1
     - +206.3
   * - append to the next-pointer write mask
     - +182.0
     - +194.0
   * - append to the next-pointer write entry
     - +197.5
     - +224.9
   * - list table, index decode and wake
     - +188.3
     - +261.3
   * - pass-through middle segment
     - +447.2
     - +525.9

The read address lost 52 ps. Its macros are clocked 34.7 to 46.1 ps ahead of their registers, against 15.7 to 33.6 ps in release 1.3, and a macro clocked earlier leaves its input paths less time. The worst path of the layout is a port path into a clock gate's enable, and the worst register-to-register path is again the register file's 32-bit counter (+136.3 ps).

Power by group
--------------

``scripts/power_groups.py`` on the sign-off's power tables, at TT over the bench's rate window (estimates, from the memories' typical-only model and the specification's memory power):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Low-power part
     - Derivative
   * - macro power that the specification adds
     - 41.50
     - 41.50
   * - memory clock pins (22)
     - 25.91
     - 25.63
   * - memory leakage, other pins and output nets
     - 3.07
     - 3.07
   * - cells that clock the memories
     - 0.15
     - 0.15
   * - register clock tree
     - 3.35 (1,695 cells)
     - 4.07 (2,407)
   * - logic
     - 14.06
     - 15.78
   * - total
     - 88.04
     - 90.20

Over the whole workload (``make power-workload GRADE=128``, the power group alone on the same layout, 7,390.9 ns at 128 lists against 7,584.3 ns for the low-power part) the derivative draws 76.99 mW against 74.38 mW: memory clock pins 15.78 mW (15.54), the register clock tree 3.74 mW (3.02) and the logic 12.94 mW (11.30), the other groups as in the low-power part.

Over the rate window the register tree and the logic draw 2.4 mW more at 128 lists, and the memory clock pins 0.3 mW less. The memories are accessed at the same rate, since neither the rate nor the banks' accesses depend on the list count.

Delay cells by class
--------------------

The hold repair of the signed-off layout is build 2's of run ``128-first-tree``: 5,168 cells against the low-power part's 4,129, with 250 at memory inputs (462) and 1,749 from input ports (1,958).

Project checks
--------------

.. code-block:: text

   CHECK scan_flush: PASS 16 chains, 16200 flops, 2182 shift edges on each clock
   CHECK reset_unknowns_rtl: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases, RTL
   CHECK reset_unknowns_netlist: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases
   CHECK clock_tree: PASS 16133 clk_core register pins reached in 6 mode and corner readings, largest insertion delay 318.7 ps (clk_core, func, SS)
   CHECK utilization: PASS floorplan 52.0%, final 55.0% (+3.0 points), starting target 52%
   CHECK slvt_share: PASS SLVT 0.9% of 61662 instances, limit 35%
   CHECK withdrawn_final: PASS no 256x64 shape in 60 files
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10
   CHECK handoff_lef: PASS 208.926 by 161.19 um, 2003 signal pins (576 east M6, 372 north M5, 479 south M5, 576 west M6)
   CHECK handoff_top: PASS 2003 signal pins, 2003 nets routed, 2003 joined, 0 router DRC violations, 0 overflowing places
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst +0.8 ps (TT pass-through in setup pt_in[402])
   check_placed: PASS (0 faults)
   CHECK bench_lists: PASS CONFIG reads 01000080 (128 lists) in 52 reads on the synth netlist, 52 reads on the final netlist
   CHECK bench_random_start: PASS 48 runs (12 bench runs from 4 random start states), 0 failed, 0 assertion failures
   VDD east core      9.68 mV  1.38% at u_next_table.u_rf.u_macro (128.2, 83.0)
   VSS east core      8.30 mV  1.19% at u_next_table.u_rf.u_macro (128.2, 83.0)

The withdrawn-memory check of the hand-off views passed on 80 files. The derivative's new checks were each seen to fail on a bad input: ``check-placed-case`` caught a bank 1 macro flipped, ``check-bench-lists-case`` caught the low-power part's 64-list runs (104 reads of 0x0100_0040), ``check-bump-maps-case`` caught a feed point moved by 0.4 um, and ``scripts/ir_region.py`` fails on a region with no supply pin. ``check-memory-gates-case GRADE=128`` saw the bank assertion fire in 12 runs and the next-pointer read assertion in 12.

Function
--------

The function group on the derivative's RTL with the released bench (``--only design,bench,coverage,mutants``) passed: every bench run read ``CONFIG`` as 0x0100_0080, and ten of the 50 mutants fell in lists 64 to 127, all caught. The released bench wakes about 75 lists at once in its one fence release (seed 3) and no more than a few in a completion burst, and no released run fails when list 127 is merged into list 63 in a copy of the RTL. The test patch (``derivative/tb.patch``) adds to ``test=fences`` a fence completion that wakes all 128 lists with 256 entries in use, each woken write leaving at most two cycles after the one before, and to ``test=capacity`` a held relaxed write and a strong write behind it in every list, whose held completions are sent in bursts split by each of the seven list bits and then in one burst of 128. A merge of any two lists then keeps a strong write waiting. The patch adds 2.9% of bench cycles.

Fresh clone, commit ca3a411
---------------------------

``make signoff`` from a fresh clone of commit ca3a411, with an empty ``HOME``, rebuilt release 1.0.1, the ECO of release 1.1, the 1 GHz grade, the low-power part and the derivative from synthesis to GDS and their hand-off views, and signed off each:

.. code-block:: text

   SIGNOFF PASS oaken_ha: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS oaken_ha-eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS oaken_ha_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS oaken_ha_lp: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS oaken_ha_128: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Each record check compared its 23 figures, every project check of the five layouts passed (59 checks, with the placed-design and withdrawn-macro checks and the east core's drop, 1.38% of VDD), and ``make signoff`` exited 0 after 152 minutes on 15 cores. The clone has no lock folder beside it, so the lock check had nothing to compare there; it passed in the checkout's runs. The files of releases 1.0.1 to 1.2 equal the SHA-256 recorded in run ``lp-signoff`` (the synthesized, placed and final netlists, final DEF and GDS of releases 1.0.1 and 1.2, and the ECO's reference netlist, DEF, GDS and netlist), and those of release 1.3 and the derivative equal the layouts that were signed off:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - synthesized netlist of release 1.3
     - ``6f5a8ac4c8dda5e09eb077b98d993ec81d5a7ffb885d453806b71dab5cc53a04``
   * - final DEF of release 1.3
     - ``9fc890c5511a90bcbd8aa3be118f65d43c2001fcf56814b5ecd2fb6befd337bf``
   * - final GDS of release 1.3
     - ``671bc9a93964bf4c58bbf16bb4839a69b5b5106db528e5634dccc84d9e3490f0``
   * - final netlist of release 1.3
     - ``cf5a17f259c2c72fcd59ccc3ba4ff7220a53a6593785fcfc60667e5cb3f17b92``
   * - synthesized netlist of release 1.4
     - ``7b17cc31d9bb68f0d528d0c15071608e357fd9d4e02d714192e9e69b2816d0ac``
   * - final DEF of release 1.4
     - ``7b3138b8bfc54e5db50d7e75d9b6038f881f1449905bcb769ab4bf0e6d73c495``
   * - final GDS of release 1.4
     - ``592d5f0d72469d2d51436e7327fa39b22e19664531c1772694b1a5892d582b7f``
   * - final netlist of release 1.4
     - ``ed533f3744b226a369a97bfebc8d846dde4d29c4617fde311cde31b196b3b8f1``

Continuous integration
----------------------

``.ci/run`` from a clean clone of commit ab57d50, with an empty ``HOME`` and pinned to 8 cores while the derivative's release bars ran on the other 7, passed in 14.1 minutes (``test: PASS``). Its new part, ``make test-derivative GRADE=128``, ran the derivative's bench on its patched RTL (16 of 16 items, 113 s), the bump maps against their generator, and a top routed to every pin of ``views/1.4/oaken_ha.lef``.

Not checked
-----------

- The lists that a burst or a fence wakes at once are counted in the model, since the ports show no list.
- Fairness between lists is not specified, so a scheduler that served lists 64 to 127 only when no lower list was ready would pass the bench.
- The gap between the strong writes that a completion burst releases is printed, not checked, since the interface gives rates for relaxed writes only.
- Coverage counts a generate loop's instances as one, so it does not show lists 64 to 127 apart.
- No reset is applied during a mass wake, or with the table full over every list.
