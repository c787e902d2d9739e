128-list derivative: first tree and the input wires
===================================================

From the first placement (run ``128-first-placement``) the derivative was taken through the clock tree, routing and fill by the flow of the low-power part (``make final GRADE=128``). The clock-tree stage holds the six memory clock gates off ``clk_core`` while the tree is built and then joins each to the net, at its nearest ungated leaf or up to five levels above, that clocks its macros nearest to 25 ps ahead of that leaf's registers. The cells of the hold repair were sorted by ``scripts/hold_cells.py`` on the final DEF.

Tree
----

The register count grew from 12,550 to 16,200 and the tree from 1,058 to 1,450 clock buffers. Insertion delay at SS is 318.2 ps at the worst register (312.6 ps in the low-power part), and the port registers of clk_core lie within 23.9 ps of their mean arrival of 277.7 ps, against the limit of 55.6 ps (first sign-off). With one more level below the root, the levels that the gates can join lie further apart in arrival, and the nearest to a 25 ps lead clocked the macros 34.7 to 46.1 ps ahead of their registers:

.. code-block:: text

   cts: u_buffers.g_bank\[0\].g_column\[0\].u_gate.u_cell joins clknet_0_clk_core, 4 above its leaf, macros 39.6 ps ahead of the registers
   cts: u_buffers.g_bank\[0\].g_column\[1\].u_gate.u_cell joins clknet_0_clk_core, 3 above its leaf, macros 46.1 ps ahead of the registers
   cts: u_next_table.u_write_gate.u_cell joins clknet_2_1__f_clk_core, 3 above its leaf, macros 34.7 ps ahead of the registers

The next level down would clock the bank macros 11.7 to 23.5 ps after their registers. The larger lead costs the paths into the macros (the read address keeps +180.8 ps routed against +195.4 ps in release 1.3) and takes delay cells off the memory inputs.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS, hold FF (flow, ps)
     - Cells of the hold repair
     - Of them, input port to register data
     - Of them, at memory inputs
     - Liberty check, worst figure
   * - 1: the flow of the low-power part (commit 21bc87f)
     - +98.9, +13.4
     - 5,426
     - 2,413
     - 249
     - FAIL, hold of ``ing_data[169]`` at SS 6.2 ps short
   * - 2: inputs over 40 um from their loads buffered at the pin (commit e80f7b8)
     - +110.5, +13.2
     - 5,168
     - 1,749
     - 250
     - PASS, all 60 figures within 0.8 ps
   * - low-power part, signed-off layout
     - +91.7, +12.7 (sign-off)
     - 4,129
     - 1,958
     - 462
     - PASS, worst 4.4 ps

Build 1 routed with no overflow and no router marker and passed the sign-off (29 checks), but failed the project's check of the timing model against the flat block:

.. code-block:: text

   SS     ingress in        hold  ing_data[169]          202.6     196.4     -6.2
   CHECK handoff_liberty: FAIL 1 of 60 figures not within 5 ps at SS TT FF

The pin of ``ing_data[169]`` is at x 64.7 um on the south edge, and its register and hold cell stand beside the macros that they write, at x 48.5, y 91 um, so the port drove a 17.4 fF wire alone. The timing model takes such a wire as a lumped load, which is the fault that the clock pins' buffers removed in release 1.0. In the low-power part the same kind of wire gave 4.4 ps, within the check; in the derivative the ingress registers sit higher, with the macro field. In build 2 each functional input whose farthest load lies over 40 um from its pin gets a BUFx4 beside the pin before repair (``PORT_WIRE_MAX_UM``, set for the derivative alone, so that the 64-list parts rebuild as released). 281 inputs took one, nearly all of them ``ing_data``, ``ing_be`` and ``pt_in``. The buffer and its wire also count toward the inputs' hold, and the input-port class fell by 664 cells.

Delay cells by class
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Low-power part
     - Build 1
     - Build 2
   * - input port to register data
     - 1,958
     - 2,413
     - 1,749
   * - register to scan input
     - 1,178
     - 1,650
     - 1,634
   * - logic to register data
     - 428
     - 756
     - 1,118
   * - logic to memory input
     - 462
     - 249
     - 250
   * - register to logic
     - 17
     - 274
     - 257
   * - others
     - 86
     - 84
     - 160
   * - total
     - 4,129
     - 5,426
     - 5,168

The scan class grows with the register count (1.29 times the flip-flops, 1.40 times the cells). In build 2 part of the input repair moved behind the new buffers, which count as logic, into the class of logic to register data. Register to logic is new: its chains run from the buffers' read registers (``g_data_register``, ``g_header_register``) into the egress logic. Its cause and the growth of logic to register data in build 1 were not traced further; neither is a target, and the total is reported against the low-power part's as the plan asks.
