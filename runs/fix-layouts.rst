The two fixes: layouts of the four delivered parts
==================================================

Each part that is delivered applies ``fix/rtl.patch`` after its own patches and is laid out again from synthesis in its slot: release 1.1.1 (``GRADE=64``) and releases 1.2.1 and 1.3.1 in release 1.0.1's, release 1.6.1 in release 1.4's. The first layouts took the part's own settings unchanged. Two of them then missed a figure that their release had met, and each miss was traced on the final database with the flow's timer (extracted wires, the constraints read after extraction).

.. code-block:: text

   make final GRADE=64
   make final GRADE=1ghz                                    # FLOW_ENABLE_SLEW_PS empty, then 40
   make final GRADE=lp
   make final GRADE=rev                                     # release 1.6's settings
   make final GRADE=rev FLOW_DIR=build/rev-ref/flow FLOW_PORT_REFERENCE_WIRES=1
   make final GRADE=rev FLOW_DIR=build/rev-lead/flow FLOW_PORT_REFERENCE_WIRES=1 FLOW_PASSTHROUGH_LEAD=1

All ran at 8 threads. Delay cells were counted by ``scripts/hold_cells.py --detail`` on the final DEF, and the cell area is the sign-off's placement check (``signoff run --only placement``).

The 1 GHz grade
---------------

On the first version of ``fix/rtl.patch``, which cleared the request toggle from ``fab_reset_q`` alone, the grade's worst path was ``ing_valid`` to the beat-1 clock gate at +35.8 ps in the flow's final timing, against +73.5 ps at release 1.2's sign-off. The enable gate is an AND3x1 that drives 7.9 fF at 102 ps of slew through a BUFx2, and the ICG takes 77.0 ps of setup at 86 ps. This is the class that release 1.6's enable limit answers, and with ``FLOW_ENABLE_SLEW_PS`` = 40 the same netlist reached +71.2 ps, its worst path then the counter carry of ``g_counter[3]``. The grade keeps the limit. On the second version, which resets the whole clk_fab side from that register, its worst path at the flow's final timing was ``u_scheduler.ready_q[1]`` to ``above_q[61]`` at +53.4 ps.

The derivative's revision
-------------------------

With release 1.6's three settings the revision took 5,693 delay cells and 10,644.6 um2 of cell area, over the goal of 10,600 um2. ``pt_in`` alone took 2,071 cells, three or four on each of its 576 bits, where release 1.6 took 1,186. Release 1.6, built again at commit e5b4b20 to its signed-off DEF, holds two HB3 cells on each bit, with a mean hold slack of 18.3 ps at FF over the 576 paths. The new build held a mean of 34.0 ps, 24 ps more than the repair's margin of 10 ps:

.. code-block:: text

   u_list_table.g_list[107].count_q[6]$_DFF_P_/CLK   152.3 ps   reference, early at FF
   u_passthrough.stage1_q[100]$_DFF_P_/CLK           178.7 ps   capture, late at FF
   hold9746 hold8551 hold8552 hold11200                75.0 ps   HB1, HB3, HB3, HB1
   slack                                               35.3 ps

Every port budget counts from the register nearest the mean clock arrival, which the constraints choose when they are read. The tree stage read them on the tree without wires and the route stage before any parasitics, so both hold repairs of the input ports followed a reference that the sign-off, which chooses on extracted wires, does not take. ``FLOW_PORT_REFERENCE_WIRES`` reads them again before the tree stage's repairs, on the global route's wires and on the extracted wires before the route stage's repairs.

The first pass-through stage lies on the west edge behind seven clock buffers, where the reference above sits behind six and a clock gate. Midway between early and late its clock comes about 10 ps after the reference's, and the 5% derates add about 16 ps more between the capture's late arrival and the reference's early one. ``FLOW_PASSTHROUGH_LEAD`` moves each leaf buffer that clocks only first-stage registers onto the input net of the buffer above it, and takes the move back where a register would come more than 40 ps ahead of the mean clk_core arrival at SS, the bound of the second stage's balance. 19 of the 29 leaf nets moved, 12 to 24 ps earlier at FF. Eight stayed at the bound and two also clock other registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6's settings
     - Reference on the wires
     - And the first stage's lead, release 1.6.1
   * - delay cells
     - 5,693
     - 5,067
     - 4,870
   * - on ``pt_in``
     - 2,071
     - 1,715
     - 1,608
   * - logic to memory input
     - 534
     - 546
     - 538
   * - register to scan input
     - 1,586
     - 1,581
     - 1,552
   * - mean hold slack of ``pt_in`` at FF
     - 34.0 ps
     - 26.7 ps
     - 25.7 ps
   * - cell area
     - 10,644.6 um2
     - about 10,601 um2 (from the flow's design area)
     - 10,589 um2
   * - worst setup, SS, flow's final timing
     - +149.9 ps
     - +167.2 ps
     - +157.7 ps
   * - worst hold, SS and FF, flow's final timing
     - +36.4, +10.6 ps
     - +19.0, +5.3 ps
     - +30.6, +12.6 ps

``make final GRADE=rev`` with both settings gave the ``rev-lead`` build's final DEF and GDS byte for byte. Both settings are empty for every other part, and releases 1.0.1 and 1.4 rebuilt with the changed stages to their fingerprints.

These builds took ``fix/rtl.patch`` without its test-mode term, which came after them (commit a00c2da). The four parts were then built again with the same settings, and their figures are those of run ``fix-signoff``.

Not done
--------

``pt_in`` still takes about 2.8 cells a bit, and the eight leaf nets held at the bound were not given a smaller step. The two settings were not tried on the 64-list parts, whose limits have no area goal. The lead was judged on this netlist alone, with no control build of the revision's netlist beside it.
