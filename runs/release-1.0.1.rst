Release 1.0.1
=============

Release 1.0.1 keeps the layout of release 1.0 and changes its LEF abstract. The 1.0 abstract obstructed M1 to M7 with one rectangle over the whole die, so every one of the 2,003 signal pins lay under an obstruction on its own layer. The new abstract opens each pin to the die's edge, obstructs the block's own metal inside the openings, gives the clock pins ``USE CLOCK`` and leaves the implant layers out (commit ab301b3). The netlists, DEF, GDS, timing models, SPEF and written constraints of ``make handoff`` were compared by SHA-256 with those of release 1.0 and are equal byte for byte.

Cause and fix
-------------

A first opening of the layer's minimum spacing (0.024 um on M5, 0.032 um on M6) left 1,900 router violations in the routed top, all of them spacing between the top's wire and the obstruction beside the pin. The router takes an obstruction as wide metal, for which M5 and M6 ask 0.072 um. With openings of 0.072 um, the block's own wires that pass near a pin then lay inside an opening, among them a jog of ``ing_data[0]`` 1 um from its own pin. The block's metal inside each opening is now obstructed as drawn. Obstructing the via pads of a pin's own net just past the pin's end left 507 end-of-line keep-out violations, so the metal of a pin's own net within its clearance stays open, where the top's wire joins it.

The same top routed on the 1.0 abstract gave no router violation either. Each wire stopped 16 nm inside the pin, under the obstruction. The top's check therefore also measures the clearance of every wire from the obstructions, and that case fails on all 2,003 nets.

Routed top
----------

The top is 193.932 by 149.922 um, the block placed 0.576 um in from each edge (12 tracks of M5, 9 of M6), with a port facing each signal pin on the pin's layer (``flow/top_route.tcl``, ``make check-handoff-top``). It ran on 4 threads.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Nets
     - Joined
     - Global-route overflow
     - Router DRC violations
     - Smallest clearance margin
     - Route time
     - Verdict
   * - release 1.0.1
     - 2,003
     - 2,003
     - 0
     - 0
     - 0 um
     - under 1 s
     - PASS
   * - release 1.0 (case)
     - 2,003
     - 2,003
     - 0
     - 0
     - -0.072 um
     - under 1 s
     - FAIL, 2,003 faults

.. code-block:: text

   CHECK handoff_top: PASS 2003 signal pins, 2003 nets routed, 2003 joined, 0 router DRC violations, 0 overflowing places, smallest clearance margin to an obstruction 0 um, build/handoff/lef/oaken_ha.lef
   handoff_top: net ahb_haddr[0]: M5 wire (22.128 0 22.152 0.576) comes within spacing of the block's obstruction (0.576 0.576 193.356 149.346)
   CHECK handoff_top: FAIL 2003 faults; 2003 signal pins, 2003 nets routed, 2003 joined, 0 router DRC violations, 0 overflowing places, smallest clearance margin to an obstruction -0.072 um, build/checks/handoff/top_case/whole_die.lef
   check-handoff-top-case: PASS, the wires into the closed pins were caught
   CHECK handoff_lef: PASS 192.78 by 148.77 um, 2003 signal pins (576 east M6, 372 north M5, 479 south M5, 576 west M6; clock pins clk_core clk_fab) and 2 supply pins as in the DEF, M1 to M7 closed but for 120 openings on M5 for its 851 pins, 818 openings on M6 for its 1152 pins, each pin clear of every obstruction by its spacing, no other net's metal in an opening, grid shapes M8 28, M9 53

Clean sign-off, commit 42969b4
------------------------------

``make signoff`` ran from a fresh clone of commit 42969b4 with an empty build folder, an empty home and no folder beside the checkout, on this machine's 15 cores and 47 GB. It took 34.6 minutes and gave SIGNOFF PASS with 29 checks. The lock check had nothing to compare there, and the record check compared every figure with ``runs/signoff.csv``. Every project check passed. That commit's list of project checks did not yet hold the routed top, which was run in the same clone afterwards, on the LEF abstract that the run had built (equal to the committed one), and passed with its case.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  routing      6 of 6 items passed, 624 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  gatesim      24 of 24 items passed, 1520 s
   PASS  mutants      2 of 2 items passed, 1554 s
   PASS  record       23 of 23 items passed, 0 s
   figures: setup_slack_ns=0.10735 hold_slack_ns=0.007559 bench_latency_cycles=8 bench_accept_gbps=28.803 die_area_um2=28680 power_mw=112.18
   SIGNOFF PASS oaken_ha: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst -2.9 ps (TT ingress in hold ing_data[169])

Release bars, commit ab301b3
----------------------------

``signoff run signoff/oaken_ha.toml --release`` ran on the release layout in a folder of its own and passed every check (30 passed, the lock among them). No ``[[fault]]`` is listed, so the release's fault bars had nothing to plant, and ``signoff/pending`` is empty.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 9 s
   PASS  slack        36 of 36 items passed, 221 s
   PASS  gatesim      24 of 24 items passed, 1467 s
   PASS  mutants      2 of 2 items passed, 1497 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha: 30 passed; not applicable: frozen, antenna, levels, faults

Not checked
-----------

- The routed top routes each pin straight in from the top's edge on its own layer. No access from another direction or layer was tried, and the top's wires were neither extracted nor timed.
- The connection test of the routed top is the project's own reading of the top's DEF, and it met only straight wires without vias.
