Oaken-HA design plan
====================

Oaken-HA is the posted-write ordering block of one x8 PCIe Gen5 root port on the server I/O die. It accepts 64-byte writes from the port's transaction layer, holds them in 256 entries, and issues them to the coherent fabric under the PCIe ordering rules for posted writes, extended by flag windows and fences. It is one flat level, ``oaken_ha``, on ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C). What is seen at the ports and registers is specified in the interface document (Oaken-HA interface). This plan gives the function behind it, the pipeline, the sizes and their derivation, and the physical plan.

Function
--------

Every write carries a requester ID, a relaxed-ordering bit and a fence flag. Writes from different IDs pass each other freely. Writes of one ID issue in arrival order. A strong write waits until every earlier write of its ID has been globally observed, that is, until the fabric has returned its completion. A write is strong when its relaxed bit is clear or when its line address lies inside one of eight programmable flag windows, so a device's completion flag never overtakes its data. From release 1.1 a write is also strong when ``CTRL.STRICT`` is 1 as its beat 0 is accepted, which makes every write strong without taking a flag window. A fence holds every younger write, of any ID, until all older writes have completed.

IDs are hashed onto ``NUM_LISTS`` lists. A list is a FIFO of entries in arrival order, so two IDs that collide only gain order. The exact rules at the ports are in the interface document, section Ordering.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``oaken_ingress``
     - Input registers at the south edge, two-beat line assembly (512 data bits and the header), flag-window match on beat 0, list hash. ``ing_ready`` is registered, and for beat 0 it is also gated by the current ``CTRL.ACCEPT_EN``, so that acceptance and the ``STRICT`` class follow one ``CTRL`` value.
   * - Allocator
     - ``oaken_allocator``
     - 256-bit free vector. The next free entry is prefetched into a register, preferring the bank opposite the last allocation, so ingress never waits on the priority encoder.
   * - Buffers
     - ``oaken_buffers``
     - 16 data and 4 header single-port 128x64 macros, bank select, 640-bit read register.
   * - Next pointers
     - ``oaken_next_table``
     - The 64x64 1R1W macro with the same-cycle bypass.
   * - List table
     - ``oaken_list_table``
     - ``NUM_LISTS`` rows in flip-flops: head and successor (each an entry, strong bit, epoch and known bit), tail, count and outstanding count.
   * - Entry table
     - ``oaken_entry_table``
     - List index, epoch and issued bit of each of the 256 entries, in flip-flops, read by completions.
   * - Fence epochs
     - ``oaken_fence_epochs``
     - Four-epoch ring with a count of uncompleted writes for each epoch.
   * - Scheduler
     - ``oaken_scheduler``
     - Registered ready vector, round-robin grant over ``NUM_LISTS`` lists, at most one grant every second cycle, issue paced by egress credits.
   * - Egress
     - ``oaken_egress``
     - Four-line queue and output registers at the north edge, two beats a line.
   * - Completion
     - ``oaken_completion``
     - Input registers at the north edge, entry lookup, list and epoch updates, entry release.
   * - Control
     - ``oaken_control``
     - AHB-Lite slave on ``clk_fab``, toggled request and acknowledge bridge, register file and counters on ``clk_core``.
   * - Pass-through
     - ``oaken_passthrough``
     - Two 576-bit register stages, the first at the west edge and the second at the east edge.
   * - Wrappers
     - ``oaken_sram_128x64``, ``oaken_rf_64x64``, ``oaken_clock_gate``, ``oaken_sync``, ``oaken_reset_sync``
     - Every macro, ICG cell and synchronizer is instantiated through these.

Memories
--------

Entry ``e`` (0 to 255) lives in bank ``e[7]`` at row ``e[6:0]``.

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Organization
   * - Line data
     - ``fakeram7_128x64``
     - 16
     - Slices 0 to 7 by banks 0 and 1. Slice ``s`` holds line bits ``64s+63:64s``.
   * - Header
     - ``fakeram7_128x64``
     - 4
     - Slices 0 and 1 by banks 0 and 1. The 128-bit header holds the line address (46 bits), byte enables (64), requester ID (16), relaxed bit and fence bit.
   * - Next pointers
     - ``fakeregfile_64x64``
     - 1
     - Word ``e[7:2]``, 16-bit lane ``e[1:0]`` written by mask. A lane holds the next entry, its strong bit and its epoch.

Both clocks of the 1R1W macro run on ``clk_core``; in the low-power part (release 1.3) both are gated by their enables. The kit's single-port 256x64 macro, around which the buffers were first sized, is withdrawn in the memory release that this design uses. The build removes it from a run-time copy of the kit's library set, and a project check shows that no netlist, library set or GDS of the build names a 256x64 shape. The data and header buffers are therefore banked two deep on the 128x64 macro. The bank select lies inside the read cycle, so no latency moves.

A line is written in one cycle to the 8 data and 2 header macros of its bank, once both beats are in. A read also uses one whole bank. A single-port macro cannot read and write in one cycle, so a write has priority and a read of the bank being written waits one cycle. Writes come at most every second cycle and grants at most every second cycle, so a read waits at most once and never meets another read.

Macro map
~~~~~~~~~

The table below is generated from the final DEF by ``make macro-map``.

.. include:: macro_map.rst

Ordering engine
---------------

Lists
~~~~~

A list row holds its head and the head's successor, each with its entry, strong bit, epoch and a known bit, and its tail, count and outstanding count. An append to a list of zero or one entries writes the row directly. A longer list is linked through the next-pointer macro: the append writes the new entry into the lane of the old tail. A grant moves the successor up to head, and the same grant reads the new successor from the next-pointer macro at the edge that reads the line. One list can therefore be granted every second cycle. Issue and append of one list can meet in one cycle, and an append can write the lane that is being read. The list table takes the new entry directly in the first case, and the next-pointer read is bypassed in the second.

Readiness
~~~~~~~~~

A list is ready when it is not empty, its head is known, the head's epoch is the oldest open epoch, and, if the head is strong, the list's outstanding count is zero. The ready vector is registered. In the cycle after a grant the list's ready bit is computed from the successor, never from the head just granted, so a list is never granted twice for one head. In that same cycle the write being granted counts as outstanding, because the list's issue update raises the outstanding count only one edge later. A strong successor is therefore not ready until the granted write has completed.

Outstanding counts writes issued and not yet completed. A completion frees its entry and decrements its list's outstanding count and its epoch's count. A completion for an entry that is not issued is dropped, counted, and flagged in ``STATUS``.

Fences
~~~~~~

Every write is tagged with the current epoch. A write with ``ing_fence`` set closes the epoch after itself, so every later write of any ID waits until the fence and every older write have completed. Four epochs can be open. A fence that would open a fifth holds beat 0 of the next write until the oldest epoch ends.

Rules settled by model checking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ordering protocol and the list-table pipeline are model-checked in two Murphi models at 2 lists, 4 entries and 2 epochs (Ordering models, in the model folder). The models fix these rules, which the list table, scheduler, fence epochs and completion unit follow.

#. A fence write carries the epoch that it closes. The next write opens the next epoch.
#. A write is tagged with the current epoch, the epoch's count rises and, for a fence, the current epoch advances or the ring is marked full, all at E1, the edge that takes the entry. A count that rises only at E2 lets an idle ring end the fence's own epoch (second counterexample).
#. The oldest epoch ends at the edge after it is seen closed with a zero count. When the ring is full, the current epoch moves to the freed slot at that edge. While the ring is full, the next write is refused at beat 0, whatever its kind.
#. In the cycle after a grant, the list's ready bit is computed from the successor, and the write being granted counts as outstanding. A strong successor is therefore not ready then (first counterexample).
#. A grant blocks every grant, of any list, at the next edge. The ready bit registered at a grant edge still shows the granted head, and the spacing is what keeps it unused.
#. An append is placed by the list's count as registered before the edge. With 0 the write becomes the head, with 1 the successor, with 2 or more it goes into the lane of the tail. When an issue update of a one-write list meets an append, the new write becomes the head. When an issue update of a two-write list meets an append, the append writes the lane that the issue update reads, and the read returns the appended write.
#. The issue update reads the new successor only when the list keeps at least two writes after the edge. The data is loaded at the next edge, and the successor is not known until then. Read data for a list that keeps fewer writes is discarded.
#. The entry table keeps an issued bit per entry. It is set at the issue update and cleared at the completion lookup.
#. A completion registered at one edge is looked up at the next against the issued bit as registered. With the bit set, the list's outstanding count and the epoch's count fall and the entry is freed at the lookup edge, and the entry can be taken at E1 one edge later. With the bit clear, the completion is dropped and counted. A completion registered one edge before the issue update of its write is therefore dropped, and one registered at that edge or later is taken.
#. A completion for an outstanding tag is always taken as that write's completion. The block cannot tell a repeated completion from a genuine one once the entry has been issued again, so the fabric must return exactly one completion per line.
#. A completion lookup, an issue update and an append can meet on one list at one edge, and all take effect.
#. A read that meets a line write to its bank waits exactly one edge. With writes and grants each at most every second cycle, no read waits twice or meets another read, for every allocation.

The models found two counterexamples. Without rule 4 a strong successor is granted while its predecessor is outstanding. With the epoch count raised at E2 instead of E1 a lone fence on an idle block is never issued. Both are bench cases. The models leave out sizes above 2 lists, 4 entries and 2 epochs, round-robin fairness, the egress queue and credits, the flag windows, resets and the registers.

Pipeline
--------

Cycles count ``clk_core`` edges from the edge that accepts beat 0 (E0). With no ordering hold and no contention:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - E0
     - Beat 0 into the ingress registers.
   * - E1
     - Beat 1 in. Flag match and hash registered. Entry taken from the allocator.
   * - E2
     - Line written to its bank. Next pointer or list row written. List appended.
   * - E3
     - Ready vector registered.
   * - E4
     - Grant registered.
   * - E5
     - The head mux drives the macro address and the successor mux the next-pointer read address, both sampled by the macros. List issue update.
   * - E6
     - The macro output (valid 218 ps after E5) passes the bank mux into the read register.
   * - E7
     - Line into the egress queue at the north edge.
   * - E8
     - Beat 0 on ``egr_data`` is taken by the fabric.

Accept to issue is 8 cycles against the specification's bound of 10. The two spare cycles are the only room for added stages. The testbench measures exactly 8 cycles on each of the 64 isolated writes of ``test=latency``, on the RTL and on the final netlist from four start states, in run ``closure-signoff`` (commit 354044d).

Rates and credits
~~~~~~~~~~~~~~~~~

Ingress takes one line in two cycles, because a line is two 256-bit beats. Egress sends one line in two cycles for the same reason, so the scheduler grants at most once every second cycle. The sustained rate is 64 bytes per 2.222 ns, 28.8 GB/s each way, for one requester ID as for many, since one list can be granted every second cycle.

Issue is paced by egress credits. The credit loop runs from a grant through a read that waits once to the return of the credit as beat 1 leaves, 7 cycles. At one grant every two cycles, ``ceil(7 / 2) = 4`` lines keep egress busy, so egress holds four lines and never waits on credits while ``egr_ready`` is high.

Entries
~~~~~~~

At 28.8 GB/s a line arrives every 2.222 ns, so 256 entries hold writes for about 570 ns from acceptance to completion before ingress must wait. The counts that reach 256 (list count and outstanding, entries in use, epoch counts) are 9 bits wide.

Control
-------

The AHB slave runs on ``clk_fab``. Each access crosses to ``clk_core`` as a toggled request and returns as a toggled acknowledge. Address, data and direction are held stable on the ``clk_fab`` side until the acknowledge returns, and ``ahb_hreadyout`` is low meanwhile. The registers live on ``clk_core`` and are listed in the interface document, section Registers.

Synchronizer depths
~~~~~~~~~~~~~~~~~~~

The request toggle is synchronized into ``clk_core`` by four flip-flops, two more than the two-flop copy of ``rst_fab_n`` in ``clk_core``. ``rst_fab_n`` may fall at any time, so it is sampled once, by ``fab_reset_q`` on ``clk_fab``, and both halves of the bridge take the reset from that register: its two-flop copy clears the core half, and the register itself resets the AHB slave, the request toggle and the acknowledge synchronizer from one ``clk_fab`` edge later, while the slave's outputs are forced to their reset values from the edge at which it falls. The pin rises synchronously, so the ``clk_fab`` side leaves reset with the pin. A toggle that changes at or after the edge at which ``fab_reset_q`` falls reaches the compare behind four flip-flops no earlier than the fifth ``clk_core`` edge, while the reset copy acts from the third, at the fourth when metastability costs one edge, and it clears the whole request chain and the acknowledge register. A two-flop request synchronizer would show a cleared toggle one edge before the core half is in reset, and the core would execute a false access. Were the toggle cleared from the pin and the core half from the register, a fall just before a ``clk_fab`` edge could reach the two at different edges, and the cleared toggle would then execute the last access again. The acknowledge is synchronized into ``clk_fab`` by four flip-flops against the two-flop ``clk_fab`` copy of ``rst_core_n`` for the same reason.

Clocks, resets and test
-----------------------

Resets are used synchronously, because ASAP7's scan flip-flops have no asynchronous reset. ``rst_core_n`` is synchronized into ``clk_core`` by three flip-flops. ``rst_fab_n`` resets the ``clk_fab`` logic, the AHB slave and that half of the register bridge, through ``fab_reset_q`` as it falls and directly as it rises, so an AHB transfer in the first cycle after it ends is taken (section Synchronizer depths). In test mode the pin resets that logic directly. Each reset is also synchronized into the other domain, where it resets that side of the register bridge and, for ``rst_core_n``, makes AHB accesses end with ERROR. Each reset's minimum length and its effect alone are given in the interface document, section Clocks and resets.

A reset of ``clk_core`` alone clears every entry. The port's transaction layer is not reset with it, so a beat with ``ing_last`` set that does not follow a beat 0 is taken and dropped. The fabric side of the egress and completion interfaces shares ``rst_core_n``, so a partly sent line is discarded there and no completion returns for a write issued before the reset. ``CTRL.ACCEPT_EN`` resets to 0, so no write is taken until software has recovered the port and programmed the flag windows again. Otherwise a flag write that follows its erased data from the still-running port would be accepted and issued at once.

Register groups with an enable are clock-gated through ``oaken_clock_gate`` (ICG cell, test enable tied to ``scan_en``). In test mode the reset synchronizers are bypassed so that the reset pins control the internal resets. Flip-flops are swapped to SDFH scan flip-flops after the floorplan and stitched by location after the first global placement into 16 chains. Once the clock tree stands, each chain keeps its flip-flops and its ends and is reordered leaf by leaf, so that neighbours in a chain share a clock leaf and shift-mode hold needs little delay. Chains never mix clocks. Chains 0 to 14 hold the ``clk_core`` flip-flops and are balanced within 5%, and chain 15 holds every ``clk_fab`` flip-flop. SDFH has only QN, so chains invert.

Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~

Data registers, the reset synchronizers, the ICG latches and the memories have no reset. The table gives for each why its contents from before a reset never reach a control decision after it. The egress data outputs show unreset contents while ``egr_valid`` is low, where the interface document defines no value.

.. list-table::
   :header-rows: 1

   * - Registers
     - Module
     - Why no reset is needed
   * - ``stage_q`` of ``u_core_reset_sync`` (3 flip-flops) and of the two 2-flop reset copies in ``u_control``, and ``fab_reset_q``
     - ``oaken_reset_sync``, ``oaken_control``
     - Flushed by the reset pin itself, which is held low for more edges than the stages. At power-up the output can read high for up to two edges before the first flush, which the interface document allows.
   * - ``address_q``, ``write_q``, ``write_data_q``
     - ``oaken_ahb_slave``
     - Loaded as a transfer enters its data phase. The core reads them only while the request toggle differs from the acknowledge, and both toggles are cleared by either reset. They are kept through ``rst_fab_n`` so that a request already in flight finds its own address and data.
   * - ``read_data_q``
     - ``oaken_register_file``
     - Loaded at the edge that executes a read, before the acknowledge that returns it.
   * - Beat registers (``data0_q`` to ``fence_q``, ``data1_q``, ``be1_q``), window compare bits, ``list_q`` and, from release 1.1, ``strict_q``
     - ``oaken_ingress``
     - Loaded when their beat is taken, or at the edge after beat 0, and read only for a line whose beat 0 has been taken since the reset.
   * - ``next_q``
     - ``oaken_allocator``
     - Loaded at every edge with ``next_valid_q`` low, every reset edge included, and used only with ``next_valid_q`` set.
   * - ``append_select_q``, and the head, successor and tail fields of each list
     - ``oaken_list_table``
     - The select is loaded at the edge after beat 0 and used only with ``append_valid``. A field is read only while ``count_q`` shows its entry present.
   * - ``read_lane_q``
     - ``oaken_next_table``
     - Loaded at every edge. The lane is used only with ``fill_q``.
   * - ``issue_entry_q``
     - ``oaken_scheduler``
     - Loaded at each grant and used only with ``issue_valid_q``, ``stall_q`` or ``sampled_q``, which follow a grant.
   * - ``list_q`` and ``epoch_q`` of each entry
     - ``oaken_entry_table``
     - Loaded at allocation. A completion takes them only for an entry whose issued bit is set or that is being issued.
   * - Read registers ``word_q`` and ``tag_q``
     - ``oaken_buffers``
     - Loaded with ``sampled_q`` and passed on with ``line_valid_q`` one edge later.
   * - ``tag_q``, ``release_entry_q``, ``release_list_q``, ``release_epoch_q``
     - ``oaken_completion``
     - Used only with ``valid_q`` or ``release_valid_q``.
   * - Slot and output registers
     - ``oaken_egress``
     - A slot is read only while ``count_q`` holds it, and the outputs are defined only with ``egr_valid``.
   * - ``stage1_q``, ``stage2_q``
     - ``oaken_passthrough``
     - Specified without reset (interface document, section Pass-through).
   * - ICG latch
     - ``oaken_clock_gate``
     - Transparent while the clock is low, so it follows ``ENA`` and ``SE`` from the first low phase.
   * - Words and read outputs of the 128x64 and 64x64 macros
     - ``oaken_sram_128x64``, ``oaken_rf_64x64``
     - A row is read only after it has been written. The five spare bits of a next-pointer lane are never written or used.

Floorplan
---------

The data flow is south to north, and the pass-through runs west to east across it. The first outline was about 196 by 151 um (1.3:1) for 52% utilization, counting cells, taps and macros over the core. It was set again from the first scan netlist at 64 lists, which needs a core of 27,928 um2: the core is 190.62 by 146.61 um (3,530 sites by 543 rows) in a die of 192.78 by 148.77 um. The macro field lies at x 14 to 121.88 and y 23.76 to 132.14, and the regions below move with it.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - West strip
     - x 0 to 12, y 22 to 134
     - Pass-through stage 1.
   * - Macro field
     - x 14 to 122, y 24 to 132
     - Four columns of five 128x64 macros. Columns A and B face channel 1, C and D face channel 2. Bank 0 is on the west side of a channel (mirrored, pins east) and bank 1 on the east (pins west). Each channel holds four data slices and one header slice, with their bank muxes and read registers beside the pins.
   * - East core
     - x 124 to 192.8, full height
     - List table, scheduler, entry table, fence epochs, next-pointer macro, and pass-through stage 2 along the east edge.
   * - South strip
     - x 0 to 124, y 0 to 23
     - Ingress registers, line assembly, allocator, flag windows, control.
   * - North strip
     - x 0 to 124, y 132 to 148.8
     - Egress queue and output registers, completion input.

Five 21.6 um macros stacked make 108 um, the height of the macro field, and they stand 0.096 um (two M4 pitches) apart. Each macro has its VSS rail and its ``rd_out[0]`` pin within 0.048 um of its lower edge, and the M4 blockage of the macro below counts as wide metal, which needs 0.072 um of spacing. Four 16.72 um columns leave about 41 um of the field's 108 um width for the two channels and the gaps. The pass-through pins lie in the macro field's y range, ``pt_out[i]`` level with ``pt_in[i]``, and the bus runs on M6 over the macros. The macros block M1 to M4. Their pins are on one edge on M4 and need 50 ps of hold, so the channels keep room for delay buffers.

Power and clock
---------------

The grid has M1 and M2 rails, M5 vertical straps that also run over the macros to their M4 supply pins, M6 horizontal straps kept sparse for the pass-through, and M8 and M9 straps that carry power only. Signals route on M2 to M7. The IR-drop analysis takes 2.0 mW per 128x64 macro and 1.5 mW for the 1R1W macro, and is fed at a bump grid on M9. The level has the whole 3% drop budget.

The bumps of each rail stand 43.2 um apart east to west and 45 um apart south to north, staggered against those of the other rail, which gives 12 bumps a rail over the die. A bump's 16 um pad covers three M9 straps of its net and is fed along each of them. The M8 and M9 straps are 2 um wide, the most that the rules allow, with M8 every 10.8 um and M9 every 7.2 um for each net, because the sign-off reads about 0.4 ohm a square on both and their spread of each bump's current sets most of the drop. The buffer macros draw about 6.5 mA each at sign-off (their Liberty power plus the 2.0 mW above), so their own M5 straps are 0.312 um wide at a pitch of 2.7 um.

``clk_core`` enters at the middle of the south edge. Its tree drives registers, clock gates and the SRAM clock pins as one tree, so that the macros are not clocked ahead of their registers. The low-power part clocks its macros through gates, 16 to 34 ps ahead of their registers (section on the low-power part below). ``clk_fab`` drives only the south control region.

The tree is built of LVT buffers, BUFx12 at the root. Its trunks route on M4 to M7 and its leaves on the signal layers. Trunk nets, which reach only other cells of the tree, take twice the least spacing, which halves their coupling. They keep the least width, because the kit's width tables allow no width between the least and five times it. The tree builder holds skew to 40 ps, within the sign-off's 55.6 ps (5% of the period) for registers on port paths, and clock slew at the registers to 60 ps at SS, the sign-off's limit at TT. The root stands at its sinks' centre, 46 um from the ``clk_core`` pin, so once the tree is built a BUFx12 is added beside each clock pin to drive that wire. The port then sees one cell input and a short wire, which the block's timing model takes as it is, and every sink moves by the same delay.

The memory clock pins are taken off ``clk_core`` while the tree is built, since the tree builder would give the macros a tree of their own. Each then gets a copy of the nearest ungated leaf buffer, fed from the net that feeds that leaf. Hold is repaired at SS and FF with ``scan_en`` free, so that the shift paths are repaired beside the functional ones, with 10 ps of margin after the tree, at global route and on extracted wires. The margin leaves room for a top that times the block flat, where hold inside a block reads a few ps worse than alone. The kit's delay cells (HB1 to HB4) are allowed for hold repair alone.

Low-power part (release 1.3)
----------------------------

The low-power part has the function of release 1.1 at 900 MHz and is implemented again from synthesis, on the outline and with the pins of the 900 MHz part. Its sources are those of release 1.1 with two patches on a copy: the one-cell reset bypass of release 1.2 (``grade/rtl.patch``), without which a fresh synthesis puts ``rst_core_n`` into the paths to three outputs (run ``lp-first-placement``), and its own ``lp/rtl.patch``. ``GRADE=lp`` builds it into ``build/lp``, and ``signoff/oaken_ha_lp.toml`` signs it off.

**Why.** In release 1.1, 53.3 of the 112.2 mW on the workload at TT are the 22 memory clock pins, which the memory model charges on every edge whether ``ce_in`` is high or not, and every pin was clocked on every edge (run ``lp-power``).

**Memory clocking.** ``lp/rtl.patch`` gates each memory clock by its access enable and adds no function and no cycle:

* Each bank of the data and header buffers is clocked by its chip enable (a write to the bank, a read of it, or the held read after a stall), through one clock gate for each of its two macro columns (data slices 0 to 3 with header half 0, slices 4 to 7 with header half 1), each followed by a BUFx12 for the column's five clock pins. The wrapper's ICGx1 drives at most 46 fF, and a column is about 125 fF with its wire.
* The 1R1W macro's write clock is gated by its write enable (a link) and its read clock by its read enable (a grant), each through its own gate and BUFx12.
* Every gate is the project's clock-gate wrapper, opened by ``scan_en`` in shift. The macros keep their enables on ``ce_in``, ``we_in``, ``ren_in`` and ``wen_in``. The buffer read is still registered in its read cycle with the bank select, accept-to-issue stays 8 cycles, and the credit loop keeps its length.
* Assertions in the patched RTL check at each edge that a macro accessed at that edge sees an edge of its clock; ``check-memory-gates-case`` shows them failing on a gate that misses the held read and on a read gate that never opens.

In the layout each gate and its buffer are kept in a region beside the middle of the clock pins that they drive (``flow/place.tcl``). The clock-tree stage takes the gates' clock pins off ``clk_core`` while the tree is built, and then joins each gate to the tree on the net, at the nearest leaf or up to five levels above it, that clocks its macros nearest to 25 ps ahead of the registers of that leaf (``flow/cts.tcl``). The lead halves the delay cells at the memory inputs, which the memory model's 50 ps of hold asks for, and the setup paths into the macros pay for it (run ``lp-first-tree``). The leaf-buffer copies that drove the macro clock pins in release 1.1 are gone.

**Power.** At the sustained rate, over the bench's rate window, the part draws 88.0 mW at TT against release 1.1's 115.4 mW: each bank is clocked on one edge in two and the memory clock pins take 25.9 mW. Over the whole workload, where each bank is clocked on 30% of the edges, it draws 74.4 mW, and the memory clock pins take 15.5 mW (runs ``lp-signoff`` and ``lp-power``; estimates, from the memories' typical-only model and the specification's memory power).

**Timing models and abstract.** The part's LEF abstract is pin for pin that of release 1.1, and its timing models are characterized from its own layout at 1.111 ns (``views/1.3``).

128-list derivative (release 1.4)
---------------------------------

The derivative has the function of the low-power part with ``NUM_LISTS`` = 128, for root ports whose devices carry many requester IDs, and runs at 900 MHz on an outline of its own. The list is the low seven bits of the XOR of the requester ID's two bytes, and ``CONFIG`` reads 0x0100_0080. Its sources are those of the low-power part with one more patch, ``derivative/rtl.patch``, which sets the top's ``NUM_LISTS`` to 128. The build takes the count from the patched top for synthesis, the equivalence reference and every check, and ``check-bench-lists`` holds the bench's ``CONFIG`` read on both netlists to it. ``GRADE=128`` builds it into ``build/128``, and ``signoff/oaken_ha_128.toml`` signs it off. A test patch, ``derivative/tb.patch``, adds a fence release that wakes all 128 lists (with 129 entries in use at the release, and 256 in ``test=reset_wake``, which refills the entries that the older completions free) and completion bursts that wake half the lists at a time, split by each list bit.

**Sizes.** The first synthesis gave 50,666 cells with 16,200 flip-flops, 22,033 of the cells in the list table and 3,052 in the scheduler (run ``128-first-synthesis``). The routed layout holds 66,594 instances without fill, of them 1,450 clock buffers, 5,157 delay cells, 4,932 taps and the 21 macros.

**Outline.** At 52% of its first scan netlist, counting cells, taps and macros, the core is 3,829 sites by 589 rows, 206.766 by 159.03 um (1.30 to 1), and the die 208.926 by 161.19 um (33,677 um2). The build states the die once (``FLOW_DIE_UM``), and the floorplan derives the rest from it:

* The macro field keeps its columns, channels, halos and orientation, 14 um from the west edge, with its middle 3.4 um north of the die's middle on the 2.16 um grid: y 30.24 um, against 23.76 um on the 64-list die.
* The 1R1W macro stays 2.12 um east of column D and 38.88 um above the field's south edge, at x 124, y 69.12 um, at the west edge of the east core.
* Of the 4,997 um2 that the die adds, the east core takes the 16.1 um of new width over the whole height, about 2,600 um2, and the south and north strips take the 12.4 um of new height, 6.5 um of it in the south strip. The list table and the scheduler are placed as one cluster in the east core by the placer, with no region, and the buffer trees on their index nets are the placer's repair.
* The pins keep their sides and order and are spread over the longer edges by the same pin script. The pass-through stages stay in their regions at the west and east edges.

**Inputs.** The ingress registers stand beside the macros that they write, up to 124 um from their pins. Each functional input whose farthest load lies over 40 um from its pin gets a BUFx4 beside the pin before the hold repair, so that the block's timing model sees one cell input and not a long wire taken as a lumped load (run ``128-first-tree``; 281 inputs).

**Macro map.** The derivative's macros, from its final DEF by ``make macro-map GRADE=128``:

.. include:: macro_map_128.rst

**Clocks and power.** The tree and the memory clock gates are built as in release 1.3. With 16,200 registers the tree has 1,450 buffers and its levels lie further apart, so the macros are clocked 34.7 to 46.1 ps ahead of their registers. The hold repair takes 5,168 cells, 250 of them at memory inputs (run ``128-first-tree``). There is no power goal. At the sustained rate the derivative draws 90.2 mW at TT, 2.2 mW more than the low-power part, in the larger register tree and the logic, and 77.0 mW over the whole workload (run ``128-signoff``; estimates).

**Supplies.** The bump map is the chip's lattice at the same pitch and stagger, with the die's south-west corner where it lies under the 64-list die, and it holds every bump whose pad lies on the die: 16 VDD and 15 VSS bumps against 12 and 12 (``scripts/bump_map.py``). The east core's VDD strip still lies 36 um from the nearest VDD feed, since the next VDD column of the lattice falls off the die.

Spare cells and metal-only changes
----------------------------------

Release 1.5 is the 128-list derivative with spare cells laid into its layout, so that a later change of the logic can be made in the metal masks alone. Its RTL and its synthesized netlist are those of release 1.4, byte for byte, and a frozen table against release 1.4's final DEF holds its outline and pins. Release 1.5.1 is the first such change.

**Clusters.** The spares stand in clusters of 11 cells and 2 ties, 13 instances:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - SDFHx1 scan flip-flop, with the inverted output ``QN`` only
     - 1
   * - NAND2
     - 2
   * - NOR2
     - 2
   * - inverter
     - 2
   * - AOI22
     - 1
   * - OAI22
     - 1
   * - XOR2
     - 1
   * - BUFx4
     - 1
   * - TIEHI and TIELO, which hold every spare input of the cluster
     - 1 each

**Count.** The spares are set at about one cluster per 400 um2 of standard-cell area. The die is 208.926 by 161.19 um (33,677 um2) and its core 206.766 by 159.03 um (32,882 um2). The macro field spans x 14 to 121.88 um and y 30.24 to 138.624 um in the macro map, 11,692 um2, or 12,164 um2 with its 1.08 um halos, and the next-pointer macro takes 317 um2 with its halo. That leaves 20,400 um2 of core outside the macros, about 51 clusters or 663 instances, so the plan takes about 50 clusters and about 650 instances. The layout places 50 clusters, 650 instances. Taken at x1 drive, a cluster is 5.4 um of one row (1.458 um2), and 50 clusters add about 73 um2 to the derivative's 10,495 um2 of cells, 0.2 points of utilization.

**Placement.** The spares are placed after global placement, before the scan chains are stitched, and legalized with the rest of the cells. They follow the data flow, by the units' placed cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
     - Flip-flop clock
   * - ``STATUS`` logic of the register file, west and east of it
     - 2
     - ``clk_core``
   * - register file
     - 4
     - ``clk_core``
   * - AHB slave
     - 2
     - ``clk_fab``
   * - ingress, with its classification
     - 4
     - ``clk_core``
   * - fence epochs
     - 1
     - ``clk_core``
   * - list table
     - 18
     - ``clk_core``
   * - scheduler and next-pointer table
     - 3 and 1
     - ``clk_core``
   * - entry table, completions and allocator
     - 3, 2 and 2
     - ``clk_core``
   * - egress
     - 6
     - ``clk_core``
   * - pass-through stages
     - 2
     - ``clk_core``

The south strip, about 3,400 um2 of rows, thus holds about 13 clusters, one per 260 um2, and the east core, about 13,200 um2, about 29, one per 460 um2, while egress and the pass-through take 8 over the rest. A unit's placed cells outside the macro field and every macro's halo are cut in two along their wider spread, in proportion to the clusters on each side, until each part holds one cluster, and the cluster's region of 5.4 by 2.16 um stands at the part's middle cell, clear of the keep-outs and of the regions placed before. The two clusters at the ``STATUS`` logic stand on the register file's cells nearest to points 3.5 um west and east of it, because the register file and the AHB slave share the south control region and a distance alone could pick a ``clk_fab`` flip-flop there. The stage stops unless two clusters with ``clk_core`` flip-flops lie within 10 um of that logic.

**Clocks and scan.** The combinational spares are ``dont_touch``, so that no repair uses, moves or removes them. The flip-flops are not, since the tree builder refuses a ``dont_touch`` flip-flop. Each spare flip-flop is clocked by the clock tree on ``clk_core``, or on ``clk_fab`` in the AHB slave's region, has its data input tied low, and is stitched into the nearest scan chain of its own clock, chain 15 for ``clk_fab``. The chains then hold 1,077 or 1,078 flip-flops (chains 0 to 14) and 90 (chain 15).

**Spare map.** The spare map is generated from the final DEF by ``make spare-map GRADE=spares``, as the macro map is, and gives where each cluster's cells stand, the clock of its flip-flop and its place in its chain. Release 1.5.1's map (``make spare-map-metal GRADE=metal``) also names the gates in use.

.. include:: spare_map.rst

**Base of a change.** The layout of release 1.5 is fingerprinted by the SHA-256 of its final DEF and GDS, which are committed. The flow rebuilds it byte for byte at its fixed thread count, and the metal-only stage stops unless the rebuilt base matches the fingerprint. A change is therefore drawn on the base that was released, never on a rebuild that differs from it.

**Mapping.** A script maps the change onto the spares of the nearest cluster whose flip-flop is on ``clk_core``. It cuts the tie connections of the spares that it uses and joins their pins to the design's nets. No cell is added, moved, resized or removed. ``dont_touch`` is cleared on exactly the cells used while they are joined and set again afterwards, which changes no mask. The fillers stay in place.

**Routing.** The change is routed in the session that maps it, on M2 to M4, by the router's incremental mode, which routes the nets whose pins change and leaves every other wire. A joined net keeps its wiring and gains a branch. Where a joined net runs above M4, its new pins are routed as a branch net of their own from the net's pin nearest to the cluster, and the branch joins the net once it is routed, because a new global route of the whole net would take off its via stacks above M4. While the router works, those nets and every net with wires within 3 um of the change are held as special nets, so that it can neither take their wires off nor move them. Only the new nets, the tie nets and the net that loses a pin are routed whole. The fillers stay. The usual ECO route, which removes the fillers and destroys and reroutes every touched net, would change the held layers, the fillers and the neighbouring nets (run ``metal-first-route``).

**Masks.** A change draws M2 to M4 and V1 to V3. The base layers, the placement, the clock tree, M5 to M9 and V4 and above are unchanged, and the sign-off's frozen check holds them against release 1.5. Every cell pin is an M1 shape, so each new connection is a V1 via on a pin, and the frozen check counts the via's M1 enclosure as a change of M1. The frozen table therefore holds M1 for every net and lists the change's own nets under ``except``, each by the name that the check prints, with its reason. The project's check of the M1 mask (``make check-m1-vias GRADE=metal``) requires each V1 via that a change adds or takes off to have its M1 enclosure inside the M1 shape of its pin, so that the M1 mask is unchanged. A second check (``make check-masks GRADE=metal``) compares the base's GDS with the changed GDS layer by layer by XOR after flattening, and requires every layer but V1 to V3 and M2 to M4 to be unchanged.

**Release 1.5.1.** The change is ``STATUS`` bit 3, ``FULL_SEEN``, as the interface specification gives it (section Registers). Its logic has four terms:

.. list-table::
   :header-rows: 1

   * - Term
     - Source
   * - set
     - bit 8 of the 9-bit entry count, which is 1 only when all 256 entries are in use
   * - clear
     - the ``STATUS`` write decode and write data bit 3, overridden by the set term
   * - reset
     - ``rst_core_n``, as a synchronous term
   * - read
     - a term in bit 3 of the register read mux

The nets that the change joins are found by their function over the full truth table of register outputs and ports (``scripts/eco_nets.py``, ``metal/nets.toml``). No net carries the ``STATUS`` write decode alone, and write data bit 3 and count bit 8 exist only as inverted register outputs, so the change takes nine gates and the flip-flop of one cluster, against the five to seven first planned: the decode from the write strobe and the inverted select (NOR2, NAND2), the next state with its reset (NAND2, two inverters, AOI22) and the read term (NOR2, OAI22, and the XOR2 as an inverter). 18 nets change: 6 joined nets of the design, the old read data net of bit 3, 9 new nets and the 2 tie nets. The goal is at most 40 nets rerouted, with no cell added, removed, moved or resized. Before release 1.5 was released the change was mapped on its database as a trial, routed and timed for setup and hold at SS and FF, and it needed no added cluster (run ``metal-trial``).

Full-mask revision (release 1.6)
--------------------------------

Release 1.6 is the 128-list derivative taped out again on all layers, in release 1.4's slot: the same outline, pins, pin order, supply pins and bump map, held by a frozen table against release 1.4's final DEF. Its RTL is release 1.5.1's, with ``STATUS.FULL_SEEN`` synthesized from it rather than drawn on spares. ``GRADE=rev`` builds it into ``build/rev``, and ``signoff/oaken_ha_128_rev.toml`` holds it to the derivative's limits with two more goals: setup at SS with OCV of at least 80 ps, and at most 10,600 um2 of cell area, 1% above release 1.5's. The layout keeps release 1.5's 50 spare clusters by the same rule, all unused, with their map in ``doc/spare_map_rev.rst``, so that a later metal-only change can be drawn on it.

**Fabric reset.** ``rst_fab_n`` is registered on ``clk_fab`` before its two-flop synchronizer into ``clk_core``, which holds the core half of the register bridge out of reset for up to one more ``clk_fab`` period. A ``CTRL`` write whose request toggled at the ``clk_fab`` edge before the pin fell can then take effect at the fifth ``clk_core`` edge after the fall (``test=strict_cut``, on every part from release 1.1). Taking the pin into the synchronizer directly clears the core half by the fourth edge and passes the test, but the pin carries the AHB input budget of 1.67 ns, and its path into ``clk_core`` is then a crossing that the limits bound to one core period (``set_max_delay`` at most 1.111 ns). The revision keeps the register, the interface counts the four edges from the first ``clk_fab`` edge that samples the reset (section Reset behaviour), and ``test=strict_cut`` stays a listed miss of every part.

**Tree stage.** Each cause that run ``spares-trace`` found in release 1.5's layout has a setting of the tree stage (``flow/cts.tcl``). The settings are empty for every earlier part, and each was judged by class against a control build of the same netlist with all of them off (``GRADE=rev-control``, run ``rev-fixes``). Both pass-through classes are held to the one register nearest the clk_core mean, which the route stage picks again, so a fix that moves many clock arrivals can move ``pt_in`` and ``pt_out`` against each other by hundreds of cells, and the record gives them for every build.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Setting
     - What the tree stage does
     - In release 1.6
   * - ``FLOW_ENABLE_SLEW_PS`` = 40
     - Every clock-gate enable over the limit at SS gets the smallest size of its driver's kind that meets it, in place, or a BUFx2 beside it where none does, and ``repair_design`` runs ahead of the setup repair. An ICGx1 needs about 70 ps of setup at 20 to 40 ps of enable slew and about 85 ps at 110 ps.
     - on: 168 drivers resized, 35 enables buffered
   * - ``FLOW_SUCCESSOR_JOIN``
     - Each list's successor gate joins the clock net of its own head gate, so that the grant path from successor to head registers shares its clock path.
     - on: 34 of 128 gates joined
   * - ``FLOW_PASSTHROUGH_BALANCE``
     - The second pass-through stage's registers of each leaf net get a clock buffer of their own, up to three in a row, until their mean early arrival at FF is no earlier than the late arrival of ``pt_out``'s reference register, while they stay within 40 ps of the clk_core mean at SS.
     - on: 31 buffers, one on each leaf net of the stage
   * - ``FLOW_MEMORY_LEAD_FROM`` = launch
     - Each memory gate takes the lowest candidate net, also through one buffer beside it, whose macros lead the registers that launch into them by 25 ps at SS.
     - off: column 0's chains fell from 300 to 205 while column 1's rose from 44 to 82, against a prediction for column 1

Delivered parts (releases 1.1.1 to 1.6.1)
-----------------------------------------

Each part that is delivered is its release line's RTL with ``fix/rtl.patch`` applied last, which gates beat 0's ``ing_ready`` by the current ``CTRL.ACCEPT_EN`` (section Units) and resets the ``clk_fab`` side from ``fab_reset_q`` (section Synchronizer depths), laid out again from synthesis in its slot: ``GRADE=64`` (release 1.1.1, release 1.1's function with release 1.2's one-cell reset bypass, signed off by ``signoff/oaken_ha_64.toml`` on the 900 MHz limits), ``GRADE=1ghz`` (release 1.2.1), ``GRADE=lp`` (release 1.3.1) and ``GRADE=rev`` (release 1.6.1). Each part's functional inputs whose farthest load lies over 40 um from their pin drive that wire through a cell at the pin, as the derivative's do (``FLOW_PORT_WIRE_MAX_UM``): a BUFx4 in release 1.6.1, and in releases 1.1.1, 1.2.1 and 1.3.1 an HB1xp67 delay cell (``FLOW_PORT_WIRE_BUFFER``), since those inputs need hold delay from their pins in any case and the low-power part's area goal left no room for a BUFx4 beside the delay cells (run ``port-buffers``). Release 1.2.1 keeps the tree stage's enable limit, and release 1.6.1 takes two more settings (run ``fix-layouts``):

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Setting
     - What the stages do
     - In release 1.6.1
   * - ``FLOW_PORT_REFERENCE_WIRES``
     - The constraints are read again before the tree stage's repairs, and on the global route's and the extracted wires before the route stage's, so that the port budgets count from the register that the sign-off chooses with its wires in place.
     - on: delay cells 5,693 to 5,067 on one netlist (run ``fix-layouts``)
   * - ``FLOW_PASSTHROUGH_LEAD``
     - Each leaf buffer that clocks only first-stage pass-through registers moves onto the input net of the buffer above it, unless a register would then come more than 40 ps ahead of the mean clk_core arrival at SS.
     - on: delay cells 5,067 to 4,870 on that netlist; on release 1.6.1's, 29 of 32 leaf nets moved, 4,479 delay cells and 10,567.8 um2 of cell area

Size
----

The list count moves the size most. The first synthesis gave about 20,450 cells plus 234 for each list, and the first placement before the clock tree added taps, end caps and repair buffers. ``NUM_LISTS`` is set to 64, which places 42,748 instances (run ``lists-64``). The clock tree and the hold buffers, which the design review budgets at about 8,300 instances, bring the expected total to about 51,000, the nearest to the target of 50,000 that the legal range of 64 to 160 gives. The counts at every list count that was tried are in run ``first-synthesis``. The first routed design held 51,611 instances without fill, of them 1,010 clock buffers and 7,864 hold delay cells (run ``signoff-64``). Most of those delay cells sat on scan joins between clock leaves, and reordering the chains by leaf after the tree brought the routed count to 48,432 with 4,662 delay cells (run ``closure-signoff``), within 4% of the target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured at 64 lists
   * - synthesized cells
     - 42,000 at 128 lists
     - 35,225
   * - flip-flops
     - 13,000 at 128 lists
     - 12,548
   * - placed instances before the tree
     - not estimated
     - 42,748
   * - list table cells per list
     - 190
     - 169, and 28 in the scheduler

RTL freeze
----------

The RTL is frozen at commit f858192, the last commit that changes ``rtl/``, with ``NUM_LISTS`` = 64. Later RTL changes need a reason from a report, a review or a failing test. The outline at freeze, set for 52% starting utilization from the first scan netlist, is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die width and height
     - 192.78 by 148.77 um
   * - die area
     - 28,679.88 um2
   * - core width and height
     - 190.62 by 146.61 um (3,530 sites by 543 rows)
   * - core area
     - 27,946.80 um2
   * - utilization at the floorplan, with scan flip-flops
     - 51.9%
   * - utilization routed, without fill (run ``signoff-64``)
     - 55.4%

Project checks
--------------

The sign-off command does not trace scan chains, simulate from an unknown state, judge the floorplan and latency targets, or use the hand-off views. Eleven checks of the project's own cover these. ``make signoff`` runs them after the command through ``SIGNOFF_CHECKS``, and ``make project-checks`` runs them alone. Each prints one line, ``CHECK name: PASS`` or ``CHECK name: FAIL``, with its figure and the file that it read, and a miss stands in the pending list under that name. A check whose input, tool or report is missing fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Reads
     - Passes when
     - Limit from
   * - ``scan_flush``
     - Final netlist and the chain order that the clock tree stage leaves
     - With ``test_mode`` and ``scan_en`` high, each clock shifts alone for twice the longest chain. Every chain returns the pattern after exactly its length, inverted once by each flop, and every flop then holds the bit of its recorded position.
     - Scan plan, chains 0 to 14 on ``clk_core`` and chain 15 on ``clk_fab``
   * - ``reset_unknowns_rtl``, ``reset_unknowns_netlist``
     - RTL and final netlist
     - In four states from an unknown start, with inputs idle and both resets held for their minimum lengths, ``ing_ready``, ``egr_valid``, ``egr_last``, ``cpl_ready``, ``ahb_hreadyout`` and ``ahb_hresp`` are 0 or 1 at every falling edge of either clock for 600 ``clk_core`` cycles after both resets are released. Three phases of ``clk_core`` against ``clk_fab`` are run.
     - Interface document, section Minimum reset lengths
   * - ``clock_tree``
     - Routed layout, or the clock-tree layout before routing, in every mode at SS, FF and TT
     - Every register clock pin has a clock arrival, and every register on a port path is clocked. The insertion delay and the spread of the arrivals are reported. Where the constraints set ``set_max_transition -clock_path``, every pin of the clock tree is held to it; the constraints set no such limit now. Skew at the port registers is judged by the sign-off's clocks check alone.
     - The specification's insertion-delay target, reported
   * - ``utilization``
     - Floorplan log and final layout
     - The floorplan with the first scan netlist rounds to 52%. The final figure is reported beside it. Cells, taps and macros count, and fill and decap do not.
     - The specification's starting utilization
   * - ``slvt_share``
     - Final netlist
     - SLVT cells are at most 35% of the instances, with fill, decap and taps left out.
     - The specification's SLVT limit
   * - ``withdrawn_final``
     - Run-time library set, final netlist, DEF and GDS
     - No name holds a 256x64 shape.
     - The specification's technology change
   * - ``bench_latency``
     - Report of the sign-off run of ``make signoff`` and its gate runs of ``test=latency`` on the final netlist
     - The bench check passed in that run, ``bench_latency_cycles`` is at most 10, and each gate run passed with a latency of at most 10.
     - The specification's accept-to-issue bound
   * - ``handoff_lef``
     - LEF abstract and DEF of the hand-off
     - Size, signal and supply pins (names, directions, layers, shapes, edges) equal the DEF's, M1 to M7 are closed and M8 and M9 are not.
     - The hand-off views
   * - ``handoff_liberty``
     - Timing models, final netlist and SPEF of each corner
     - One boundary path of each port group, timed in the model and in the flat routed block at SS, TT and FF, agrees within 5 ps.
     - The hand-off views
   * - ``withdrawn_handoff``
     - Every hand-off view, the committed views and the library set
     - No name holds a 256x64 shape.
     - The specification's technology change

The simulations run on the simulator without delays. Netlist cells take the platform's behavioural models, copied at run time under their LVT and SLVT names because the platform ships RVT models only. The memories take the project's models. OpenSTA reads the clock arrivals in one session for each mode and corner. The timer passes no clock through an ICG whose test enable is held at 1, so in shift mode the test enables of the gates are set to 0 for the reading only. ``make project-checks-selftest`` shows each check failing on a bad input from ``tests/cases``.

``make bench-random-start``, which CI runs, simulates the 12 bench runs on the RTL from four random start states of the design with the RTL's assertions on. The assertions hold from the edge after a reset was first seen, and its case shows them firing once that guard is taken off a copy of the RTL.
