Oaken-HA interface
==================

Oaken-HA sits between the transaction layer of one x8 PCIe Gen5 root port and the coherent fabric. It takes 64-byte posted writes on the ingress port, holds them in 256 buffer entries, and sends them on the egress port in the order that the ordering rules below allow. The fabric answers each write with a completion that names its entry. Software programs the block through a 32-bit AHB-Lite slave. This document gives what is seen at every port and register, fully enough to verify the block from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk_core``
     - 900 MHz (1.111 ns). Clocks every port except the AHB slave, and every register of the register file.
   * - ``clk_fab``
     - 300 MHz (3.333 ns), asynchronous to ``clk_core``. Clocks the AHB slave only.
   * - ``rst_core_n``
     - Active low, asynchronous at the pin. It is synchronized into ``clk_core`` by three flip-flops and into ``clk_fab`` by two, and acts synchronously in both.
   * - ``rst_fab_n``
     - Active low. It is asserted at any time and deasserted synchronously to ``clk_fab``, as AHB's HRESETn. The ``clk_fab`` logic takes a fall from one ``clk_fab`` register of the pin: the AHB outputs show their reset values from the edge at which that register samples the pin low, the logic behind them is reset from the next edge on, and it leaves reset at the first edge that samples the pin high. In test mode the pin resets the ``clk_fab`` logic directly. It is synchronized into ``clk_core`` by two flip-flops, where it resets the core half of the register bridge.
   * - ``test_mode``, ``scan_en``
     - Both 0 in functional operation. Both 1 in scan shift, where both clocks run at 10 ns. ``test_mode`` makes the reset pins drive the internal resets directly, so that test can control them.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Scan chains 0 to 14 are on ``clk_core`` and chain 15 holds every ``clk_fab`` flip-flop. The chains are inserted after synthesis. In functional mode ``scan_out`` carries no defined value (the RTL drives 0).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 4 ``clk_fab`` periods (13.33 ns, 12 ``clk_core`` cycles)
     - It must be sampled low by the two-flop ``clk_fab`` synchronizer at two edges at least, with one edge of margin for metastability, so that the AHB side of the bridge is reset and aborts its access.
   * - ``rst_fab_n``
     - 2 ``clk_fab`` periods (6.67 ns)
     - The ``clk_fab`` logic needs two edges that sample it low, one for its register and one to reset the logic behind it, and two periods give two for a fall at any phase. Two periods cover six ``clk_core`` edges, so the two-flop ``clk_core`` synchronizer sees the reset with margin.

Both resets are asserted together at power-up, with both clocks running, for at least these lengths. Each reset can also be asserted alone at any time.

Reset behaviour
~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - ``rst_core_n`` low
     - From the third ``clk_core`` edge after it falls at the latest, ``ing_ready``, ``egr_valid`` and ``cpl_ready`` are low. They stay low until the third ``clk_core`` edge after it rises. Every entry, list, epoch, counter and register of the register file returns to its reset value. A line partly sent on egress is abandoned, and no completion is expected for any write issued before the reset.
   * - ``rst_core_n`` seen by the AHB side
     - An AHB transfer whose address phase is sampled while the ``clk_fab`` copy of ``rst_core_n`` is low ends with an ERROR response, and so does a transfer that is still in wait states at a ``clk_fab`` edge that samples that copy low. The copy follows the pin through two ``clk_fab`` flip-flops.
   * - ``rst_fab_n`` low
     - From the first ``clk_fab`` edge that samples it low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and ``ahb_hrdata`` is 0. A transfer in progress is abandoned. A write whose request had already reached the core before the reset may still take effect, with its own address and data, up to four ``clk_core`` edges later, counted from the first ``clk_fab`` edge that samples the reset low. Counted from the pin's fall, a write whose request left ``clk_fab`` at the edge before the fall can take effect at the fifth ``clk_core`` edge. Both halves of the register bridge take the reset from one ``clk_fab`` register of the pin, so a fall at any time, close to a ``clk_fab`` edge included, never executes an access a second time. No other register of the register file changes, and ingress, egress and completion traffic goes on.
   * - after ``rst_fab_n`` rises
     - A transfer whose address phase is sampled at the first ``clk_fab`` edge with ``rst_fab_n`` high is taken and completes normally.
   * - after ``rst_core_n`` rises
     - ``CTRL.ACCEPT_EN`` is 0, so ``ing_ready`` stays low until software sets it. Software must set it only after the port's interrupted traffic has been aborted, the fabric has drained every earlier write, and the flag windows have been programmed again.

Ingress port
------------

Ingress is on ``clk_core``. A beat is transferred at a rising edge where ``ing_valid`` and ``ing_ready`` are both high. A line is two beats: beat 0 with ``ing_last`` low, then beat 1 with ``ing_last`` high. The port may lower ``ing_valid`` before its beat is taken, and may send beat 1 any number of cycles after beat 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ing_valid``
     - in
     - 1
     - The port offers a beat.
   * - ``ing_ready``
     - out
     - 1
     - The block takes the beat. It depends on the block's state only, never on ``ing_valid`` or the beat's contents.
   * - ``ing_data``
     - in
     - 256
     - Beat 0 holds bytes 0 to 31 of the line (byte ``k`` in bits ``8k+7:8k``), beat 1 holds bytes 32 to 63.
   * - ``ing_be``
     - in
     - 32
     - Byte enables of the beat, bit ``k`` for byte ``k`` of the beat.
   * - ``ing_last``
     - in
     - 1
     - High on beat 1.
   * - ``ing_addr``
     - in
     - 46
     - Line address (bits 51:6 of the byte address), read on beat 0.
   * - ``ing_rid``
     - in
     - 16
     - Requester ID, read on beat 0.
   * - ``ing_ro``
     - in
     - 1
     - Relaxed-ordering bit, read on beat 0.
   * - ``ing_fence``
     - in
     - 1
     - Fence flag, read on beat 0.

``ing_ready`` is high when the core is out of reset and either of these holds:

* beat 1 of a line is expected (beat 1 is never refused, even if ``CTRL.ACCEPT_EN`` has been cleared since beat 0);
* beat 0 is expected, ``CTRL.ACCEPT_EN`` holds 1 in that cycle and in the one before, the buffer can take the line (see Capacity and flow control), and the epoch ring can take the write (see Fences).

No beat 0 is taken after the ``clk_core`` edge at which a ``CTRL`` write sets ``ACCEPT_EN`` to 0, and one taken at that edge is classified by the old value. After the edge at which a write sets ``ACCEPT_EN`` to 1, beat 0 is taken from the second edge on. A beat 0 is classified by the ``CTRL`` value held in the cycle in which it is taken.

Framing
~~~~~~~

The beat after a beat 0 is always taken as beat 1 of that line, whatever its ``ing_last``. When beat 0 is expected, a beat with ``ing_last`` high is taken and dropped. It is not counted and has no other effect. This case arises after a reset of the core alone, when the port sends the second half of a line that it started before the reset.

Egress port
-----------

Egress is on ``clk_core``. A beat is transferred at a rising edge where ``egr_valid`` and ``egr_ready`` are both high. Once ``egr_valid`` is high, it and every egress output stay unchanged until the beat is transferred, except in a reset of the core. Beat 1 of a line is offered from the cycle after its beat 0 is transferred, and lines are never interleaved.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``egr_valid``
     - out
     - 1
     - A beat is offered.
   * - ``egr_ready``
     - in
     - 1
     - The fabric takes the beat.
   * - ``egr_data``
     - out
     - 256
     - Beat 0 holds bytes 0 to 31 of the line as received, beat 1 bytes 32 to 63.
   * - ``egr_be``
     - out
     - 32
     - The byte enables received with the same beat.
   * - ``egr_last``
     - out
     - 1
     - High on beat 1.
   * - ``egr_addr``, ``egr_rid``, ``egr_ro``
     - out
     - 46, 16, 1
     - ``ing_addr``, ``ing_rid`` and ``ing_ro`` of the line as received, on both beats.
   * - ``egr_tag``
     - out
     - 8
     - The entry that holds the line, on both beats. No two lines that are issued and not completed carry the same tag.

Completion port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cpl_valid``
     - in
     - 1
     - A completion is offered. At most one is transferred in a cycle.
   * - ``cpl_ready``
     - out
     - 1
     - High whenever the core is out of reset.
   * - ``cpl_tag``
     - in
     - 8
     - The ``egr_tag`` of the completed line.

A completion tells the block that the line of that tag is globally observed. The fabric sends it after beat 1 of the line. A completion whose tag is not issued and uncompleted (never issued, already completed, or issued before a reset of the core) is dropped: ``DROPPED`` counts it, ``STATUS.CPL_DROP`` is set, and nothing else changes. An accepted completion frees the entry, so the tag can be used again.

A completion of a write issued before a reset of the core is dropped only until its tag is issued again. From then on it is taken as the completion of the new write, so the fabric must return no completion for a write issued before a reset of the core (clarified in release 1.2).

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk_core`` cycles. The value that ``pt_in`` holds at edge ``n`` is registered there, moves to the second stage at edge ``n+1``, and is driven on ``pt_out`` from just after edge ``n+1`` until edge ``n+2``. A neighbour that launches ``pt_in`` at edge ``n-1`` thus sees it on ``pt_out`` two edges later. Both stages have no reset and no enable, so the bus keeps moving during either reset.

Ordering
--------

Every write is mapped to one of ``NUM_LISTS`` lists by its requester ID::

    list = (ing_rid[15:8] ^ ing_rid[7:0]) mod NUM_LISTS

``NUM_LISTS`` is read from ``CONFIG``. It is 64 in releases 1.0.1 to 1.3, where ``CONFIG`` reads 0x0100_0040, and 128 in the 128-list derivative (release 1.4), where it reads 0x0100_0080 and the list is the low seven bits of the two bytes' XOR. Nothing else at the ports changes with the list count. Writes of different IDs that share a list are ordered as if they had one ID. A write is strong when ``ing_ro`` is 0, when its line address lies inside an enabled flag window as programmed at the cycle its beat 0 is accepted, or when ``CTRL.STRICT`` is 1 at that cycle. Every other write is relaxed. ``CTRL.STRICT`` is new in release 1.1, and with it at 0 the block orders writes as release 1.0 did.

A write is issued when the block grants it. Its beat 0 appears on egress afterwards. The rules, stated at the ports:

.. list-table::
   :header-rows: 1

   * - Rule
     - Outcome
   * - Writes of one list
     - Leave on egress in the order their beat 0 was accepted.
   * - Strong write ``S``
     - Its beat 0 is transferred on egress only after the completion of every write of its list accepted before ``S`` has been transferred on the completion port.
   * - Fence write ``F`` (``ing_fence`` high)
     - Every write accepted after ``F``, of any list, has its beat 0 transferred on egress only after the completions of ``F`` and of every write accepted before ``F`` have been transferred. ``F`` itself is ordered by the two rules above only.
   * - Writes of different lists in one epoch
     - Granted in the round-robin order of the next section.
   * - A completion and an append to one list in the same cycle
     - Both take effect. A strong write appended then counts the completed write as no longer outstanding.

Grant order
~~~~~~~~~~~

The block grants at most one write every two ``clk_core`` cycles, and granted lines leave egress in the order of their grants. A list can be granted when its oldest write that is not yet granted is held by none of the rules above. Among the lists that can be granted, the grant goes to the lowest-numbered list above the list granted last, or, when none above it can be granted, to the lowest-numbered list. The first grant after ``rst_core_n`` counts from list 0 as if list ``NUM_LISTS`` - 1 had been granted last, so it goes to the lowest-numbered list that can be granted.

When every list holds writes that can all be granted, as after writes have been accepted with ``CTRL.ISSUE_EN`` at 0 and the bit is then set, the lines leave in passes of one line for each list, in the order 0, 1 to ``NUM_LISTS`` - 1, starting above the list granted last. How many cycles after its beat 0 is accepted, or after the completion that it waits for is transferred, a list can first be granted is not specified. The order of lists whose writes become ready in nearly the same cycles is therefore fixed only by this rule and not by their order of arrival (clarified in release 1.5).

Fences
~~~~~~

Each write carries the current epoch. A fence write carries the current epoch and then closes it, so the next write opens the next epoch. An epoch ends when it is closed and every write in it has completed. Four epochs can be open at once. When four are open and the newest has been closed by a fence, beat 0 is refused until the oldest ends, and is taken again from the fifth ``clk_core`` edge after the one that transfers the completion that ends it. ``STATUS.EPOCHS_FULL`` shows this state.

Capacity and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~

A line holds an entry from the ``clk_core`` edge after its beat 1 is accepted to the second edge after its completion is transferred, and ``STATUS.ENTRIES`` and ``EMPTY`` count it over that time. When all 256 entries are in use, beat 0 is refused, and a completion lets it be taken from the fourth ``clk_core`` edge after the one that transfers the completion. Egress holds four lines. With ``egr_ready`` held low, the block keeps accepting writes until its entries are used up.

Entries are handed out in a fixed order, which ``egr_tag`` shows. Bit 7 of an entry is its bank. The first line after a core reset takes entry 128. Each later line takes the entry that was chosen when the line before it took its own: the lowest free entry of the other bank, or of the same bank when the other had none free. A line takes its entry when its beat 1 is accepted. An entry whose completion was transferred at least two ``clk_core`` edges before that beat 1 counts as free for the choice made then. When no entry was free at that point, the choice is made at the first edge with a free entry, in the same way. With no completion in between, the lines after a core reset take entries 128, 0, 129, 1 and so on.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With entries free and ``egr_ready`` high, the block accepts one line every two ``clk_core`` cycles and issues one line every two cycles, for one requester ID as for many: 64 bytes per 2.222 ns, or 28.8 GB/s each way.

These rates are for relaxed writes. A strong write is not granted until the completions that it waits for have been transferred, and writes of other lists are granted meanwhile as the other rules allow. While every write of a list is strong, as every write accepted with ``CTRL.STRICT`` at 1 is, the list has at most one write issued and not completed. It then sends at most one line for each round trip of a completion, and the rates depend on the fabric's completion latency and on how many lists have writes waiting (clarified in release 1.2).

With the block idle, ``CTRL`` at 3, a relaxed write without fence, beat 1 directly after beat 0, and ``egr_ready`` high, beat 0 of the write is transferred on egress exactly 8 ``clk_core`` edges after the edge that accepted its beat 0. The specification's bound is 10.

AHB-Lite slave
--------------

The slave is on ``clk_fab`` and decodes 12 address bits. A transfer is started by an address phase sampled at a ``clk_fab`` edge with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY. Every started transfer has wait states, with ``ahb_hreadyout`` low, while it crosses to ``clk_core`` and back. A transfer that ends with OKAY has ``ahb_hreadyout`` sampled high at the eighth ``clk_fab`` edge after the edge that samples its address phase, whatever the phase between the clocks. ``ahb_htrans[0]`` is not used. ``ahb_hwdata`` is read in the data phase, and the master must hold it until ``ahb_hreadyout`` is high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``
     - in
     - 1, 2, 1
     - Start of a transfer, as above.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address within the block's 4 KB.
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2 (32 bits).
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, valid in the last cycle of a read that ends with OKAY, and 0 at all other times, the last cycle of a write included.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low while a transfer is in progress.
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR, given as two cycles: the first with ``ahb_hreadyout`` low, the second with it high.

A transfer ends with ERROR when ``ahb_hsize`` is not 2, when ``ahb_haddr[1:0]`` is not 0, or when the core is in reset as the reset behaviour table states. Such a transfer changes nothing. A transfer to an unused address ends with OKAY: a read returns 0 and a write changes nothing.

A write takes effect in the core before its OKAY response. All fields of the register change at one ``clk_core`` edge (clarified in release 1.2). A register write that has ended applies to every write whose beat 0 is accepted afterwards. A write whose beat 0 is accepted while the register write is in progress may see the old or the new value, and sees the whole of one of them. A counter read returns the count at one cycle during the transfer.

Registers
---------

Every register is 32 bits, on ``clk_core``, reset by ``rst_core_n`` only.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0002
     - bit 0 ``ACCEPT_EN``: beat 0 may be accepted. bit 1 ``ISSUE_EN``: writes may be granted (lines already granted still leave). bit 2 ``STRICT`` (new in release 1.1): every write whose beat 0 is accepted while it is 1 is strong, whatever ``ing_ro`` and the flag windows give. Other bits read 0.
   * - 0x004
     - ``STATUS``
     - RW1C / RO
     - 0x0000_0002
     - bit 0 ``CPL_DROP``: a completion was dropped, write 1 to clear. bit 1 ``EMPTY`` (RO): no entry is in use. bit 2 ``EPOCHS_FULL`` (RO): beat 0 waits for the oldest epoch. bit 3 ``FULL_SEEN`` (new in release 1.5.1): all 256 entries were in use, write 1 to clear. bits 24:16 ``ENTRIES`` (RO): entries in use, 0 to 256.
   * - 0x008
     - ``CONFIG``
     - RO
     - ``NUM_LISTS`` + 0x0100_0000
     - bits 15:0 ``NUM_LISTS`` (64, or 128 in release 1.4), bits 31:16 the entry count (256).
   * - 0x010
     - ``ACCEPTED``
     - RO
     - 0
     - Lines accepted (beat 1 taken). Dropped orphan beats are not counted.
   * - 0x014
     - ``ISSUED``
     - RO
     - 0
     - Lines granted. With the block at rest it equals the lines sent on egress.
   * - 0x018
     - ``COMPLETED``
     - RO
     - 0
     - Completions accepted.
   * - 0x01C
     - ``FENCES``
     - RO
     - 0
     - Fence lines accepted.
   * - 0x020
     - ``DROPPED``
     - RO
     - 0
     - Completions dropped.
   * - 0x100 + 0x20 ``w``
     - ``WIN_BASE_LO[w]``
     - RW
     - 0
     - Bits 31:0 of window ``w``'s first line address, ``w`` from 0 to 7.
   * - 0x104 + 0x20 ``w``
     - ``WIN_BASE_HI[w]``
     - RW
     - 0
     - Bits 13:0 hold bits 45:32 of the first line address. Other bits read 0.
   * - 0x108 + 0x20 ``w``
     - ``WIN_LIMIT_LO[w]``
     - RW
     - 0
     - Bits 31:0 of the window's last line address.
   * - 0x10C + 0x20 ``w``
     - ``WIN_LIMIT_HI[w]``
     - RW
     - 0
     - Bits 13:0 hold bits 45:32 of the last line address.
   * - 0x110 + 0x20 ``w``
     - ``WIN_CTRL[w]``
     - RW
     - 0
     - bit 0 ``ENABLE``.

``STATUS.FULL_SEEN`` is set at every ``clk_core`` edge at which all 256 entries are in use, that is, at which ``ENTRIES`` would read 256. It stays set after the entries drain and is cleared by a ``STATUS`` write with bit 3 set. A write with bit 3 at 0 leaves it. When the clear falls on an edge at which the entries are all in use, it stays set, so that no full buffer goes unflagged. ``rst_core_n`` clears it and ``rst_fab_n`` leaves it. Software reads it to learn that the port's traffic ran the buffer out. Releases 1.0.1 to 1.5 read 0 in bit 3.

Counters are 32 bits and wrap. Writes to read-only registers are ignored and end with OKAY. Bits that the table does not name read 0 and are ignored on write. Software must write them as 0, since a later release can give them a meaning. Release 1.1 made ``CTRL`` bit 2 the ``STRICT`` field, so software written for release 1.0 that sets that bit makes every write strong (clarified in release 1.2).

A line address ``a`` lies inside window ``w`` when ``ENABLE`` is 1 and ``BASE <= a <= LIMIT``, compared as 46-bit unsigned numbers. A window with ``BASE`` above ``LIMIT`` matches nothing.

The five registers of a window are written by separate transfers, and a write whose beat 0 is accepted between two of them is classified by the window as it stands then. To move or resize a window in traffic without letting a flag write leave as relaxed, software sets ``CTRL.STRICT`` or clears ``CTRL.ACCEPT_EN`` before the first of those transfers and restores it after the last has ended (clarified in release 1.2).
