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
