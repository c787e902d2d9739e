Release 1.6: the four tree-stage fixes against the control
==========================================================

Release 1.6 synthesizes release 1.5.1's RTL, with ``STATUS.FULL_SEEN`` in it, once into ``build/rev/synth``: 50,921 cells, 16,201 of them registers, byte for byte the netlist that release 1.5.1 synthesizes for its equivalence check. The netlist is laid out in release 1.4's outline and pins with release 1.5's 50 spare clusters. The four causes traced on release 1.5 (run ``spares-trace``) each get a setting of the tree stage (``flow/cts.tcl``), empty for every earlier part. The control build (``GRADE=rev-control``) takes the same netlist through the same flow with the four settings off, and each fix was also built alone and in combination on it, each in a folder of its own:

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

These ran with the tree stage of commit 836effb at 8 threads. Delay cells were counted by ``scripts/hold_cells.py --detail`` on the tree stage's DEF and on the final DEF, which holds the cells of the first route. Setup paths were timed by ``scripts/revision_paths.tcl`` at SS with OCV, with wires estimated from placement at the tree and extracted from the route stage's database. A chain that reaches the macros of two gates counts at each. The flow's extraction and reference register are its own, so its slacks differ from the sign-off's by a few ps. Release 1.6 keeps the enable limit, the successor join and the pass-through balance: ``make final GRADE=rev`` gave the final DEF of the three-fix build byte for byte (commit 6375260).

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
     - Enable and join
     - Three, release 1.6
     - All four
   * - all delay cells
     - 5,120
     - 5,168
     - 4,967
     - 4,403
     - 4,370
     - 4,890
     - 4,337
     - 4,865
   * - into list head registers
     - 54
     - 58
     - 0
     - 55
     - 58
     - 0
     - 0
     - 0
   * - logic to memory input
     - 359 (370)
     - 372 (384)
     - 392 (403)
     - 342 (342)
     - 373 (384)
     - 386 (398)
     - 380 (392)
     - 339 (339)
   * - at bank 0, columns 0 and 1
     - 289 (300), 44
     - 291 (303), 55
     - 289 (300), 73
     - 205, 82
     - 289 (300), 55
     - 292 (304), 65
     - 293 (305), 58
     - 205, 81
   * - at bank 1, columns 0 and 1
     - 290 (301), 24
     - 292 (304), 23
     - 290 (301), 28
     - 206, 67
     - 290 (301), 27
     - 292 (304), 26
     - 292 (304), 26
     - 206, 64
   * - at ``pt_out``
     - 440 (691)
     - 430 (694)
     - 0
     - 10
     - 0
     - 0
     - 0
     - 0
   * - from ``pt_in``
     - 576 (1,176)
     - 576 (1,183)
     - 576 (1,617)
     - 576 (1,273)
     - 576 (1,181)
     - 576 (1,594)
     - 576 (1,186)
     - 576 (1,636)
   * - flow's design area, macros included (um2)
     - 18,192
     - 18,194
     - 18,182
     - 18,143
     - 18,150
     - 18,178
     - 18,155
     - 18,188

At the tree stage the totals were 3,133 (control), 3,138, 3,112, 3,057, 3,138, 3,115, 3,121 (three) and 3,034. The list head class fell from 2 chains to 0 with the join, ``pt_out`` had no chain in any build, and the memory lead took the class from 360 to 289 cells, column 0 from 300 and 301 to 204 and 206 cells and column 1 from 44 and 14 to 74 and 23.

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
     - Enable and join
     - Three, release 1.6
     - All four
   * - ``egr_ready`` into the egress output gate's enable
     - +101.4 (+63.3)
     - +124.9 (+107.6)
     - +96.1 (+63.2)
     - +101.1 (+62.6)
     - +100.7 (+64.8)
     - +125.1 (+104.0)
     - +138.8 (+107.7)
     - +144.4 (+113.0)
   * - ``egr_ready`` to ``u_egress.count_q[2]``
     - +157.3 (+115.9)
     - +130.9 (+116.2)
     - +134.0 (+116.0)
     - +142.9 (+119.1)
     - +153.3 (+114.8)
     - +132.9 (+112.8)
     - +152.3 (+115.6)
     - +146.6 (+117.0)
   * - ``g_counter[3].count_q[1]`` to ``count_q[31]``
     - +124.8 (+128.2)
     - +128.5 (+120.0)
     - +125.5 (+128.8)
     - +190.9 (+184.4)
     - +125.9 (+127.4)
     - +203.6 (+196.2)
     - +240.7 (+234.6)
     - +214.6 (+166.7)
   * - buffer read address
     - +151.1 (+112.1)
     - +176.5 (+120.7)
     - +172.9 (+125.5)
     - +143.0 (+141.4)
     - +176.0 (+114.8)
     - +169.1 (+135.0)
     - +182.8 (+167.4)
     - +223.9 (+178.3)
   * - buffer ``ce_in``
     - +247.5 (+253.0)
     - +213.2 (+174.3)
     - +252.0 (+251.2)
     - +221.5 (+223.6)
     - +254.4 (+248.0)
     - +238.1 (+209.4)
     - +226.2 (+194.1)
     - +234.0 (+185.1)
   * - bank gate enables
     - +126.3 (+140.6)
     - +147.8 (+129.9)
     - +134.1 (+135.9)
     - +129.1 (+126.4)
     - +130.3 (+135.6)
     - +190.6 (+154.5)
     - +172.7 (+138.7)
     - +171.9 (+202.4)
   * - ``pt_out``
     - +371.0 (+359.8)
     - +362.4 (+357.2)
     - +379.6 (+356.8)
     - +370.7 (+369.0)
     - +351.0 (+335.2)
     - +366.2 (+367.8)
     - +358.8 (+330.5)
     - +349.8 (+335.9)
   * - worst of the design
     - +101.4
     - +119.6
     - +96.1
     - +101.1
     - +99.5
     - +125.1
     - +138.2
     - +131.0

Each fix against its prediction
-------------------------------

Enable limit. The tree stage found 203 clock-gate enables over 40 ps at SS with wires estimated from placement, resized 168 drivers in place to the smallest size of their kind that met the limit and put a BUFx2 beside 35 enables whose drivers had no such size (``build/rev/flow/cts/enables.txt`` lists each). The timer refuses ``set_max_transition`` on pins (STA-0100), so the stage reads the slew of each enable itself, and ``repair_design`` then runs ahead of the setup repair, as planned. On the egress output gate at the first route:

.. code-block:: text

   control
     2    1.2   17.6   25.5  980.8 v u_egress._04981_/Y (AO21x1_ASAP7_75t_SL)
     2    9.5  118.4   57.4 1038.2 ^ u_egress._04983_/Y (INVx1_ASAP7_75t_L)
                      -81.6 1143.9   library setup time
                       101.4   slack (MET)
   release 1.6
     2    3.4   24.0   35.3  998.2 v u_egress._04981_/Y (AO21x2_ASAP7_75t_SL)
     2    9.1   29.6   18.7 1016.9 ^ u_egress._04983_/Y (INVx5_ASAP7_75t_L)
                      -66.2 1159.8   library setup time
                       138.8   slack (MET)

The inverter gave 38.7 ps and the gate's setup time 15.4 ps, and the AO21 that drives the larger inverter cost 9.8 ps, against the trace's 33, 15 and 9 ps. The path gained 44.3 ps at the tree and 23.5 ps at the first route alone, and 37.4 ps in release 1.6. The fix is kept.

Successor join. 34 of the 128 successor gates hung on another clock net than their list's head gate and were joined to it. The joined leaf nets read 37.4 to 76.6 ps of slew at SS with placement estimates, and each list's successor registers arrive within -0.8 to +1.7 ps of its head registers at FF (``build/rev/flow/cts/cts.log``). The chains into the list head registers went from 54 to 0 at the first route, against the 58 cells that the trace predicted. The fix is kept.

Pass-through balance. The second stage's registers sat on 31 leaf nets at 151.5 to 161.3 ps early at FF, against 177.3 ps late at the output budget's reference register (``u_egress.g_slot[2].data_q[160]``). Each leaf net's registers took a BUFx4 of their own, which brought them to 166.9 to 175.9 ps. A second buffer would have taken each net past 40 ps over the clk_core mean at SS, so none was kept. ``pt_out`` took no delay cell at the first route, alone and with the others, against 691 in the control, and kept over 350 ps of setup. The trace's figure of about 550 ps was not met: the control itself keeps 371.0 ps. The fix is kept.

Memory lead. The rule took the lowest candidate with at least 25 ps of lead at SS over the mean arrival of the registers that launch into each gate's macros. Column 0 of each bank went to the root net through a buffer beside its gate, at 42.1 and 47.0 ps of lead (17.7 and 19.5 ps at FF), where the control's rule had left it 16.4 and 9.2 ps ahead of its leaf's registers. Column 1 kept the net that the control gave it. The trace predicted column 1 back near release 1.4's 22 chains. In this netlist's control column 1 was not behind (44 and 24 chains) and column 0 was (300 and 301 cells). With the fix column 0 fell to 205 and 206 and column 1 rose to 82 and 67 on the same net, for a cause that was not found. The class fell by 28 cells alone and by 53 with the other three. The fix does not give its prediction and is taken out: ``FLOW_MEMORY_LEAD_FROM`` stays empty for release 1.6, and the setting remains in the flow to repeat this record.

The input side
--------------

Both pass-through classes are held to one reference register, the one nearest the clk_core mean at each corner, which the route stage picks again from the routed tree. Every bit of ``pt_in`` takes two or three delay cells in every build, and where the reference is clocked earlier ``pt_in`` needs more delay and ``pt_out`` less. On this netlist the successor join, alone and with the enable limit, put 441 and 418 more cells on ``pt_in``, and the pass-through balance with the other two did not (1,186). No fix acts on that spread, and it stays an open item with the other input ports. Release 1.6's 4,337 delay cells are 783 fewer than the control's and 239 more than release 1.5's 4,098, against about 3,650 expected. ``pt_out`` and the list head registers took none, against 143 and 58 in release 1.5. The memory inputs took 392 cells against 480, the input ports 1,811 against 1,716, and the scan inputs 1,528 against 1,501.

Other netlists
--------------

Before the revision kept release 1.5.1's RTL, it was built on the netlist of a patch that took ``rst_fab_n`` into ``clk_core`` at the pin (run ``rev-signoff``, section Fabric reset), twice: with a false path on that crossing (commit 10c1620, set B) and with a bound after the pin's budget (commit 20cbca6, set C). The sign-off refused both constraints, and the patch was withdrawn. An earlier set on this netlist (commit dc044ff) had the pass-through balance without its bound at SS. Each set's control and its builds of one fix alone, at the first route:

.. list-table::
   :header-rows: 1

   * - Figure
     - This netlist, balance without bound
     - Set B
     - Set C
     - This netlist, release 1.6
   * - egress path, control and with the enable limit (ps)
     - +101.4, +124.9
     - +68.6, +109.5
     - +143.3, +133.1
     - +101.4, +124.9
   * - list head cells, control and with the join
     - 54, 0
     - 62, 0
     - 102, 1
     - 54, 0
   * - memory-input cells, control and with the memory lead
     - 370, 342
     - 372, 481
     - 533, 428
     - 370, 342
   * - ``pt_out`` cells, control and with the balance
     - 691, 0
     - 23, 0
     - 219, 0
     - 691, 0
   * - ``pt_in`` cells, control and with the balance
     - 1,176, 1,700
     - 1,646, 2,304
     - 1,341, 2,145
     - 1,176, 1,181

On set C the route stage's own setup repair sized the control's inverter to INVx5 and the path reached +143.3 ps without the enable limit. The enable limit and the successor join gave their class's result on every netlist. The memory lead moved its class by -28, +109 and -105 cells. The pass-through balance always took ``pt_out`` to 0, and on the other netlists ``pt_in`` rose by 520 to 800 cells with it alone; its bound of 40 ps at SS came after set B failed the sign-off's port skew at 69.5 ps.

Not run or not read
-------------------

* The successor registers' other hold paths, which the join moves by about 1 ps at FF, were not timed one by one.
* Shift mode and TT were not timed by ``scripts/revision_paths.tcl``.
* The slacks rest on the memories' typical-only timing model where a path touches a macro, and are estimates there.
* Why the memory lead moves column 1, and why ``pt_in`` moves with the successor join and the balance on some netlists and not on others, was not traced beyond the reference register.
