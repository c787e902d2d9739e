First synthesis and the list count
==================================

The full RTL was synthesized at five values of ``NUM_LISTS`` with the committed synthesis script and constraints, and each netlist was then taken through the layout flow to a legal placement in the outline of the 128-list run (208 by 161 um). Counts are instances. The placed count holds taps and end caps, repair buffers and the scan flops, but no clock tree and no hold buffers, since the flow stops at detailed placement.

.. list-table::
   :header-rows: 1

   * - ``NUM_LISTS``
     - Synthesized cells
     - Flip-flops
     - List table
     - Placed, 208 by 161 um
     - Worst placed setup slack
   * - 64
     - 35,290
     - 12,547
     - 10,851
     - 43,287
     - met
   * - 80
     - not synthesized alone
     - 13,654
     - not counted
     - 47,013
     - met
   * - 96
     - 42,371
     - 14,501
     - 16,206
     - 51,254
     - met
   * - 112
     - 46,756
     - 15,349
     - 19,721
     - not placed
     - not placed
   * - 128
     - 52,011
     - 16,197
     - 23,131
     - 59,324
     - met (+129 ps on clk_core)
   * - 160
     - 57,075
     - 18,151
     - 26,546
     - not placed
     - not placed

The synthesized count fits about 20,450 cells plus 234 for each list. A list costs 169 cells in the list table (50 flip-flops, 5 clock gates, 84 logic cells and 29 buffers) and 28 in the scheduler. At 128 lists the netlist is 24% over the plan's estimate of 42,000 cells, and its 16,197 flip-flops are 25% over the estimate of 13,000. The egress queue (5,332 cells with 2,957 flip-flops for four 600-bit lines) and the top-level port buffers (about 3,000) are the largest items that the estimate did not carry.

Choice
------

The layout still has to add the clock tree and the hold buffers. The design review budgets them at about 8,300 instances: about 3,600 for hold in shift mode, about 4,000 for the 50 ps of hold at every macro input, and about 700 for the tree. With the outline set again for 52% at each count, the taps shrink with the core, and the final counts are expected near these:

.. list-table::
   :header-rows: 1

   * - ``NUM_LISTS``
     - Placed, outline at 52%
     - With tree and hold
   * - 64
     - 42,748 (measured)
     - about 51,000
   * - 80
     - about 46,500
     - about 54,800
   * - 96
     - about 50,900
     - about 59,200

``NUM_LISTS`` is set to 64, the count that comes nearest 50,000 placed instances. The layout of the first scan netlist at 64 lists sets the outline, 192.78 by 148.77 um (run ``lists-64``). The figure with tree and hold rests on the review's budget and is checked at the first clock tree. Hash collisions only add order, and throughput does not depend on the list count.

Not run
-------

Synthesis at 80 was done only inside the layout flow, so its cell count by unit was not recorded. Nothing past detailed placement was run at any count.
