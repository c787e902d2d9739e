Hold repair by class
====================

The layout of run ``clean-signoff`` (commit 869c1e9) met hold at FF by 4.7 ps with 7,864 delay cells, 15% of its 51,611 instances without fill. ``scripts/hold_cells.py`` sorts the delay cells of a final DEF by where their chain starts and what it ends on. The counts below are its output on the final DEF of each layout. A chain is one or more delay cells in series on one net.

Classes and causes
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Chains, cells (869c1e9)
     - Cause
   * - register to scan input
     - 4,196, 5,079
     - The chains were stitched by location after global placement, before the tree. 7,992 of the 12,505 scan joins linked flops on different leaves of the tree, and 4,196 of those needed delay in shift mode, where the leaves' skew meets a Q-to-SI path with no logic. None of the 4,513 joins within one leaf needed any.
   * - input port to register data
     - 930, 1,620
     - One chain for each input bit. The minimum input delay is 0 against the mean clock arrival of the port registers, so a register clocked at or after the mean needs delay for the hold uncertainty of 8 ps, the 5% derate on its clock path and its own hold time.
   * - logic to memory input
     - 594, 802
     - The memory model's hold of 50 ps at every input pin, at every corner. The memory clock pins hang on copies of the nearest leaf buffer, so they are clocked with the registers around them.
   * - logic or register to register data and other logic
     - 335, 349
     - Short paths between leaves at FF.
   * - others (output ports, scan input from its port, unloaded)
     - 40, 51
     - Few, and left alone.

Fixes
-----

The chains are now reordered in the tree stage (``flow/scan_reorder.tcl``). Each chain keeps its flops, its first and its last flop, so the balance of the chains and their ends at the ports stay as they were. Its flops are grouped by leaf, and the leaves follow each other in the order of their flops' mean place in the old chain, which keeps the chain's path across its slab. Leaf changes along the chains fell from 8,011 to 1,460.

The hold margin of the repairs after the tree and at global route went from 5 ps, and that of the repair on extracted wires from 3 ps, to 10 ps. The sign-off's notes report hold inside a block 4 to 6 ps worse in flat timing at the top than alone, so the block keeps that room.

The other classes were left as they are. The input class comes from the specification's minimum input delay and hold uncertainty, which are not eased. The memory class could shrink if the macros were clocked ahead of their registers, but that takes the same time from the write and address paths into the macros, whose timing rests on a typical-only model, and the plan keeps the macros on the register tree for that reason.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 869c1e9
     - chains reordered, margins 5 and 3 ps
     - chains reordered, margins 10 ps (e380559)
   * - delay cells
     - 7,864
     - 3,690
     - 4,629
   * - of them on scan inputs
     - 5,079
     - 678
     - 1,196
   * - of them at input ports
     - 1,620
     - 1,665
     - 1,886
   * - of them at memory inputs
     - 802
     - 780
     - 843
   * - endpoints repaired after the tree
     - 4,946
     - 2,369
     - 2,816
   * - instances without fill
     - 51,611
     - 47,448
     - 48,385
   * - hold at FF, flow's own timing (ps)
     - +4.2
     - +5.0
     - +11.6
   * - hold at FF, sign-off (ps)
     - +4.7
     - not run
     - +8.6
   * - setup at SS, sign-off (ps)
     - +107.9
     - not run
     - +90.7

The sign-off figures of the last column come from ``signoff run --only slack,clocks,electrical,parasitics,corners`` on the layout of commit e380559, in which every item passed. The middle column was a trial of the flow that was not committed, and the sign-off was not run on it. The instance count moved down with the delay cells and stays near the 50,000 of the size estimate.
