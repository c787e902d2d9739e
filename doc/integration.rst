Oaken-HA integration notes
==========================

Oaken-HA is one flat hard block, ``oaken_ha``, placed between the root port's transaction layer (south) and the coherent fabric (north), with the neighbour's read-return bus passing through it from west to east. These notes give chip integration what it needs to place, connect, time and test the block from its hand-off views. Port timing and behaviour are specified in the Oaken-HA interface document. Figures name the run that measured them (see the run records).

Outline and pins
----------------

The die is 192.78 by 148.77 um (28,679.88 um2), wide east to west. The LEF abstract of release 1.0.1 obstructs M1 to M7 over the whole die except for an opening at each signal pin, so signals reach the block only at its edge pins, on the pin's own layer. Each opening runs in from the die's edge and clears its pin by 0.072 um on both sides and past its inner end, the spacing that M5 and M6 ask between a wire and a wide shape. The block's own metal inside an opening, other than that of the pin's net, is obstructed as drawn. ``clk_core`` and ``clk_fab`` are ``USE CLOCK``. Implant and threshold-voltage layers are not in the abstract, and the cut layers have no obstruction of their own, since a via needs the metal on both sides. A top with a port facing each of the 2,003 signal pins, routed on M2 to M7 by the project's router, connected every pin with no router violation and with every wire clear of the obstructions (run ``release-1.0.1``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - south
     - M5
     - 479
     - ingress, AHB, ``clk_core``, ``clk_fab``, both resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - M5
     - 372
     - egress and completions
   * - west
     - M6
     - 576
     - ``pt_in``
   * - east
     - M6
     - 576
     - ``pt_out``, each bit level with its ``pt_in`` bit

``clk_core`` enters at the middle of the south edge, and each clock pin drives one BUFx12 beside it, which feeds the tree. Signals inside the block route on M2 to M7. M8 and M9 carry only the supply grid.

Supply
------

VDD and VSS are the block's M9 straps, 2 um wide and 7.2 um apart for each net, over M8 straps every 10.8 um. The top joins them on M9 and may route or strap between them on M8 and M9, where the abstract has only the straps themselves.

The static drop was analysed with each rail fed at a bump grid on M9: a bump every 43.2 um east to west and every 45 um south to north, staggered against the other rail's, 12 bumps a rail over the die, each with a 16 um pad that covers three M9 straps of its net. With the memories taken at 2.0 mW per 128x64 macro and 1.5 mW for the 1R1W macro, the drop inside the block was 1.94% of VDD and 1.81% of VSS (run ``closure-signoff``), against a budget of 3% that this level was given whole. A package or top grid that feeds the block more sparsely, or adds drop of its own, must take that into account, since the two drops add. The memory power is an estimate (see Estimates below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Mean arrival at the port registers, SS, TT, FF (ps)
   * - ``clk_core``
     - 900 MHz (1.111 ns)
     - 258, 189, 150
   * - ``clk_fab``
     - 300 MHz (3.333 ns), asynchronous to ``clk_core``
     - 126, 92, 72

The block's port budgets count from the mean clock arrival at the registers behind each port group, measured from the clock pin (run ``closure-signoff``). The top must deliver its own launch and capture clocks so that this insertion delay is balanced, or budget the difference. Both clocks run at 10 ns in scan shift.

Port budgets
------------

Each budget is the share of the clock period taken outside the block, in functional mode. Minimum delays are 0. Every input is driven by a BUFx4_ASAP7_75t_R and every output sees 5 fF. In scan shift every port has 5 ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay
     - Output delay
   * - ingress (``clk_core``)
     - ``ing_*``
     - 500 ps
     - 500 ps (``ing_ready``)
   * - egress (``clk_core``)
     - ``egr_*``
     - 555 ps (``egr_ready``)
     - 610 ps
   * - completions (``clk_core``)
     - ``cpl_*``
     - 555 ps
     - 610 ps (``cpl_ready``)
   * - pass-through (``clk_core``)
     - ``pt_in``, ``pt_out``
     - 445 ps
     - 445 ps
   * - AHB (``clk_fab``)
     - ``ahb_*``
     - 1.67 ns
     - 1.67 ns
   * - other ports (``clk_core``)
     - ``rst_core_n``, ``test_mode``, ``scan_en``
     - 500 ps
     - none

``rst_fab_n`` is timed like the AHB inputs, and it reaches ``clk_core`` only through a ``clk_fab`` register and a two-flop synchronizer. ``rst_core_n`` is asynchronous at the pin and synchronized in each domain.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Sequence
   * - ``rst_core_n``
     - 4 ``clk_fab`` periods (13.33 ns)
     - Asserted and deasserted at any time, with both clocks running. Inside, three ``clk_core`` flip-flops and two ``clk_fab`` flip-flops synchronize it. ``ing_ready``, ``egr_valid`` and ``cpl_ready`` are low from the third ``clk_core`` edge after it falls until the third edge after it rises.
   * - ``rst_fab_n``
     - 2 ``clk_fab`` periods (6.67 ns)
     - Asserted at any time and deasserted synchronously to ``clk_fab``, as AHB's HRESETn. An AHB transfer in the first ``clk_fab`` cycle after it rises is taken.

At power-up both resets are asserted together, with both clocks running, for at least these lengths. Either can also be asserted alone at any time. The fabric side of the egress and completion interfaces shares ``rst_core_n``.

A reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The root port's transaction layer is not reset with ``rst_core_n``. After such a reset:

* The fabric side of egress and completions must discard a line of which only beat 0 was transferred, and must return no completion for any write issued before the reset.
* If the port sends beat 1 of a line that it started before the reset, the block takes and drops it.
* ``CTRL.ACCEPT_EN`` is 0, and ``ing_ready`` stays low until software sets it. Software must first abort the port's interrupted traffic, let every earlier write drain from the fabric, and program the flag windows again, since they were reset too. Only then does it write ``CTRL`` with ``ACCEPT_EN`` (and ``ISSUE_EN``) set. A flag write accepted earlier could otherwise overtake data that the reset erased.

Fabric
------

* A completion is returned only after beat 1 of its line has been transferred. The block does not check this.
* ``egr_ready`` may be held low for any time. The block keeps accepting writes until its 256 entries are used.
* ``cpl_ready`` is low only in reset, so the fabric need not buffer completions otherwise.

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk_core`` cycles, through stages with no reset and no enable, so the bus moves during either reset. The owner of the function must allow for the two cycles. Each side of the block has 445 ps of the period for the bus.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
     - Pattern at ``scan_out``
   * - 0 to 9
     - ``clk_core``
     - 831
     - inverted
   * - 10 to 14
     - ``clk_core``
     - 830
     - as shifted in
   * - 15
     - ``clk_fab``
     - 88
     - as shifted in

Release 1.1 adds one flip-flop to chain 4 (``CTRL.STRICT``, after ``CTRL.ISSUE_EN``) and one to chain 6 (its sample at beat 0, after the relaxed-ordering bit of beat 0). Both chains then hold 832 flip-flops, and their pattern at ``scan_out[4]`` and ``scan_out[6]`` is no longer inverted. Every other chain is unchanged.

The flip-flops are SDFH, which have only an inverted output, so a chain of odd length inverts its pattern. In scan shift ``test_mode`` and ``scan_en`` are both 1 and both clocks run at 10 ns. ``scan_en`` opens every clock gate. ``test_mode`` makes both reset pins drive the internal resets directly, bypassing the synchronizers, so that the tester controls them. The constraints cover the functional and scan shift modes, and capture is not timed. In functional mode both are 0 and ``scan_out`` carries no defined value. The chains were stitched by location after placement and reordered leaf by leaf after the clock tree, and the project's scan flush shifts a pattern through every chain of the final netlist.

Hand-off views
--------------

Release 1.1 keeps the pins, outline and abstract of release 1.0.1. ``make eco-handoff`` builds its views into ``build/handoff/eco1``, and its LEF abstract and timing models are committed in ``views/1.1``.

``make handoff`` builds the views from the final layout into ``build/handoff``: the GDS with fill, the LEF abstract, a Liberty timing model and SPEF for each of SS, TT and FF, the constraints of each mode as resolved on the layout, the final netlist with and without taps and fill, and the DEF. The LEF abstract and the timing models are also committed in ``views``.

* The timing models are of the functional mode. Their setup and hold values include the block's 5% derates, and their clock-to-output arcs take the top's own cell derate.
* Each model was written in a session with its one corner loaded, from the functional constraints without a driving cell on the clock ports, so the top's own clock driver is not counted twice.
* The models hold a setup and a hold arc from ``rst_core_n`` to ``clk_fab``, which the block's own constraints bound by ``set_max_delay`` and leave untimed for hold. The top must treat that arc as the crossing that it is.
* The written constraints take their port budgets from a register inside the block (``-reference_pin``), so they serve to time the block flat, not a top that uses the timing model.
* Each model of the four delivered parts was written with a gate's inputs that carry one net timed one at a time, as the sign-off times them, and in each of those parts every functional input whose farthest load lies over 40 um from its pin meets a cell beside the pin, so that the model's pin capacitance is one cell input and a short wire.
* The project's Liberty check compares one boundary path of each port group in the model with the flat routed block at each corner, 60 figures within 5 ps. The figures of each release are in its section of the release notes and in its run record.

The 1 GHz grade (release 1.2)
-----------------------------

The 1 GHz grade is placed, connected and tested as release 1.1. Its abstract is pin for pin that of release 1.1: the same outline, and the same 2,005 PIN sections, signal and supply, with the same layers, shapes, directions and uses (``make check-lef-pins GRADE=1ghz``). The inside of the block is laid out again, so the obstructions of the abstract differ, and ``make handoff GRADE=1ghz`` builds its views into ``build/1ghz/handoff``, with the LEF abstract and the timing models committed in ``views/1.2``. A top routed to every pin of the grade's abstract passed with no router violation (run ``1ghz-signoff``).

What differs for integration:

* ``clk_core`` runs at 1 GHz (1.0 ns) at SS. ``clk_fab`` stays at 300 MHz and both clocks at 10 ns in scan shift. The port budgets are the same in ns, and the crossings are bounded to one clk_core period, 1.0 ns. The mean clk_core arrival at the port registers is 270, 198 and 157 ps at SS, TT and FF, and that of clk_fab 157, 115 and 91 ps (run ``1ghz-signoff``).
* The source constraints read the clk_core period in ps from the environment variable ``CORE_PERIOD_PS``, 1000 for the grade and 1111 for the 900 MHz part, and stop when it is unset. The written constraints in ``sdc/`` and the timing models are resolved at the grade's period.
* The timing models in ``views/1.2`` are timed at 1.0 ns. The project's Liberty check compared all 60 figures with the flat grade within 5 ps (worst 1.4 ps).
* The static drop inside the block is 2.15% of VDD and 2.01% of VSS, with the memories taken at 2.23 mW per 128x64 macro and 1.67 mW for the 1R1W macro and the bump grid of the 900 MHz part, and the block's power on the workload is 124.5 mW at TT (estimates, run ``1ghz-signoff``).
* Scan has the same 16 chains with their ports at the same pins. Chains 0 to 11 hold 831 flip-flops and invert their pattern, chains 12 to 14 hold 830, and chain 15 holds the 88 clk_fab flip-flops.
* The reset synchronizers' test bypass is one AO22 cell in the grade. Reset behaviour is that of release 1.1.

The low-power part (release 1.3)
--------------------------------

The low-power part is placed, connected and tested as release 1.1, and runs at the same periods. Its abstract is pin for pin that of release 1.1: the same outline, and the same 2,005 PIN sections, signal and supply, with the same layers, shapes, directions and uses (``make check-lef-pins GRADE=lp``). The inside of the block is laid out again, so the obstructions of the abstract differ, and ``make handoff GRADE=lp`` builds its views into ``build/lp/handoff``, with the LEF abstract and the timing models committed in ``views/1.3``. A top routed to every pin of the part's abstract passed with no router violation (run ``lp-signoff``).

What differs for integration:

* **Memory clocking.** Each memory clock is gated inside the block by its access enable: each bank of the data and header buffers by its chip enable, with one clock gate and one BUFx12 for each of the bank's two macro columns, and the 1R1W macro's write and read clocks by its write and read enables. ``scan_en`` opens every gate in shift, so scan and the macros' shift behaviour are those of release 1.1. The gates join the clock tree so that the macros are clocked 16 to 34 ps ahead of the registers around them. Nothing of this is seen at the pins.
* **Power.** At the sustained rate the block draws 88.0 mW at TT against 115.4 mW for release 1.1, with the memories taken at the specification's 2.0 and 1.5 mW each, since each bank is clocked on one edge in two; over the whole workload, where the banks are idle more often, it draws 74.4 mW against 112.2 mW. The memory clock pins fall from 53.3 to 25.9 mW at the sustained rate. The static drop inside the block is 1.67% of VDD and 1.03% of VSS at the sustained rate's power (estimates, runs ``lp-signoff`` and ``lp-power``).
* **Timing models.** The timing models in ``views/1.3`` are timed at 1.111 ns, as those of release 1.1, from the part's own layout, and the project's Liberty check compared their figures with the flat part at SS, TT and FF. The mean clk_core arrival at the port registers is 272, 200 and 159 ps at SS, TT and FF, and that of clk_fab 142, 104 and 82 ps (run ``lp-signoff``).
* Scan has the same 16 chains with their ports at the same pins; the chains are stitched anew by the part's own placement.
* The reset synchronizers' test bypass is one AO22 cell, as in release 1.2. Reset behaviour is that of release 1.1.

The 128-list derivative (release 1.4)
-------------------------------------

The derivative is connected and tested as the low-power part and runs at the same periods, with 128 lists. ``CONFIG`` reads 0x0100_0080, and the list of a write is the low seven bits of the XOR of its requester ID's two bytes. Nothing else at the ports changes. ``make handoff GRADE=128`` builds its views into ``build/128/handoff``, with the LEF abstract and the timing models committed in ``views/1.4``. A top routed to every pin of its abstract passed with no router violation (run ``128-signoff``).

What a top changes between the two sizes:

* **Outline.** The die is 208.926 by 161.19 um (33,677 um2) against 192.78 by 148.77 um, 16.146 um wider and 12.42 um taller, with the same 1.08 um from the die edge to the core. The block does not drop into the 64-list slot.
* **Pins.** The 2,003 signal pins and the two supply pins have the same names, directions, layers and sides: ingress, control, clocks, resets, test and scan on the south edge on M5, egress and completions on the north edge on M5, and the pass-through on M6, ``pt_in`` on the west edge and ``pt_out`` on the east edge, each bit level with its partner. The same pin script spreads them over the longer edges, so their positions move. The pass-through bits span y 30.3 to 138.4 um (23.8 to 132.0 um at 64 lists), ``clk_core`` enters at x 104.5 um (96.4), the AHB pins stay at x 19 to 27 um, and the ingress and egress pins lie at the positions that the pin placer chose for the derivative's own placement, which differ bit by bit from the 64-list part's. A top must take each abstract's pin positions as they stand.
* **Power.** At the sustained rate the derivative draws 90.2 mW at TT (the low-power part 88.0 mW), with the memories taken at the specification's 2.0 and 1.5 mW each. The static drop inside the block is 1.50% of VDD and 1.19% of VSS, and 1.38% of VDD in the east core, fed at the chip's bumps over this die: 16 VDD and 15 VSS bumps on the same lattice as at 64 lists, with the die's south-west corner where it lies under the 64-list die (estimates, run ``128-signoff``). The supply pins and the M9 straps keep their pitch.
* **Timing models.** The models in ``views/1.4`` are timed at 1.111 ns from the derivative's own layout, and the project's Liberty check compared their figures with the flat block at SS, TT and FF within 0.8 ps. The mean clk_core arrival at the port registers is 278, 205 and 164 ps at SS, TT and FF, and that of clk_fab 119, 87 and 69 ps (run ``128-signoff``).
* **Inputs.** Each functional input whose loads lie over 40 um from its pin meets a BUFx4 beside the pin (281 inputs), so that the pin's load is one cell input and a short wire.
* Scan has the same 16 chains with their ports on the south edge. Chains 0 to 14 hold 1,074 or 1,075 flip-flops on clk_core and chain 15 holds the 88 clk_fab flip-flops.

Spare cells and metal-only changes (releases 1.5 and 1.5.1)
-----------------------------------------------------------

Release 1.5 is the 128-list derivative with spare cells in its layout, and it is placed, connected and tested as release 1.4. Release 1.5.1 is release 1.5 with one metal-only change, ``STATUS.FULL_SEEN`` in bit 3 of ``STATUS``, which software reads as the interface specification gives it (section Registers). The function at the ports is otherwise that of release 1.4.

Between releases 1.4, 1.5 and 1.5.1 nothing changes at the pins, the outline, the supply pins or the port budgets. The inside of the block is laid out again for release 1.5, and its wiring on M2 to M4 changes for release 1.5.1, so the LEF abstract and the timing models are new files in ``views/1.5`` and ``views/1.5.1``. A top must read them in place of those of release 1.4 and compare them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Release 1.5.1
   * - die, signal and supply pins
     - 208.926 by 161.19 um, 2,003 and 2
     - 208.926 by 161.19 um, 2,003 and 2, as in release 1.4
     - 208.926 by 161.19 um, 2,003 and 2, as in release 1.5
   * - mean clk_core arrival at the port registers, SS, TT, FF (ps)
     - 278, 205, 164
     - 279, 204, 162
     - 279, 204, 162
   * - mean clk_fab arrival at the port registers, SS, TT, FF (ps)
     - 119, 87, 69
     - 123, 89, 71
     - 123, 89, 71
   * - timing models against the flat block, worst difference
     - 0.8 ps
     - 0.5 ps
     - 0.5 ps
   * - power at the sustained rate, TT (estimate)
     - 90.2 mW
     - 90.0 mW
     - 90.0 mW
   * - static drop, VDD and VSS (estimates)
     - 1.50%, 1.19%
     - 1.43%, 1.19%
     - 1.43%, 1.19%
   * - scan chains 0 to 14, flip-flops each
     - 1,074 or 1,075
     - 1,077 or 1,078
     - 1,077 or 1,078, as in release 1.5
   * - scan chain 15, flip-flops
     - 88
     - 90
     - 90

The spare flip-flops join the scan chains of their own clock, so the chain lengths change in release 1.5, and with them the chains whose pattern is inverted at ``scan_out``: chains 5 to 14 in release 1.5, against chains 0 and 1 in release 1.4, since every scan flip-flop of the kit shifts out the inverse of what it took. Release 1.5.1 uses a spare flip-flop that is already in a chain and leaves the chains as they are in release 1.5.

A later metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

A later change of the logic is made on the layout of release 1.5 in the same way as release 1.5.1:

#. The change is written as an RTL patch on the sources of release 1.5, and its effect at the ports and registers in the interface specification.
#. The patched RTL is synthesized again, only to give the reference against which the equivalence check proves the changed netlist.
#. The flow rebuilds release 1.5, and the metal-only stage stops unless the rebuilt DEF and GDS match the committed SHA-256 of the released base.
#. The nets that the change joins are listed by their function over register outputs and ports, and a script finds them in the base's netlist by their truth tables.
#. The mapping script joins the change to the spare cells of the nearest cluster whose flip-flop is on the clock of the logic it changes, with no cell added, moved, resized or removed.
#. The router draws only the new branches and the new nets, on M2 to M4 with V1 to V3, with the nets near the change held as special nets while it works.
#. The sign-off holds the result against a frozen table of release 1.5 (base layers, placement, clock tree and the held layers, M1 among them), with a goal on the nets rerouted. The change's own nets are listed under the table's ``except`` by the names that the frozen check prints, since each lands V1 vias on unchanged M1 pins. The project's checks hold the M1 mask at every changed V1 via and compare the two GDS files mask by mask, and the hand-off views are built and committed as for any release.

The wiring changes on M2 to M4 and V1 to V3, and the V1 vias' enclosures lie inside the cells' own M1 pins. A top keeps its pins, supply and budgets, and reads the new abstract and timing models.

Full-mask revision (release 1.6)
--------------------------------

Release 1.6 is the derivative taped out again on all layers with ``STATUS.FULL_SEEN`` in its RTL, and it is placed, connected and tested as release 1.5.1. Nothing changes at the pins, the outline, the pin order, the supply pins, the bump map or the port budgets, so it drops into release 1.4's slot. The inside of the block is laid out again, and its LEF abstract and timing models are new files in ``views/1.6``, pin for pin those of release 1.4 (``make check-lef-pins GRADE=rev``). A top routed to every pin of the abstract passed with no router violation. The base holds 50 unused spare clusters by release 1.5's rule (``doc/spare_map_rev.rst``), and a later metal-only change is drawn on it as on release 1.5, against the SHA-256 of its final DEF and GDS in ``views/fingerprints.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1
     - Release 1.6
   * - die, signal and supply pins
     - 208.926 by 161.19 um, 2,003 and 2
     - 208.926 by 161.19 um, 2,003 and 2, as in release 1.4
   * - mean clk_core arrival at the port registers, SS, TT, FF (ps)
     - 279, 204, 162
     - 288, 210, 166
   * - mean clk_fab arrival at the port registers, SS, TT, FF (ps)
     - 123, 89, 71
     - 140, 102, 81
   * - timing models against the flat block, worst difference
     - 0.5 ps
     - 0.5 ps
   * - power at the sustained rate, TT (estimate)
     - 90.0 mW
     - 90.5 mW
   * - static drop, VDD and VSS (estimates)
     - 1.43%, 1.19%
     - 1.43%, 1.18%
   * - scan chains 0 to 14, flip-flops each
     - 1,077 or 1,078
     - 1,077 or 1,078
   * - scan chain 15, flip-flops
     - 90
     - 90

The chains whose pattern is inverted at ``scan_out`` are those of odd length, since every scan flip-flop of the kit shifts out the inverse of what it took: chains 6 to 14 in release 1.6.

The delivered parts (releases 1.1.1, 1.2.1, 1.3.1 and 1.6.1)
-------------------------------------------------------------

Releases 1.1.1, 1.2.1 and 1.3.1 are placed, connected and tested as releases 1.1, 1.2 and 1.3, in the same slot, and release 1.6.1 as release 1.6, in release 1.4's slot. Nothing changes at the pins, the outline, the pin order, the supply pins, the bump map or the port budgets, and each abstract is pin for pin that of its slot (``make check-lef-pins``). Each part is laid out again, so its LEF abstract and timing models are new files in ``views/1.1.1``, ``views/1.2.1``, ``views/1.3.1`` and ``views/1.6.1``, and a top must read them in place of the earlier ones. A top routed to every pin of each abstract passed with no router violation (run ``port-buffers``).

Two things differ at the ports from the releases before them. ``ing_ready`` is low for beat 0 from the ``clk_core`` edge at which a ``CTRL`` write clears ``ACCEPT_EN``, where the earlier releases take one more beat 0. ``rst_fab_n`` may fall at any time, as HRESETn may: the ``clk_fab`` side takes the fall from one register, the AHB outputs show their reset values from the edge at which that register samples it, and no register access is executed twice. The pin must still rise synchronously to ``clk_fab`` and stay low for two ``clk_fab`` periods.

In releases 1.1.1, 1.2.1 and 1.3.1 each functional input whose farthest load lies over 40 um from its pin meets an HB1xp67 delay cell at the pin (306, 329 and 279 inputs), and in release 1.6.1 a BUFx4 (278), so that the pin's load is one cell input and a short wire; the cells of some pass-through inputs stand past the first macro column, up to 32 um from their pins, where the legaliser took them.

The figures below are from each part's sign-off in run ``port-buffers``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1.1
     - 1.2.1
     - 1.3.1
     - 1.6.1
   * - mean clk_core arrival at the port registers, SS, TT, FF (ps)
     - 274, 200, 159
     - 267, 195, 155
     - 272, 200, 159
     - 287, 211, 168
   * - mean clk_fab arrival at the port registers, SS, TT, FF (ps)
     - 129, 94, 74
     - 128, 93, 73
     - 128, 93, 73
     - 141, 103, 81
   * - timing models against the flat block, worst difference
     - +0.4 ps
     - +0.7 ps
     - +0.6 ps
     - +0.7 ps
   * - power over the workload, TT (estimate)
     - 112.9 mW
     - 124.9 mW
     - 88.4 mW
     - 90.8 mW
   * - static drop, VDD and VSS (estimates)
     - 1.95%, 1.81%
     - 2.16%, 2.01%
     - 1.62%, 1.03%
     - 1.52%, 1.18%
   * - scan chains 0 to 14, flip-flops each, and chain 15
     - 830 or 831, and 88
     - 830 or 831, and 88
     - 830 or 831, and 88
     - 1,077 or 1,078, and 90
   * - chains whose pattern is inverted at ``scan_out``
     - 0 to 11
     - 0 to 11
     - 0 to 11
     - 6 to 14

Chains of odd length invert their pattern, since every scan flip-flop of the kit shifts out the inverse of what it took.

Estimates
---------

The kit's memory views are typical only, and the block's memory models are the project's own. These figures rest on them and are estimates:

* every setup and hold slack of a path into or out of a macro, at every corner, and the macros' arcs inside the timing models;
* the power of the block and the static drop, which take 2.0 mW per 128x64 macro and 1.5 mW for the 1R1W macro;
* the memories' 50 ps hold at their inputs, which sets part of the hold repair.

The memories have no layout in the kit, so the GDS holds them as empty outlines.
