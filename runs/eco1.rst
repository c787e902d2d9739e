ECO 1: CTRL.STRICT
==================

Release 1.1 adds ``CTRL.STRICT`` as a functional ECO on the final database of release 1.0.1. The frozen RTL, testbench and layout scripts are unchanged, so ``make`` still rebuilds the 1.0.1 database. The RTL and test changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, applied to a copy in ``build/eco/src``. The patched RTL is synthesized as the frozen RTL was, and that netlist is the reference of the ECO's equivalence check. The layout change is the scripted stage ``flow/eco_strict.tcl`` (``make eco``), signed off by ``signoff/oaken_ha_eco1.toml`` under the name ``oaken_ha-eco1``.

.. image:: eco1.png

The yellow boxes mark the six added cells: ``CTRL.STRICT`` with its input gate and inverter in the south strip at x 69 um, its read-back gate at x 34 um, the sample at beat 0 beside the relaxed-ordering bit at x 99 um, and the gate that folds the sample into the strong decision at x 74 um.

The change
----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Place (um)
     - Function
   * - ``u_control.u_register_file.ctrl_q[2]``
     - SDFHx1
     - 69.174, 17.550
     - ``CTRL.STRICT``, on the clock gate of ``CTRL``, in scan chain 4 after ``CTRL.ISSUE_EN``
   * - ``eco_strict_next``
     - NOR2x1
     - 69.714, 18.630
     - write data bit 2, or 0 in reset
   * - ``eco_strict_value``
     - INVx1
     - 69.606, 18.090
     - the bit's true value, from the flop's inverted output
   * - ``eco_strict_read``
     - AO31x2
     - 33.588, 6.750
     - ORs the bit, with the select of ``CTRL``, into bit 2 of the read data register
   * - ``u_ingress.strict_q``
     - SDFHx1
     - 99.252, 1.080
     - the bit sampled when beat 0 is accepted, on the gated clock of beat 0, in scan chain 6 after the relaxed-ordering bit
   * - ``eco_strict_weak``
     - AND2x2
     - 73.872, 6.210
     - clears the inverse of the line's strong bit when the sample is 1

The stage removes the fill, adds the cells beside the registers they join, places them with every other cell locked, destroys the wires of the 18 nets whose pins changed, routes them incrementally and fills again. The nets and pins are found from the registers' names and the gates around them, and the stage stops if a gate is not of the kind expected. The sign-off's equivalence check then proved the ECO's netlist equal, register by register, to the resynthesized patched RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO
   * - cells added
     - at most 40
     - 6
   * - cells removed (fill aside)
     - 0
     - 0
   * - cells moved or resized
     - none
     - 0, 0
   * - nets rerouted
     - at most 200
     - 20
   * - router DRC markers
     - 0
     - 0
   * - stage run time
     - 
     - about 10 s on 8 threads

Worst slack of the sign-off before (release 1.0.1, run ``release-1.0.1``, the release bars' run) and after (the ECO's sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1 (ps)
     - Release 1.1 (ps)
   * - setup/func/SS
     - +107.3
     - +109.8
   * - hold/func/SS
     - +24.7
     - +27.2
   * - setup/func/TT
     - +244.5
     - +244.5
   * - hold/func/TT
     - +18.7
     - +18.7
   * - setup/func/FF
     - +316.2
     - +316.2
   * - hold/func/FF
     - +7.6
     - +7.6
   * - setup/shift/SS
     - +284.6
     - +284.4
   * - hold/shift/SS
     - +24.7
     - +27.2
   * - setup/shift/TT
     - +540.8
     - +540.6
   * - hold/shift/TT
     - +18.7
     - +18.7
   * - setup/shift/FF
     - +682.2
     - +682.1
   * - hold/shift/FF
     - +7.6
     - +7.6

Fresh clone, commit 96aea2d
---------------------------

``make signoff`` from a fresh clone of commit 96aea2d, with an empty build folder and an empty home, rebuilt the release layout and then the ECO, and signed off both. It took 70 minutes on this machine's 15 cores, and every project check passed on both layouts.

.. code-block:: text

   SIGNOFF PASS oaken_ha: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  frozen       7 of 7 items passed, 227 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha-eco1: 30 passed; not applicable: lock, antenna, levels, faults

Tests
-----

The patched testbench adds the directed run ``test=strict`` (seed 10), which the ECO's configuration runs as an extra bench. The sign-off's coverage and mutant checks ran it beside the twelve runs, and it ended with BENCH PASS there. The sign-off's bench check lists the twelve runs only. The run reported:

.. code-block:: text

   strict: 1200 writes with 60 CTRL writes in traffic, 471 strong by STRICT alone, 297 relaxed left early, 235 undecided
   strict: STRICT kept through rst_fab_n and cleared by rst_core_n
   BENCH PASS

On the frozen RTL the run fails, since relaxed writes leave while the earlier completions of their list are held with the bit at 1, and the ``registers`` run fails too, since it now reads back bit 2. None of the 50 mutants that the sign-off drew lies in the new logic (30 of 30 and 20 of 20 caught). Five mutants of the new logic, made by hand in copies of the patched RTL and run in Verilator outside the sign-off, were each caught: the sample left out of the strong decision, the register used in place of its sample at beat 0, a reset value of 1, bit 2 left out of the read-back, and bit 2 never written. The second is caught only by the part of the run that flips the bit between the two beats of a line.

Failures on the way
-------------------

The first sign-off of the ECO failed parasitics, power and ir, and the scan flush and the clock-tree check failed after it. The new register had been created as ``ctrl_q[2]$_DFF_P_``, while the database keeps a bus bit of a register's name escaped (``ctrl_q\[1\]$_DFF_P_``), as synthesis wrote it. The DEF then named it as a bus bit, so the extracted parasitics did not fit it, and the scan chain list, which the stage writes from the database's names, missed it. The stage now creates it with the escaped name. The clock-tree check read its modes from the configuration alone, and the modes had moved into the settings that both configurations include; it now reads the included files too.

Sign-off
--------

The ECO's sign-off ran with ``SIGNOFF_FLAGS=--record`` on commit 3514320 with the layout stage of this record, and wrote the ECO's rows of ``runs/signoff.csv``. It took 31 minutes beside other runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  frozen       7 of 7 items passed, 243 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  bench        16 of 16 items passed, 1111 s
   PASS  clocks       16 of 16 items passed, 1212 s
   PASS  routing      6 of 6 items passed, 1377 s
   PASS  ir           2 of 2 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 1783 s
   PASS  gatesim      24 of 24 items passed, 1816 s
   PASS  mutants      2 of 2 items passed, 1851 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oaken_ha-eco1: 30 passed; not applicable: antenna, levels, faults, record

Every project check passed on the ECO's layout, netlist and views after that run:

.. code-block:: text

   CHECK scan_flush: PASS 16 chains, 12550 flops, 1696 shift edges on each clock
   CHECK reset_unknowns_rtl: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases, RTL, 1 s
   CHECK reset_unknowns_netlist: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases
   CHECK clock_tree: PASS 12483 clk_core register pins reached in 6 mode and corner readings, largest insertion delay 309.6 ps (clk_core, func, SS), clock slew not limited
   CHECK utilization: PASS floorplan 51.9%, final 54.7% (+2.8 points), starting target 52%
   CHECK slvt_share: PASS SLVT 0.0% of 44001 instances, limit 35%
   CHECK withdrawn_final: PASS no 256x64 shape in 60 files
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10, run oaken_ha-eco1 (build/signoff/oaken_ha-eco1/report.json)
   CHECK handoff_lef: PASS 192.78 by 148.77 um, 2003 signal pins (576 east M6, 372 north M5, 479 south M5, 576 west M6; clock pins clk_core clk_fab) and 2 supply pins as in 
   CHECK handoff_top: PASS 2003 signal pins, 2003 nets routed, 2003 joined, 0 router DRC violations, 0 overflowing places, smallest clearance margin to an obstruction 0 um
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst -2.9 ps (TT ingress in hold ing_data[169])

Not checked
-----------

- The ECO adds no delay cell, and no hold repair ran on it. Its new paths meet hold as routed.
- The ECO's functional change did not go through a separate review of the plan.
- A CTRL write that ``rst_fab_n`` abandons is not tested with ``STRICT``, and the rule that a finished register write applies from the very next beat 0 is covered by random traffic only.
