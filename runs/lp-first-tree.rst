Low-power part: first tree, the memory clock taps and the control build
=======================================================================

From the placement with the one-cell reset bypass and the gates' regions (run ``lp-first-placement``), the part and its control build were taken through the clock tree, routing and fill by the flow of the 900 MHz part. Each layout below was timed at the tree at SS with the built tree and placement wires (``scripts/timing_paths.tcl`` with ``TREE=1``), the cells of its hold repair (delay cells, and a few buffers) were sorted by where their chains start and end with ``scripts/hold_cells.py`` on the final DEF, and its cell area is that of the final DEF without fill, taps and macros. The control build is the same sources without the memory clock gates; in it, as in release 1.1, each macro clock pin hangs on a copy of the nearest ungated leaf buffer.

How the gates join the tree
---------------------------

The tree builder would take each memory gate as a sink and clock its macros later than the registers at their pins by the gate and its buffer, about 115 ps (47.8 ps through the ICGx1 into the buffer and 67.9 ps through the BUFx12 into five macro pins and 110 um of wire at SS). The clock-tree stage (``flow/cts.tcl``) therefore takes the gates' clock pins off ``clk_core`` while the tree is built, and then tries each gate on the input net of the ungated leaf buffer nearest to it and on the nets above that leaf. The gate stays on the net whose mean clock arrival at its macro clock pins comes nearest to the mean arrival at the registers of that leaf, less a lead.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Taps of the four bank gates, next-pointer gates
     - Worst gate enable at the tree (ps)
     - Cells of the hold repair, of them at memory inputs
     - Cell area (um2)
     - Setup SS, hold FF (flow, ps)
   * - 1: balanced, up to 3 levels; synthesis without ``SYNTH_RESET_PIN_EARLY``
     - 2 levels above the leaf, macros 2.5 to 6.1 ps ahead; 2 levels, 19.4 and 20.6 ps ahead
     - +111.7
     - 6,062, 562
     - 7,851.5
     - +84.6, +10.1
   * - control of build 1
     - leaf-buffer copies
     - ``ce_in`` +234.1
     - 5,185, 949
     - 7,815.6
     - +112.4, +12.2
   * - 2: as 1, synthesis with ``SYNTH_RESET_PIN_EARLY``
     - 3 levels, the most tried, macros 16.0 to 23.1 ps late
     - not timed
     - 5,193, 1,086
     - 7,815.0
     - +95.1, +13.0
   * - control of build 2 (the control build of the records)
     - leaf-buffer copies
     - not timed
     - 5,526, 1,035
     - 7,813.9
     - +144.1, +13.1
   * - 3: lead 50 ps, up to 6 levels
     - 5 levels, on the tree's root net, 64.2 to 71.2 ps ahead; 3 levels, 31.5 and 33.6 ps ahead
     - not timed
     - 5,313, 97
     - 7,800.5
     - +104.6, +13.1
   * - 4: lead 25 ps, up to 6 levels (commit 0c649ed)
     - 4 levels, 15.7 to 24.4 ps ahead; 3 levels, 31.5 and 33.6 ps ahead
     - +135.8
     - 4,129, 462
     - 7,737.6
     - +87.4, +13.0

Builds 2 and 3 were trials of the flow that were not committed; build 1 is commit 25c817a, and build 4 is the flow of the signed-off layout.

Reading
-------

- **Rebuild spread (L1).** The control build came to 7,813.9 um2, 105 um2 above release 1.1 and 24 um2 above the part's goal of 7,790 um2, before any gate was added. Against release 1.1 it has 42 um2 more logic and 55 um2 more delay cells, from a fresh synthesis of the same RTL. Timing ``rst_core_n`` from the clock edge in synthesis left the control's area where it was (7,815.6 and 7,813.9 um2), so the layout had to find the room.
- **Balanced macros do not hold the memory class (L2).** The memory model asks 50 ps of hold at every input. With the macros clocked within a few ps of their registers the memory inputs took 562 delay cells in build 1 against its control's 949, but 1,086 against 1,035 in build 2, whose deeper tree left the macros 16 to 23 ps late within the three levels tried. Balance alone leaves the class to the spread of the tree.
- **A lead of 50 ps on the root net.** Build 3 took the memory inputs down to 97 delay cells, but the bank gates then joined the root net of the tree, whose wires to the macro field moved its branches. The pass-through stage-2 registers came 29 ps ahead of the register that the port budgets count from, and their outputs took 1,131 delay cells for hold (class "logic to output port"; none in the control build, 16 in build 1's control). The layout was 7,800.5 um2, still above the goal.
- **A lead of 25 ps.** Build 4 keeps the gates off the root net, four levels above the leaf, and the macros 16 to 24 ps ahead of their registers. The memory inputs take 462 delay cells, less than half the control's 1,035, no output class appears, and all cells of the hold repair come to 4,129 against the control's 5,526. The cell area is 7,737.6 um2, 52 um2 under the goal. Setup into the macros pays for the lead: at the tree the worst macro address keeps +93.6 ps and the worst ``ce_in`` +171.1 ps.
- **The gates' enables (L4).** At build 1's tree the worst bank gate enable (``u_scheduler.grant_q`` to bank 0's column-0 gate) kept +111.7 ps, where the control build's worst ``ce_in`` kept +234.1 ps: the enable loses 122 ps, against about 110 ps foreseen. The gate's clock arrives ahead of its macros by the gate and its buffer, and its enable setup is longer than ``ce_in``'s. At build 4's tree the same path keeps +135.8 ps, and the next-pointer write gate +163.7 ps. No enable needed the registered fallback.

Worst paths by class at the tree of build 4
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Worst path
   * - egress input to clock-gate enable
     - +58.3
     - ``egr_ready`` to the egress output gate
   * - egress input to register
     - +89.5
     - ``egr_ready`` to ``u_egress.count_q[2]``
   * - register to memory input (estimate)
     - +93.6
     - ``u_scheduler.grant_q[37]`` to a data macro's address
   * - ingress input to clock-gate enable
     - +114.7
     - ``ing_valid`` to the beat-0 gate
   * - register to egress output
     - +121.3
     - the reset synchronizer to ``egr_valid``
   * - register to clock-gate enable
     - +135.8
     - ``u_scheduler.grant_q[41]`` to bank 0's column-0 memory gate
   * - register to register
     - +137.9
     - ``u_completion.release_valid_q`` to ``u_allocator.used_q[8]``

Before hold repair the tree of build 4 had hold at -89.6 ps at SS (TNS -70.7 ns) and -55.3 ps at FF (TNS -45.0 ns), with setup at +93.9 ps; that of the control build (build 2's) had -106.2 ps (TNS -62.1 ns) and -68.5 ps (TNS -62.4 ns), with setup at +35.1 ps. Most of the hold to repair is at the input ports, whose minimum input delay is 0.
