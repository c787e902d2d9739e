128-list derivative: first synthesis
====================================

The derivative's sources are those of the low-power part with ``derivative/rtl.patch``, which sets ``NUM_LISTS`` to 128 in the top. They were synthesized at 1.111 ns by ``make synth GRADE=128`` on commit 21bc87f, with the list count read from the patched top (``synthesis: NUM_LISTS=128, clk_core 1111 ps``) and ``rst_core_n`` timed from the clock edge, as for the low-power part.

.. code-block:: text

   Note: [FLOW-040] 50666 cells, 16200 of them registers, area 15425.6; the clock of 1111 ps is met
         with 0 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   count_cells: PASS, SLVT is 1.7% of instances

The plan's trial at 128 lists gave 52,011 cells with 16,197 flip-flops, 23,131 of the cells in the list table. This netlist, from the RTL of releases 1.1 to 1.3, has 1,345 cells fewer and three registers more, two of which are those of CTRL.STRICT. The other differences were not traced. The estimate's latest path runs from the core reset synchronizer to ``ing_ready``, a port path that the list count does not change; its figure at the first placement is below.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - 128 lists
     - Low-power part (64 lists)
     - Flip-flops at 128
   * - list table
     - 22,033
     - 11,181
     - 6,400
   * - egress
     - 5,330
     - 5,332
     - 2,957
   * - entry table
     - 3,671
     - 3,428
     - 2,560
   * - scheduler
     - 3,052
     - 1,377
     - 397
   * - control
     - 2,223
     - 2,227
     - 1,035
   * - allocator
     - 2,053
     - 1,921
     - 275
   * - buffers
     - 1,937
     - 1,939
     - 650
   * - ingress
     - 1,844
     - 1,946
     - 700
   * - pass-through
     - 1,728
     - 1,728
     - 1,152
   * - completion
     - 1,555
     - 1,330
     - 28
   * - next table
     - 1,227
     - 624
     - 2
   * - top, fence epochs, reset synchronizer
     - 4,013
     - 2,944
     - 44
   * - all
     - 50,666
     - 35,977
     - 16,200

The list table and the scheduler double, as planned. The next table grows by the per-list tail selection in the append path. The synthesized cell count is 48% of the limits' ceiling of 106,000, and SLVT is 1.7% of the cells against the specification's 35%.

Outline
-------

The floorplan stage of this netlist, on a trial die of 209.79 by 162.00 um, reported:

.. code-block:: text

   floorplan: 48.0% of a 33188 um2 core, 51.5% once 16200 flops are swapped to scan
   floorplan: 52% needs a core of 32886 um2

A core of 3,829 sites by 589 rows is 206.766 by 159.03 um (1.30 to 1) and 32,882 um2. With 1.08 um to the die edge on every side the die is 208.926 by 161.19 um, 33,677 um2, inside the die goal of 33,000 to 34,200 um2. The floorplan then reported 52.0% with scan. The plan's estimate was a die of about 209.8 by 161.9 um for a netlist of 52,011 cells.
