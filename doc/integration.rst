Oaken-HA integration notes
==========================

Oaken-HA is one flat hard block, ``oaken_ha``, placed between the root port's transaction layer (south) and the coherent fabric (north), with the neighbour's read-return bus passing through it from west to east. These notes list what the surrounding design must provide and what it can rely on. Port timing and behaviour are specified in the interface document (Oaken-HA interface).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - The chip provides
   * - ``clk_core``
     - 900 MHz, entering at the middle of the south edge.
   * - ``clk_fab``
     - 300 MHz, asynchronous to ``clk_core``, on the south edge.
   * - ``rst_core_n``
     - Shared with the port's fabric-side logic of the egress and completion interfaces. Held low for at least 4 ``clk_fab`` periods.
   * - ``rst_fab_n``
     - The AHB bus's HRESETn, deasserted synchronously to ``clk_fab``, held low for at least 2 ``clk_fab`` periods.
   * - ``test_mode``, ``scan_en``
     - Both 0 in functional mode. Both 1 in scan shift, with both clocks at 10 ns.

A reset of the core alone
-------------------------

The root port's transaction layer is not reset with ``rst_core_n``. After such a reset:

* The fabric side of egress and completions must discard a line of which only beat 0 was transferred, and must return no completion for any write issued before the reset. It shares ``rst_core_n`` for this purpose.
* If the port sends beat 1 of a line that it started before the reset, the block takes and drops it.
* ``CTRL.ACCEPT_EN`` is 0. Software sets it only after the port's interrupted traffic has been aborted, every earlier write has drained from the fabric, and the flag windows have been programmed again. A flag write accepted earlier could otherwise overtake data that the reset erased.

Fabric
------

* A completion is returned only after beat 1 of its line has been transferred. The block does not check this.
* ``egr_ready`` may be held low for any time. The block keeps accepting writes until its 256 entries are used.
* ``cpl_ready`` is low only in reset. The fabric need not buffer completions otherwise.

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk_core`` cycles, through stages with no reset. The owner of the function must allow for the two cycles. Each bus budget is 445 ps of the period on either side of the block.

Scan
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14 are on ``clk_core`` and chain 15 is on ``clk_fab``. SDFH scan flip-flops have only an inverted output, so each chain inverts the pattern an odd or even number of times, as the chain's length and the ATPG description state.

Hand-off views
--------------

The block is delivered as GDS, a LEF abstract, a Liberty timing model for each corner, the constraints of each mode and the final netlist, built by ``make`` from the repository.
