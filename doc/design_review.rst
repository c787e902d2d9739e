Oaken-HA design review
======================

The plan was reviewed before design work by reading it against the requirements, working concrete cases through it, and recomputing its budgets. A second reading later added the cases S1 to S3, and a reading of the first sign-off's records added T1 to T3. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Relaxed writes of one ID all land on one list. Grant at E4, issue update at E5, next pointer back at E6, ready at E7, grant at E8: one line in 4.44 ns, 14.4 GB/s against 28.8, and throughput would depend on hash collisions.
     - high
     - Each list row keeps the head's successor. A grant promotes it and reads the next successor at the same edge as the data read, and the ready bit after a grant is computed from the successor. One list is granted every second cycle.
     - ``test=single_id`` (both rates at least 28.8 GB/s), the list-table pipeline model.
   * - R2
     - A list holds A then strong B. The ready bit, registered before the issue update, shows the list ready at E4 and E5 with head A, so A is granted twice, or B issues with A outstanding, and the next fence deadlocks.
     - high
     - The ready bit registered in the cycle after a grant is taken from the successor, never from the stale head.
     - ``test=ordering`` (back-to-back writes to one list with a strong successor), the pipeline model (no double issue, no strong issue with writes outstanding, no deadlock).
   * - R3
     - The lowest-free allocator puts every entry in bank 0. A fence release wakes three lists, and with a grant every cycle the reads meet writes and wait 1, 2 and 3 cycles, overrunning the one-cycle read hold.
     - high
     - At most one grant every second cycle, so a read waits at most once. The allocator prefers the bank opposite its last allocation. The credit loop with that wait is 7 cycles, so egress holds four lines.
     - ``test=fences`` (a release that wakes many lists with data and header checked on every beat), the pipeline model (bank stall included).
   * - R4
     - With a three-flop synchronizer on ``rst_fab_n``, the AHB logic stays in reset for 3 to 4 edges after the pin rises while ``ahb_hreadyout`` is high, so a write in the first cycle completes OKAY and is lost.
     - high
     - ``rst_fab_n`` is deasserted synchronously, as HRESETn, and resets the ``clk_fab`` logic directly. Its ``clk_core`` copy is synchronized.
     - ``test=fab_reset`` (AHB write and read in the first cycle after the reset, the reset in each cycle of a bridge transfer), ``test=reset_random``.
   * - R5
     - After a reset of the core alone the port's pending beat 1 is taken as a new beat 0 and shifts every later line. A partly sent egress line never finishes, and a stale completion releases a strong write early.
     - high
     - A beat with ``ing_last`` set that does not follow a beat 0 is dropped. The fabric side shares ``rst_core_n``, discards a partial line and returns no completion for writes issued before the reset.
     - ``test=core_reset`` (the reset at each beat position of ingress and egress, a beat offered throughout and taken in the first cycle that ``ing_ready`` allows after it).
   * - R6
     - The east core, bounded at x 184 by the macro field's height, is packed to 74 to 85% while other regions sit at 15 to 30%.
     - medium
     - The east core runs the full height and takes the east strip, x 124 to 196, about 47% full, with pass-through stage 2 along its east edge.
     - The first placement's run record (fill by region, congestion), the placed-design check in CI.
   * - R7
     - Shift-mode hold buffers, the 50 ps hold at every macro input and the clock tree exceed the 8,000 instances allowed between synthesis and placement.
     - medium
     - Placement additions are budgeted at 8,000 to 15,000, and ``NUM_LISTS`` is set from the first placed count.
     - The first synthesis and placement run records (counts by kind).
   * - R8
     - ``clk_fab`` has about 100 flip-flops against about 860 for each ``clk_core`` chain, and chains may not mix clocks, so chain 15 cannot be balanced.
     - medium
     - The 5% balance applies to chains 0 to 14. Chain 15 holds every ``clk_fab`` flip-flop.
     - The placed-design check in CI.
   * - R9
     - The specification's synthesis ceiling of 100,000 cells, with the size check's factor of 1.5, allows 150,000 cells.
     - medium
     - No change. The ceiling catches a runaway synthesis. The size target of about 50,000 placed instances is held by the project's own placed count.
     - The placed instance count in the README's targets table.
   * - S1
     - One list is idle. Relaxed D and strong F of one ID arrive back to back, D granted at E4. The ready bit registered at E5 is computed from F while the outstanding count rises only at E5, so F is granted at E6 before D completes.
     - high
     - In the cycle after a grant the write being granted counts as outstanding, so a strong successor is not ready.
     - ``test=ordering`` (D's completion held back for up to 600 cycles, and F strong by a clear relaxed bit and by a flag window), the pipeline model with and without the bypass.
   * - S2
     - After an odd number of AHB accesses request and acknowledge are both 1. ``rst_fab_n`` clears the request at a ``clk_fab`` edge, and a two-flop request synchronizer shows the change one ``clk_core`` edge before the core half of the bridge is reset, so a false register write executes.
     - high
     - The request synchronizer has four flip-flops, two more than the ``clk_core`` copy of ``rst_fab_n``, and that copy clears the request chain and the acknowledge. The acknowledge path into ``clk_fab`` is built the same way.
     - ``test=fab_reset`` (the reset in each cycle of a transfer at four phases and at eight phases of ``clk_core``, after an odd and an even number of transfers, with a write-1-to-clear that a replayed write would repeat).
   * - S3
     - A device sends data D, then flag F in a flag window. D is accepted, then ``rst_core_n`` alone erases D and the windows. The port goes on with F, which is accepted as relaxed and issued, so the host sees the flag without its data.
     - high
     - ``CTRL.ACCEPT_EN`` resets to 0. Software sets it only after the port's traffic is aborted, earlier writes have drained and the windows are programmed again.
     - ``test=core_reset`` (the port keeps offering flag writes after the reset, and nothing is accepted until ``ACCEPT_EN`` is set).
   * - T1
     - The gate simulation of the synthesized netlist ran ``test=random`` seed 9 from one random start state past the bench's 60 us watchdog, while other starts passed. A hang that only a random start shows points at state that reset does not clear.
     - high
     - The cause was the bench. The clocks had no start value, so a clock that started high fell at time 0, the falling-edge drivers ran once more and every later stimulus shifted: four run lengths from 44,108 to 54,572 cycles by the clocks' start values, in the RTL and both netlists alike. The clocks now start at 0, and every run checks that its drivers wake once for each clock fall. No register of the design was at fault. The registers without reset are listed in the plan with the reason each is safe.
     - Every bench run (the driver check fails 39 of 51 starts without the fix), 51 random starts on the RTL and the synthesized netlist and 21 on the final netlist with one run length each.
   * - T2
     - From a random start state the synchronized core reset can read high for the first edges, so the RTL's assertions, disabled only while that reset is low, fire on state that no reset has set.
     - medium
     - Each assertion holds only from the edge after the reset was first seen low. The guard stands with the assertions in a simulation-only block, and the synthesized netlist is unchanged.
     - ``make bench-random-start`` (the 12 bench runs from four random starts, assertions on) and its case, which takes the guard off a copy of the RTL and sees the assertions fire.
   * - T3
     - The skew at the port registers was judged twice: by the sign-off's clocks check (35.6 ps) and by the project's own script from another extraction (53.6 ps against 55.6 ps). Two judges of one figure that disagree are not a sign-off.
     - medium
     - The project's script no longer judges port skew. It checks that a clock reaches every register clock pin in each mode and corner and reports the insertion delay.
     - ``check-clock-tree`` and its case, the sign-off's clocks check.

Review of CTRL.STRICT (release 1.1)
-----------------------------------

Release 1.1 was reviewed after it had landed, from the requirements and the interface's ordering rules alone (sections Ordering, Fences and Registers), by working concrete cases through them. No fault was found when ``STRICT`` changes between the two beats of a line, when it is set while relaxed writes of a list are held or cleared while writes that it made strong are held, when it meets a flag window or a fence, for a strong write to an idle list, for a device's flag behind its data, or when a completion and a strong append meet on one list. A duplicated Registers heading came from the excerpt given for the review and is not in the interface. Rows C1, C7 and C9 were already answered by sections of the interface that the review did not have.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - AHB writes ``CTRL`` with 0x7, and ``rst_core_n`` or ``rst_fab_n`` alone falls while the write crosses the bridge. The ordering rules do not say whether the write lands, what the bus sees, how long each reset must be, or which registers survive.
     - none (high as first read)
     - No change. Sections Minimum reset lengths and Reset behaviour give each reset's length (``rst_core_n`` 4 ``clk_fab`` periods), ERROR while the ``clk_fab`` copy of ``rst_core_n`` is low or when it falls during a transfer, the first transfer taken after each reset, and that a write already in the core when ``rst_fab_n`` falls takes effect with its own address and data. Section Registers resets every register by ``rst_core_n`` only, so ``STRICT`` and the windows keep their values through ``rst_fab_n``.
     - ``test=core_reset`` (``rst_core_n`` at its minimum in each of 7 cycles of a bridge write at 3 phases, and transfers during the reset), ``test=fab_reset`` (``rst_fab_n`` in each cycle of a bridge transfer at 4 phases, and a write and read in the first cycle after it), ``test=strict`` (``CTRL`` read after each reset). The bridge write in these runs is to a window register. A ``CTRL`` write abandoned by ``rst_fab_n`` is not tested with ``STRICT``.
   * - C2
     - Write W0 is issued in entry 5 and ``rst_core_n`` falls. After the reset D is issued in entry 5, and a strong write F of D's list follows. A late completion of W0 is taken as D's, and F leaves before D is observed.
     - low (high as first read)
     - The case needs a fabric that returns a completion for a write issued before the reset, which the integration notes (section A reset of the core alone) forbid. Section Completion port listed such a completion among those dropped. It now says that the completion is dropped only until its tag is issued again and that the fabric must return none. The block cannot tell it from a genuine completion, as rule 10 of the plan's section Rules settled by model checking states.
     - ``test=core_reset`` (after each reset, completions for up to six tags that were outstanding at the reset are sent before any write is issued, then ``DROPPED`` and ``STATUS`` are read). A completion whose tag has been issued again is not covered by a test.
   * - C3
     - A ``CTRL`` write changes ``STRICT`` together with ``ACCEPT_EN`` or ``ISSUE_EN`` while writes arrive. The ordering rules do not say when the change takes effect, whether a read returns it, or whether the fields change together.
     - low (medium as first read)
     - Section AHB-Lite slave already gave all but the last point. It says that a write takes effect before its OKAY, which comes 8 ``clk_fab`` cycles after the address phase, and that it applies to every later beat 0. A sentence now adds that all fields of a register change at one ``clk_core`` edge.
     - ``test=strict`` (``CTRL`` read back after eight writes that set and clear bit 2, ``STRICT`` flipped between the beats of a line 8 times, 60 ``CTRL`` writes in traffic against the reference model), and the check in every run that an OKAY transfer takes 8 ``clk_fab`` edges. The change at one edge is not covered by a test.
   * - C4
     - With ``STRICT`` at 1 every write is strong, so one requester ID sends one line per completion round trip instead of one every two cycles, and many IDs keep the rate only with enough lists waiting. The interface gave the rates with no condition and did not say whether a strong write waits before or after its grant.
     - medium
     - No change to the design. A strong write waits for completions, as a write with ``ing_ro`` 0 always did, and the specification's rate is measured on its workload. Section Throughput and latency now gives the rates for relaxed writes, and says that a strong write waits before its grant, that other lists are granted meanwhile, and that a list of strong writes has at most one write issued and not completed.
     - ``test=single_id`` (the rates of one ID, relaxed), ``test=workload`` (48 IDs with strong writes). The rates with ``STRICT`` at 1 are not covered by a test.
   * - C5
     - An enabled flag window from line address 0 to the last line also makes every write strong, and no document names the requirement that ``STRICT`` serves.
     - medium
     - No change to the design. Such a window takes one of the eight flag windows, and ``STRICT`` leaves all eight to flag addresses. The ordering models take each write's strong bit as an input, so ``STRICT`` adds no modelled rule. The plan's section Function now names ``STRICT`` beside the relaxed bit and the flag windows. The requirements name no need for ``STRICT``, and that stays open.
     - ``test=strict`` (relaxed writes outside every window held in 12 lists with ``STRICT`` at 1 and let go with it at 0). The open points are not covered.
   * - C6
     - Software written for release 1.0 writes ``CTRL`` with 0xFFFF_FFFF, which release 1.0 took as 0x3 and release 1.1 takes as 0x7, so every write becomes strong.
     - low
     - Section Registers now says that bits the table does not name read 0, are ignored on write and must be written 0, and names the effect of setting ``CTRL`` bit 2 from such software.
     - ``test=strict`` (0xFFFF_FFFF and 0xFFFF_FFFB written to ``CTRL`` and read back), ``test=registers`` (five patterns, all ones among them, written to ``CTRL`` and the 40 window registers and read back). The rule for software is not covered by a test.
   * - C7
     - Software sets ``STRICT`` while relaxed writes are held and has no way to see which earlier writes a later write is ordered after, other than ``STATUS.EMPTY``.
     - none (low as first read)
     - No change. The strong write rule in section Ordering counts every earlier write of the list, whatever its class, and section AHB-Lite slave applies a finished register write to every later beat 0, so no drain is needed for the order within a list.
     - ``test=strict`` (two writes in each of 6 lists issued with ``STRICT`` at 0 and their completions held, then relaxed writes with ``STRICT`` at 1 held until both completions, in two rounds).
   * - C8
     - Moving a flag window in traffic takes up to five register writes, and a flag write accepted between them can fall outside every window and leave as relaxed. This holds in release 1.0 too.
     - low
     - Section Registers now says that each window register is written by its own transfer, and that software sets ``STRICT`` or clears ``ACCEPT_EN`` while it rewrites a window in traffic.
     - Not covered by a test. ``test=strict`` checks that writes outside every window are strong with ``STRICT`` at 1.
   * - C9
     - The ordering rules do not say when a completion is dropped.
     - none (low as first read)
     - No change. Section Completion port drops and counts a completion whose tag is not issued and uncompleted, and takes every other completion as that of its line.
     - ``test=registers`` (two completions for tags not in use, then ``DROPPED`` and ``STATUS`` read), ``test=core_reset`` (as in C2).

Review of the 1 GHz grade (release 1.2)
---------------------------------------

The plan's section on the 1 GHz grade and the grade's limits were read against the requirements and the layout of the 900 MHz part before the grade was built. Rows G1 to G3 are its findings. The macros' own minimum period of 0.157 ns does not bind at 1.0 ns, and the crossings' bound of one clk_core period falls from 1.111 ns to 1.0 ns with the period in the same constraint files.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - On the layout of the 900 MHz part ``egr_ready`` takes 414 ps to the enable of the egress output gate, and at 1.0 ns a 555 ps input delay with 33 ps of uncertainty leaves 412 ps, so the path fails by 2 ps. The plan's known limits named only the ingress gate. ``cpl_ready``, driven from the core reset synchronizer, uses all of its 357 ps.
     - medium
     - Both paths joined the known limits, with the levers of the ingress gate. The grade was synthesized at 1.0 ns and laid out again, and no lever beyond the flow of the 900 MHz part was needed: on the signed-off layout ``egr_ready`` to the egress output gate keeps +81.7 ps, ``ing_valid`` to the beat-1 gate +67.8 ps and the reset synchronizer to ``cpl_ready`` +126.6 ps at SS.
     - The first placement's record, with the worst paths by class, and the sign-off's record with the same classes on the final layout (runs ``1ghz-first-placement`` and ``1ghz-signoff``), and the sign-off's slack check.
   * - G2
     - The bench holds the single-ID run to 28.8 GB/s, and no goal read its figures. A timing change that stalls one cycle on an append to a busy list would give 30.1 GB/s for one ID at 1 GHz and still pass.
     - medium
     - The grade's limits hold ``bench_single_id_accept_gbps`` and ``bench_single_id_issue_gbps`` to at least 32.0 GB/s, beside the workload's rates.
     - The sign-off's goals check on ``test=single_id`` and ``test=workload`` at 1.0 ns (32.000 GB/s each).
   * - G3
     - Registering the macro outputs ahead of the bank select makes accept-to-issue 9 cycles, which fails ``test=latency`` on every write. A second stage between grant and egress makes the credit loop 9 cycles, which four line credits cannot cover at one grant every two cycles (28.4 GB/s).
     - medium
     - An RTL change for the grade keeps accept-to-issue at exactly 8 cycles and the credit loop at its length. The grade's one RTL change builds the test bypass of the reset synchronizers as one cell and adds no stage.
     - ``test=latency`` and ``test=workload`` on the grade's RTL and final netlist (the sign-off's bench and gate-level checks and ``check-bench-latency``).

Review of the low-power part (release 1.3)
------------------------------------------

The plan's section on the low-power part, its locked limits and the released design were read against the requirements before the part was built. The gating of each bank by its chip enable was worked through reads, writes, the held read after a stall, the 1R1W macro's fill lane, reset, a random start state and scan shift, and found sound. The power split was recomputed from release 1.1's sign-off (41.5 + 2.7 + 22 x 2.42 mW gives 97.4 of the 97.7 mW in the memories; ``scripts/power_groups.py`` gives 53.27 mW on the 22 clock pins from their activity). Rows L1 to L4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Release 1.1 has 7,708.81 um2 of cells, the 1.0.1 layout with a six-cell ECO, and a goal at that figure left 0.19 um2 for a layout built again. Four ICGx1 cells alone take 1.05 um2, and a rebuild moves the area by more than that: the 1.2 rebuild came to 7,805 um2, and the control build of this part to 7,813.9 um2, 24 um2 above the goal of 7,790 before any gate was added.
     - high
     - The goal is 7,790 um2, 1% above release 1.1. The control build, the part's sources without the gates through the same flow, separates the rebuild's spread from the gates' effect, and the leaf-buffer copies that drove the macro clock pins are gone. The layout closes the goal by clocking the memories 25 ps ahead of the registers around them, which takes most of the delay cells off the memory inputs.
     - The control build's figures and each layout's area in the clock-tree record (run ``lp-first-tree``), and the sign-off's goals check (run ``lp-signoff``).
   * - L2
     - Two builds of the 1.0.1 flow gave 4,629 and 4,662 delay cells, and only 843 are at memory inputs, so a cap of 4,662 on all of them could fail with the memory class unchanged or pass with it grown. A gate and its buffer add about 40 ps of clock path that the registers do not share, and 5% OCV takes about 4 ps from the +7.6 ps of hold at FF at a data macro's write-data pin.
     - medium
     - The memory-input class, sorted by the project's own delay-cell classes (``scripts/hold_cells.py``), must not grow against the control build, and the total is reported beside it. A build with the macros clocked within 6 ps of their registers gave 562 cells at the memory inputs against its control's 949, and one with them 16 to 23 ps late gave 1,086 against 1,035, so the class was not held by balance alone. With the macros clocked 25 ps ahead it has 462 cells against the control's 1,035.
     - The delay-cell classes of the control build and of each low-power layout (run ``lp-first-tree``), and those of the signed-off layout (run ``lp-signoff``).
   * - L3
     - With exact enables each bank is clocked on 2 of 4 edges, which saves 24.2 mW on the buffers and 2.4 mW on the 1R1W macro (85.6 mW). A registered grant that opens both banks clocks each on 3 of 4 edges, saves 14.5 mW and gives 97.7 mW, above the goal of 95 mW.
     - medium
     - The enables are exact: each bank's gates take that bank's chip enable (a write to the bank, a read of it, or the held read after a stall), and the 1R1W macro's gates its write and read enables. The combinational enable met timing at the first tree, so the registered fallback was not needed. Assertions in the patched RTL check that no macro is accessed with its clock gated, and fail on a gate that misses the held read (``check-memory-gates-case``).
     - The sign-off's power figure against the goal, the bench on the patched RTL and the final netlist with the assertions on, and the memory clock edges per clk_core edge in the power record (run ``lp-signoff``).
   * - L4
     - The wrapper's ICGx1 has a max_capacitance of 46 fF, and ten clock pins are about 250 fF before wire; at 46 fF its rise transition at SS is already 653 ps against the memory tables' 227 ps. A bank's macros stand in two columns, with the other bank's column between them.
     - medium
     - One gate per bank per column, kept in a region beside the middle of its five clock pins, followed by a BUFx12 for about 125 fF. The clock-tree stage joins each gate to the register tree at the level that clocks its macros 25 ps ahead of the nearest registers. The enable's loss was measured at the first tree: the worst gate enable kept +111.7 ps where the control build's worst ``ce_in`` kept +234.1 ps, a loss of 122 ps, and +135.8 ps on the layout that was signed off.
     - The first tree's timing of the gate enables (run ``lp-first-tree``), and the sign-off's slew, capacitance and clock checks on the final layout (run ``lp-signoff``).

Review of the 128-list derivative (release 1.4)
-----------------------------------------------

The plan's section on the derivative, its locked limits, the released design's run records, RTL, flow scripts and build includes were read against the requirements before the derivative was built. The die goal (about 17,250 um2 in use gives a die of about 33,970 um2 at 52%), the cell ceiling, the east core's fill, the function at 128 lists (the hash on requester ID bits [14:8] and [6:0], ``CONFIG`` at 0x0100_0080, the model and the bench taking the count from ``CONFIG``), the scheduler pick and the pass-through's longer wire were recomputed and hold. Rows D1 to D3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The parts are built from patched copies, but the make include took ``NUM_LISTS`` from the checkout's unpatched top (64), and synthesis passes it as a parameter, which overrides the patched default of 128. The equivalence reference was built at the same 64, the benches read the count from ``CONFIG`` and pass at either count, and an outline set at 52% comes out near 28,000 um2. Only the sign-off's comparison of netlist and RTL would fail, after a full build.
     - high
     - The count is stated once, in the derivative's one-line patch of the top, and the make include reads it from the top among the design's own sources, for synthesis, the equivalence reference and every check; synthesis stops when none is found. The 64-list parts keep their synthesis inputs and rebuilt byte for byte. The die goal has a floor of 33,000 um2.
     - ``check-bench-lists``, which holds the bench's ``CONFIG`` read in the sign-off's runs on both netlists to 128 and fails on the low-power part's 64-list runs (``check-bench-lists-case``), the first synthesis's ``NUM_LISTS=128`` (run ``128-first-synthesis``), and the goals check at 33,677 um2 (run ``128-signoff``).
   * - D2
     - The M9 feed points stood in the configuration that every part includes, and included files add up. On the derivative's die the last VDD feed column would end at x 172.68 and the top VDD row at y 114.1 um, so the north edge would lie 47 um from a VDD feed, and the figure would rest on a bump map that the chip does not have over this outline.
     - medium
     - The feed points go into a bump map for each die, generated from the chip's lattice by ``scripts/bump_map.py``: the released parts keep theirs, point for point, and the derivative gets every bump whose pad lies on its own die, with the die's south-west corner where it lies under the 64-list die (16 VDD and 15 VSS bumps). The new VDD row at y 153.1 um feeds the north strip. The next VDD column falls off the die, so the east strip still lies 36 um from a VDD feed. The worst drop is also reported in the east core (``make ir-east-core``).
     - The derivative's ir check and its east-core figure (run ``128-signoff``), ``check-bump-maps`` in CI, and the released parts' sign-off with their maps unchanged (run ``lp-signoff``).
   * - D3
     - The plan's enable budget started from release 1.3's worst path, a register-file counter's carry that does not depend on the list count. The bank gate enables kept +211.2 ps at sign-off, and the path that grows most is the append, ``line_q`` through every list's append select and the OR of the tails to the next-pointer macro's write gate (+206.3 ps) and write mask (+194.0 ps), which registering the bank of the picked head does not cover.
     - low
     - Each growing path is timed at the first placement against its release 1.3 sign-off figure, and the append path's fallback selects the hashed list's tail on beat 0, with no added cycle. Every growing path kept positive slack at placement, at the tree and routed, so no fallback was applied: the append path kept +153.1 ps to the write mask at placement and +156.1 ps to the write gate routed.
     - The growing paths' table of the first placement, with the tree and routed columns (run ``128-first-placement``), and the sign-off's slack (run ``128-signoff``).

Review of the spare cells and metal-only changes (releases 1.5 and 1.5.1)
-------------------------------------------------------------------------

The plan's section on spare cells and metal-only changes was read against the requirements and the flow of release 1.4, with the change of release 1.5.1 worked through the method. Rows E1 to E5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change is drawn on a rebuild of release 1.5 and not on the base that was released. A rebuild from a changed input can differ from the released layout, and a change drawn on it would not fit the base layers that were released.
     - high
     - The layout of release 1.5 is fingerprinted by the SHA-256 of its final DEF and GDS, which are committed. The flow rebuilds it byte for byte at its fixed thread count, and the metal-only stage stops unless the rebuilt base matches.
     - The stage's stop, seen on a base built from a changed input (run ``metal-first-route``), two rebuilds of release 1.5 to the fingerprint, and the fresh-clone ``make signoff`` of commit ba604b4, which rebuilt release 1.5 to it before release 1.5.1 (run ``spares-signoff``).
   * - E2
     - The usual ECO route, which removes the fillers and destroys and reroutes every touched net, as in release 1.1, would change the held layers, the fillers and the neighbouring nets.
     - medium
     - The fillers stay in place and the joined nets keep their wiring. Only the new nets, the new branches and the nets that lose a pin are routed, by the router's incremental mode on M2 to M4. Joined nets that run above M4 are routed as branch nets, and they and every net with wires near the change are held as special nets while the router works (run ``metal-first-route``, attempt D). Each new connection to a cell pin is a V1 via on the pin's M1 shape, which the frozen check counts on M1. Its table therefore holds M1 for every net outside the change and excepts the change's own nets by name, and the project's own checks compare the M1 mask itself.
     - The frozen check of release 1.5.1 against release 1.5 (base layers, placement, clock tree and the held layers, with the except list of run ``metal-signoff``), its goal of at most 40 nets rerouted (18), ``make check-m1-vias GRADE=metal`` and ``make check-masks GRADE=metal`` (GDS compared mask by mask).
   * - E3
     - A spare chosen by distance could sit on the wrong clock, since the register file on ``clk_core`` and the AHB slave on ``clk_fab`` share the south control region.
     - medium
     - Each spare flip-flop is stitched into a scan chain of its own clock, and at least two clusters with ``clk_core`` flip-flops stand within about 10 um of the ``STATUS`` logic. Release 1.5.1 takes the nearest cluster whose flip-flop is on ``clk_core``, and the spare map records the clock of every spare flip-flop.
     - The scan flush through every chain of releases 1.5 and 1.5.1, the crossings check of release 1.5.1, and the spare map.
   * - E4
     - ``STATUS.FULL_SEEN`` takes five to seven gates and one flip-flop with only an inverted output, and the cells of a cluster were never tried on it. The trial found that it takes nine, since no net carries the ``STATUS`` write decode alone.
     - low
     - The change is mapped on the database of release 1.5 as a trial before that release, with setup and hold timed at SS and FF, and a cluster is added if the trial needs one.
     - Run ``metal-trial``: one cluster holds the change, with +476.0 ps of setup at SS and +38.7 ps of hold at FF on its worst new paths, so no cluster was added.
   * - E5
     - ``dont_touch`` on the spares, which keeps every repair off them, could block their reconnection.
     - low
     - The mapping script clears ``dont_touch`` on exactly the cells that it uses while it joins them, and sets it again. This changes no mask.
     - The mapping report of the release 1.5.1 stage, which lists every pin that it joins, and its frozen check (cells added, removed, moved and resized 0).

Review of the derivative's full-mask revision (release 1.6)
-----------------------------------------------------------

The plan's section on the revision and its locked limits were read against the requirements, the records of releases 1.3 to 1.5 and the tree stage's script before the revision was built. The trace's figures, the ICGx1's setup time against its enable slew, the expected count of about 3,667 delay cells, the area goal against the cells that the fixes free, the outline inside the die goal, ``FULL_SEEN`` in the RTL with its proof, the spare stage finding the ``STATUS`` logic without the change, the successor join in shift mode and ``pt_out``'s setup were recomputed and hold. Rows F1 to F4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A setup goal of 100 ps rested on a spread and a premise that the records do not support. Release 1.4's two builds of one netlist signed off at +94.3 and +106.5 ps and release 1.5 at +73.2 ps, the register file's counter carry fell 50 ps between the tree and sign-off in one build, and the egress path needs 26.8 ps from its data side to reach 100 ps with release 1.5's capture clock.
     - high
     - The goal is at least 80 ps, release 1.5's +73.2 ps with the enable's setup time recovered, less a rebuild's spread. About +106 ps is the egress fix's expected result and is reported against it. The counter carry and ``egr_ready`` to ``u_egress.count_q[2]`` are timed at the first route.
     - The revision's sign-off with the goal, and the first route's table of the three paths (runs ``rev-fixes`` and ``rev-signoff``).
   * - F2
     - The enable limit would change nothing without a design repair, since the tree stage runs only the setup repair at a 10 ps margin and the hold repair, and buffering the enable gains about 15 ps where resizing its INVx1 gains about 38 ps.
     - medium
     - The tree stage sizes the driver of each clock-gate enable over 40 ps at SS in place, to the smallest size of its kind that meets the limit, buffers it where none does, and runs ``repair_design`` ahead of the setup repair. The timer takes no slew limit on a pin, so the stage reads the slews itself. Its record lists each enable as resized or buffered.
     - The tree stage's list of enables (``enables.txt``) and the egress path stage by stage at the first route (run ``rev-fixes``).
   * - F3
     - Measuring the memory gates' lead against the launching registers leaves column 1 where it was, since its leaf's registers and the launching ingress registers are clocked within 5 ps of each other at FF, and the nearest candidate to 25 ps stays the same net. The change would move column 0 instead and cost setup into its macros.
     - medium
     - Each gate takes the lowest candidate whose lead over the registers that launch into its macros is at least 25 ps, a candidate also tried through one buffer beside the gate. The stage's log gives each gate's lead at SS and FF, and the read address, ``ce_in`` and the bank gate enables are timed at the tree.
     - The memory-input class by column against the control at the tree and the first route (run ``rev-fixes``). On the revision's netlist the rule moved column 0 up, as the review expected, and column 1's chains rose from 44 to 82; on three netlists the class moved by -28, +109 and -105 cells. The rule was taken out of release 1.6.
   * - F4
     - Judging each fix against release 1.5 cannot tell the fix from the rebuild. Between releases 1.4 and 1.5, on one netlist, the memory-input class moved by 230 cells, the list-table class by 62, ``pt_out`` by 143 and the worst setup by 33 ps, and the revision starts from a fresh netlist.
     - medium
     - A control build of the revision's netlist with the four fixes off (``GRADE=rev-control``), and each fix also built alone on it, judged by class against the control at the tree stage and at the first route.
     - Run ``rev-fixes``.

Review of the two fixes (releases 1.1.1 to 1.6.1)
-------------------------------------------------

``fix/rtl.patch`` was read against the requirements, the interface and the plan's sections on control, synchronizer depths and resets, on release 1.1's RTL. Falls of ``rst_fab_n`` 1.7 ns, 10 ps before and 10 ps after each ``clk_fab`` edge from the address phase to two edges past the OKAY were simulated on the control block alone, in each state of the slave, after one and two earlier writes, at 11 phases of ``clk_core`` at 1.111 and 1.0 ns, with ``fab_reset_q`` resolving late and with a false early sample at the core's first reset stage: 9,328 runs, and 648 more with the reset held five edges, in which no access executed twice, none executed whose data phase edge showed the reset, and none later than the fourth ``clk_core`` edge. The same bench executed a write twice on the RTL without the patch. Both resets at their minimum lengths from a four-state start, the first transfer after ``rst_fab_n`` rises, ``CTRL`` writes against beat 0 and the ``ing_ready`` budget on the layouts of releases 1.1.1 and 1.2.1 (+279.9 and +165.5 ps at SS) hold. Rows X1 to X4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - In test mode the clk_fab side was reset by ``rst_fab_n | fab_reset_q``, so a capture edge with the pin low and ``fab_reset_q`` loaded 1 by shift left a data phase going on to WAIT and flipped the request toggle, where the interface gives test mode as the mode in which the reset pins drive the internal resets directly.
     - low
     - In test mode the term of ``fab_reset_q`` and the forcing of the outputs are off, so the pin alone resets the slave, the request toggle and the acknowledge synchronizer (commit a00c2da).
     - The review's capture-edge case, simulated on the control block and not kept among the project's tests. The bench's ``test=test_mode`` holds the pin low for several edges and does not tell the two apart.
   * - X2
     - The interface said that the clk_fab logic is reset at every ``clk_fab`` edge that samples ``rst_fab_n`` low and needs one edge, and the plan that the pin resets the slave directly. With the patch the slave, the toggle and the acknowledge synchronizer are reset from the edge after ``fab_reset_q`` falls, and at the edge at which it falls an address phase is still taken, which shows on chain 15 and not at the ports, whose outputs are forced.
     - low
     - The interface's rows for ``rst_fab_n`` in Clocks and resets and in Minimum reset lengths, and the plan's sections Synchronizer depths and Clocks, resets and test, give the one register, the forced outputs and the two edges that the minimum length must cover.
     - ``test=fab_reset_replay``, which checks the outputs from the first or second edge after the fall.
   * - X3
     - The interface gave ``ing_ready`` for beat 0 as high while ``CTRL.ACCEPT_EN`` holds 1 and no beat 0 as taken from the edge at which a write clears it. A beat 0 is taken at that edge, with the old value, and after a write that sets it beat 0 is taken from the second edge, since ``ready_q`` is registered.
     - low
     - The interface's section Ingress port says so.
     - ``test=accept_stop``, which checks the class of every write taken during a ``CTRL`` write.
   * - X4
     - A toggle launched at the edge at which ``fab_reset_q`` falls is abandoned only if the reset copy reaches ``clk_core`` within about one core period of the request, and the constraints bound each crossing to one core period, not their difference. Delaying the reset crossing by 1.3 ns let 23 of 92 runs execute an abandoned write, while 0.2, 0.6 and 1.05 ns passed.
     - low
     - None in the constraints: a tighter bound would change the layouts of the released slots. On the first layouts of releases 1.1.1 and 1.2.1, which rebuild at commit cbae34e, the two crossings differed by 0.11 to 0.12 ns (``fab_reset_q`` into its synchronizer 213.9 and 202.0 ps, ``request_q`` into its own 92.9 and 96.6 ps); they were not measured again on the present layouts.
     - Open item in the README and the release notes.
