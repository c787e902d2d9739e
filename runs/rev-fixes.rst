Release 1.6: the four tree-stage fixes against the control
==========================================================

Release 1.6 synthesizes release 1.5.1's RTL, with ``STATUS.FULL_SEEN`` in it and ``rst_fab_n`` taken into ``clk_core`` at the pin (``revision/rtl.patch``), once into ``build/rev/synth``: 50,920 cells, 16,200 of them registers. The netlist is laid out in release 1.4's outline and pins with release 1.5's 50 spare clusters. The four causes traced on release 1.5 (run ``spares-trace``) each get a setting of the tree stage (``flow/cts.tcl``), empty for every earlier part. The control build (``GRADE=rev-control``) takes the same netlist through the same flow with the four settings off, and each fix was also built alone and in combination on it, each in a folder of its own:

.. code-block:: text

   make final GRADE=rev-control
   make flow-final GRADE=rev-control FLOW_DIR=build/rev-fix/enable/flow FLOW_ENABLE_SLEW_PS=40
   make flow-final GRADE=rev-control FLOW_DIR=build/rev-fix/successor/flow FLOW_SUCCESSOR_JOIN=1
   make flow-final GRADE=rev-control FLOW_DIR=build/rev-fix/memory/flow FLOW_MEMORY_LEAD_FROM=launch
   make flow-final GRADE=rev-control FLOW_DIR=build/rev-fix/passthrough/flow FLOW_PASSTHROUGH_BALANCE=1
   make flow-final GRADE=rev-control FLOW_DIR=build/rev-fix/two/flow FLOW_ENABLE_SLEW_PS=40 FLOW_SUCCESSOR_JOIN=1
   make flow-final GRADE=rev-control FLOW_DIR=build/rev-fix/three/flow FLOW_ENABLE_SLEW_PS=40 \
       FLOW_SUCCESSOR_JOIN=1 FLOW_PASSTHROUGH_BALANCE=1
   make flow-final GRADE=rev-control FLOW_DIR=build/rev-fix/four/flow FLOW_ENABLE_SLEW_PS=40 \
       FLOW_SUCCESSOR_JOIN=1 FLOW_MEMORY_LEAD_FROM=launch FLOW_PASSTHROUGH_BALANCE=1

These ran on the netlist of commit 836effb at 8 threads. Delay cells were counted by ``scripts/hold_cells.py --detail`` on the tree stage's DEF and on the final DEF, which holds the cells of the first route. Setup paths were timed by ``scripts/revision_paths.tcl`` at SS with OCV, with wires estimated from placement at the tree and extracted from the route stage's database. A chain that reaches the macros of two gates counts at each. The flow's extraction and reference register are its own, so its slacks differ from the sign-off's by a few ps. Release 1.6 keeps the enable limit and the successor join: ``make final GRADE=rev`` gave the final DEF of the build with those two byte for byte (commit dda2ec0).

Delay cells
-----------

.. list-table:: Chains (cells) at the first route
   :header-rows: 1

   * - Class
     - Control
     - Enable limit
     - Successor join
     - Memory lead
     - Pass-through balance
     - Two, release 1.6
     - Three, without the memory lead
     - All four
   * - all delay cells
     - 4,643
     - 4,616
     - 4,637
     - 5,316
     - 5,779
     - 4,585
     - 5,330
     - 4,778
   * - into list head registers
     - 83 (102)
     - 72 (83)
     - 1 (1)
     - 72 (76)
     - 81 (90)
     - 1 (1)
     - 1 (1)
     - 1 (1)
   * - logic to memory input
     - 525 (533)
     - 519 (528)
     - 518 (523)
     - 415 (428)
     - 514 (521)
     - 512 (516)
     - 512 (522)
     - 412 (424)
   * - at bank 0, columns 0 and 1
     - 281 (285), 190
     - 278 (283), 191
     - 282 (286), 187
     - 308 (320), 46
     - 278 (280), 190
     - 278 (281), 187
     - 281 (287), 186
     - 309 (321), 48
   * - at bank 1, columns 0 and 1
     - 280 (282), 186 (190)
     - 279 (283), 183 (185)
     - 282 (284), 179 (180)
     - 238 (246), 49
     - 278 (280), 180 (185)
     - 279 (280), 180 (181)
     - 281 (287), 177
     - 232 (240), 52
   * - at ``pt_out``
     - 219
     - 172
     - 217
     - 563 (1,050)
     - 0
     - 200
     - 0
     - 31
   * - from ``pt_in``
     - 576 (1,341)
     - 576 (1,422)
     - 576 (1,435)
     - 575 (1,111)
     - 576 (2,145)
     - 576 (1,433)
     - 576 (2,021)
     - 576 (1,552)
   * - flow's design area, macros included (um2)
     - 18,157
     - 18,161
     - 18,158
     - 18,203
     - 18,230
     - 18,162
     - 18,207
     - 18,174

At the tree stage the totals were 2,896 (control), 2,902, 2,882, 3,557, 2,905, 2,874 (two), 2,878 and 3,028 (four). The list head class fell from 10 chains to 0 with the join, column 1 of the memory-input class from 158 and 145 chains to 41 and 48 with the memory lead, and ``pt_out`` had no chain in any build but those with the memory lead (544 and 20 cells).

Setup paths
-----------

.. list-table:: Worst setup slack at SS (ps) at the first route, and at the tree stage in parentheses
   :header-rows: 1

   * - Path
     - Control
     - Enable limit
     - Successor join
     - Memory lead
     - Pass-through balance
     - Two, release 1.6
     - Three
     - All four
   * - ``egr_ready`` into the egress output gate's enable
     - +143.3 (+16.0)
     - +133.1 (+104.9)
     - +81.7 (+17.6)
     - +119.5 (+95.2)
     - +44.3 (+13.6)
     - +123.3 (+104.2)
     - +97.4 (+102.7)
     - +135.1 (+124.5)
   * - ``egr_ready`` to ``u_egress.count_q[2]``
     - +172.6 (+183.3)
     - +166.2 (+152.0)
     - +195.5 (+183.4)
     - +160.4 (+145.1)
     - +119.9 (+181.1)
     - +161.3 (+152.6)
     - +142.2 (+149.8)
     - +154.4 (+142.5)
   * - ``g_counter[3].count_q[1]`` to ``count_q[31]``
     - +174.2 (+174.1)
     - +126.2 (+115.6)
     - +168.4 (+169.7)
     - +219.8 (+222.6)
     - +201.4 (+203.1)
     - +124.7 (+116.0)
     - +114.9 (+115.7)
     - +114.3 (+116.7)
   * - buffer read address
     - +187.7 (+117.3)
     - +206.4 (+116.8)
     - +183.3 (+116.3)
     - +184.0 (+111.6)
     - +125.9 (+120.4)
     - +214.8 (+118.1)
     - +137.3 (+118.3)
     - +159.5 (+108.2)
   * - buffer ``ce_in``
     - +215.7 (+176.0)
     - +219.2 (+174.5)
     - +287.7 (+144.2)
     - +190.1 (+180.1)
     - +161.0 (+144.8)
     - +250.4 (+151.4)
     - +189.1 (+152.5)
     - +216.6 (+202.7)
   * - bank gate enables
     - +163.6 (+127.1)
     - +166.3 (+126.0)
     - +161.4 (+95.7)
     - +115.3 (+104.3)
     - +101.7 (+83.6)
     - +168.0 (+89.7)
     - +121.0 (+91.6)
     - +163.0 (+133.7)
   * - ``pt_out``
     - +393.8 (+379.0)
     - +388.5 (+379.2)
     - +391.0 (+378.2)
     - +362.8 (+377.9)
     - +356.8 (+345.5)
     - +386.5 (+381.0)
     - +356.4 (+350.3)
     - +350.9 (+352.0)
   * - worst of the design
     - +124.6 (+16.0)
     - +123.9 (+85.9)
     - +81.7 (+17.6)
     - +115.3 (+45.8)
     - +30.6 (+13.6)
     - +112.4 (+50.2)
     - +97.4 (+86.2)
     - +94.3 (+84.6)

Each fix against its prediction
-------------------------------

Enable limit. The tree stage found 205 clock-gate enables over 40 ps at SS with wires estimated from placement, resized 164 drivers in place to the smallest size of their kind that met the limit and put a BUFx2 beside 41 enables whose drivers had no such size (``build/rev/flow/cts/enables.txt`` lists each). The timer refuses ``set_max_transition`` on pins (STA-0100), so the stage reads the slew of each enable itself, and ``repair_design`` then runs ahead of the setup repair, as planned. At the tree the egress path gained 88.9 ps alone, against the trace's 48 ps (33 in the inverter and 15 in the gate's setup time). At the first route the control's own setup repair had sized the inverter up as well (INVx5), so the path reached +143.3 ps there without the fix and +123.3 ps with it:

.. code-block:: text

   control
     2    9.7   31.3   18.9  990.8 ^ u_egress._04981_/Y (INVx5_ASAP7_75t_L)
                      -68.6 1138.8   library setup time
                       143.3   slack (MET)
   release 1.6
     2    9.4   35.1   20.8 1010.6 ^ u_egress._04981_/Y (INVx4_ASAP7_75t_L)
                      -69.3 1138.5   library setup time
                       123.3   slack (MET)

In the two earlier sets below the route stage did not catch the path, and the fix gained 23.5 and 40.9 ps there. With the fix the path kept +86.9 to +144.9 ps at the first route in all ten builds that had it, and without it +44.3 to +143.3 ps in the twelve that did not. The fix is kept because it sizes the enable at the tree, where the setup repair does not visit a path with this much slack, whatever the route stage does later.

Successor join. 32 of the 128 successor gates hung on another clock net than their list's head gate and were joined to it. The joined leaf nets read 41.8 to 79.6 ps of slew at SS with placement estimates, and each list's successor registers arrive within -1.1 to +0.9 ps of its head registers at FF (``build/rev/flow/cts/cts.log``). The chains into the list head registers went from 83 (102 cells) to 1 at the first route, against the 58 cells that the trace predicted. The fix is kept.

Memory lead. The rule took the lowest candidate with at least 25 ps of lead at SS over the mean arrival of the registers that launch into each gate's macros. All four buffer gates went to the root net through a buffer beside the gate. Column 1 went from 190 and 186 chains to 46 and 49, as the trace predicted, and the class fell from 533 to 428 cells. The same rule put 1,050 cells on ``pt_out`` alone, 601 more on the two pass-through classes together than the control, and the setup into the bank gates fell by 48 ps at the first route. On the two earlier netlists the same rule moved the class by -28 and +109 cells (below). The fix is taken out: ``FLOW_MEMORY_LEAD_FROM`` stays empty for release 1.6, and the setting remains in the flow to repeat this record.

Pass-through balance. Each leaf net's second-stage registers take a BUFx4 of their own, and a second where their mean early arrival at FF is still before the late arrival of ``pt_out``'s reference register and the second buffer keeps them within 40 ps of the clk_core mean at SS. ``pt_out`` took no delay cell at the first route with the fix, against 219 in the control, as predicted. ``pt_in`` rose from 1,341 to 2,145 cells alone and to 2,021 with the other two, the total rose by 1,136 and 745 cells, the flow's design area by 73 and 45 um2, and in the build with the other two the cell area would reach about 10,606 um2 against the goal of 10,600. The trace's figure of about 550 ps of setup at ``pt_out`` was not met either: the control itself keeps 393.8 ps. The fix is taken out: ``FLOW_PASSTHROUGH_BALANCE`` stays empty for release 1.6, and the setting remains in the flow.

The input side
--------------

Both pass-through classes are held to one reference register, the one nearest the clk_core mean at each corner, which the route stage picks again from the routed tree. Every bit of ``pt_in`` takes two to four delay cells in every build, and where the reference is clocked earlier ``pt_in`` needs more delay and ``pt_out`` less. Moving 576 second-stage registers or the root net's loads moves that pick, and the two classes together moved by up to 1,000 cells between builds of one netlist, more than any fix saved in its own class. No fix acts on that, and it stays an open item with the other input ports. Release 1.6's 4,585 delay cells are 58 fewer than the control's and 487 more than release 1.5's 4,098, against about 3,650 expected. Of the difference to release 1.5, 210 are at ``pt_in`` (1,433 against 1,223), 57 at ``pt_out`` (200 against 143) and 36 at the memories (516 against 480).

Two earlier sets
----------------

The same builds were made first on the netlist of release 1.5.1's RTL before ``rst_fab_n`` was taken at the pin (commit dc044ff, set A), and then on the revision's netlist with a false path on that crossing, which the sign-off's constrained check refused (commit 10c1620, set B). Each set's control and its builds of one fix alone, at the first route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Set A
     - Set B
     - Final netlist
   * - egress path, control and with the enable limit (ps)
     - +101.4, +124.9
     - +68.6, +109.5
     - +143.3, +133.1
   * - list head cells, control and with the join
     - 54, 0
     - 62, 0
     - 102, 1
   * - memory-input cells, control and with the memory lead
     - 370, 342
     - 372, 481
     - 533, 428
   * - ``pt_out`` cells, control and with the balance
     - 691, 0
     - 23, 0
     - 219, 0
   * - ``pt_in`` cells, control and with the balance
     - 1,176, 1,700
     - 1,646, 2,304
     - 1,341, 2,145
   * - all delay cells, control and the release's choice of fixes
     - 5,120, 4,194 (all four)
     - 4,634, 4,335 (three)
     - 4,643, 4,585 (two)

Set A with all four fixes went through a sign-off before its views were committed and with no record, which failed on those two alone and gave +146.8 ps of setup and 10,546.0 um2 of cell area. Set B with the three but the memory lead failed the sign-off's port skew at 69.5 ps against 55.6 ps, since the balance then added a second buffer without bound (the bound of 40 ps at SS came after it, commit 836effb), and its crossing of ``rst_fab_n`` had no bound.

Not run or not read
-------------------

* The successor registers' other hold paths, which the join moves by about 1 ps at FF, were not timed one by one.
* Shift mode and TT were not timed by ``scripts/revision_paths.tcl``.
* The slacks rest on the memories' typical-only timing model where a path touches a macro, and are estimates there.
* Why the memory lead moves ``pt_out`` and the balance moves ``pt_in`` as they do was not traced beyond the reference register.
