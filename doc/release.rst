Oaken-HA releases
=================

Release 1.0.1 of Oaken-HA is the block at ``NUM_LISTS`` = 64 as ``make signoff`` rebuilds it from a fresh clone of commit 42969b4. That run rebuilt every view below and gave SIGNOFF PASS with 29 checks in both modes at SS, TT and FF, with the record check comparing, and every project check passed (run ``release-1.0.1``, 35 minutes on 15 cores). The release bars of the sign-off passed on the same layout.

Release 1.1
-----------

Release 1.1 adds ``CTRL.STRICT`` (``CTRL`` bit 2, reset 0), which makes every write whose beat 0 is accepted while it is 1 strong, as the interface specification gives it. With the bit at 0 the block behaves as release 1.0.1. The change is a functional ECO on the final database of release 1.0.1: ``eco/rtl.patch`` and ``eco/tb.patch`` change a copy of the frozen RTL, testbench and model, and ``flow/eco_strict.tcl`` adds two scan flip-flops and four gates, with no cell of the start moved or removed and 20 nets rerouted. Scan chains 4 and 6 gain a flip-flop each and no longer invert their pattern. ``signoff/oaken_ha_eco1.toml`` signed it off with SIGNOFF PASS and its goals met (run ``eco1``, commit 3514320, the run that recorded its figures). ``make signoff`` from a fresh clone of commit 96aea2d rebuilt release 1.0.1 and the ECO and gave SIGNOFF PASS on both configurations, with both record checks comparing and every project check passing, in 70 minutes on 15 cores. The ECO's views are built by ``make eco-handoff`` into ``build/handoff/eco1``, and its LEF abstract and timing models are committed in ``views/1.1``. Its pins and abstract equal those of release 1.0.1.

Release 1.2
-----------

Release 1.2 is a 1 GHz grade of release 1.1 that drops into the same slot on the die: the same function, outline, pins, pin order and supply pins, with clk_core at 1.0 ns at SS. It is synthesized and laid out again from the RTL of release 1.1 with one patch of its own, ``grade/rtl.patch``, which builds the test bypass of the reset synchronizers as one cell so that ``rst_core_n`` leaves the functional timing paths. The function and the cycle counts are unchanged, and the sign-off proves the netlist equal to the patched RTL. The same scripts and constraint files build it with ``GRADE=1ghz`` into ``build/1ghz``. ``signoff/oaken_ha_1ghz.toml`` holds it to the grade's limits and freezes its ports, pins, pin order and outline against the release layout. The grade's sign-off gave SIGNOFF PASS with 30 checks, setup +73.5 ps at SS and 32.0 GB/s (run ``1ghz-signoff``, commit 2d45b72), and its LEF abstract and timing models are committed in ``views/1.2``. Building it left release 1.0.1 and release 1.1 byte for byte as released. ``make signoff`` from a fresh clone of commit d9982c1 rebuilt all three and gave SIGNOFF PASS on each, with the record checks comparing and every project check passing, in 104 minutes on 15 cores.

Release 1.3
-----------

Release 1.3 is a lower-power part of release 1.1 at 900 MHz that drops into the same slot on the die: the same function, periods, outline, pins, pin order and supply pins. Each memory clock is gated by its access enable, each bank of the data and header buffers by its chip enable and the 1R1W macro's write and read clocks by their enables, through the project's clock-gate wrapper, opened by ``scan_en`` in shift. It is synthesized and laid out again from the RTL of release 1.1 with the one-cell reset bypass of release 1.2 (``grade/rtl.patch``) and one patch of its own, ``lp/rtl.patch``. The function and the cycle counts are unchanged, and the sign-off proves the netlist equal to the patched RTL. The same scripts and constraint files build it with ``GRADE=lp`` into ``build/lp``. ``signoff/oaken_ha_lp.toml`` holds it to the part's limits and freezes its ports, pins, pin order and outline against the release layout. The part's sign-off gave SIGNOFF PASS with 30 checks, 74.38 mW on the workload at TT against release 1.1's 112.18 mW (estimates; 88.04 mW against 115.43 mW at the sustained rate, in a later sign-off of the same layout that counts power over the bench's rate window), 7,737.6 um2 of cells and setup +91.7 ps at SS (run ``lp-signoff``, commit 11e3abb), and its LEF abstract, pin for pin that of release 1.1, and timing models are committed in ``views/1.3``. Building it left releases 1.0.1, 1.1 and 1.2 byte for byte as released. ``make signoff`` from a fresh clone of commit c07d56a rebuilt all four and gave SIGNOFF PASS on each, with the record checks comparing and every project check passing, in 118 minutes on 15 cores.

Release 1.4
-----------

Release 1.4 is the 128-list derivative: the function of release 1.3 with ``NUM_LISTS`` = 128, at 900 MHz, on an outline of its own. ``CONFIG`` reads 0x0100_0080 and the list is the low seven bits of the XOR of the requester ID's two bytes; nothing else at the ports changes. It is synthesized and laid out again from the sources of release 1.3 with one more patch, ``derivative/rtl.patch``, which sets the top's list count; the build takes the count from the patched top for synthesis, the equivalence reference and every check. A test patch, ``derivative/tb.patch``, adds a fence release that wakes all 128 lists and completion bursts split by each list bit. The same scripts and constraint files build it with ``GRADE=128`` into ``build/128``, on a die of 208.926 by 161.19 um (33,677 um2) at 52% of its first scan netlist, with the chip's bump map over that die. ``signoff/oaken_ha_128.toml`` holds it to its limits. Its sign-off gave SIGNOFF PASS with 29 checks, setup +106.5 ps at SS, hold +13.0 ps at FF, 90.20 mW at TT at the sustained rate and a drop of 1.50% (estimates), and every project check passed (run ``128-signoff``, commit e80f7b8). The release bars passed on the same layout (``--release``, 30 checks, commit ab57d50), with the record check comparing. Its LEF abstract and timing models are committed in ``views/1.4``, and its macro map is in the plan. Building it left releases 1.0.1 to 1.3 byte for byte as released. ``make signoff`` from a fresh clone of commit ca3a411 rebuilt all five and gave SIGNOFF PASS on each, with the record checks comparing and every project check passing, in 152 minutes on 15 cores.

Release 1.3's power was measured again at the sustained rate, over the bench's rate window, on its rebuilt layout: 88.04 mW against the goal of 95 mW, and 115.43 mW for release 1.1 over the same window (run ``lp-power``).

Release 1.0.1 against 1.0
-------------------------

The layout is that of release 1.0 (commit 354044d, run ``closure-signoff``). Only the LEF abstract changed:

* M1 to M7 are obstructed over the die except for an opening at each signal pin, reaching from the die's edge to 0.072 um around the pin, with the block's own metal inside the openings obstructed as drawn. Release 1.0 obstructed the whole die, pins included.
* ``clk_core`` and ``clk_fab`` are ``USE CLOCK``.
* The implant and threshold-voltage layers are no longer obstructed.

A top routed to every one of the 2,003 signal pins proves the abstract, and the same check fails on the 1.0 abstract. The netlists, DEF, GDS, timing models, SPEF and written constraints are byte for byte those of release 1.0.

Contents
--------

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - RTL and testbench
     - ``rtl``, ``tb``, ``model`` and ``design.json``
   * - Constraints by mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - GDS with fill, LEF abstract, timing models and SPEF at SS, TT and FF, constraints as resolved on the layout, final netlist with and without taps and fill, DEF
     - ``build/handoff`` after ``make handoff``; the LEF abstract and the timing models are also committed in ``views``
   * - Macro map
     - the plan, section Macro map, generated from the final DEF
   * - Withdrawn-macro check
     - ``make check-withdrawn-final`` and ``make check-withdrawn-handoff``
   * - Specification, interface and integration notes
     - ``doc``

Figures
-------

The README's targets table gives the figures of run ``release-1.0.1`` against the specification, its table of the 1 GHz grade those of run ``1ghz-signoff`` against the grade's limits, its table of the low-power part those of run ``lp-signoff`` against the part's limits, and its table of the 128-list derivative those of run ``128-signoff`` against the derivative's limits. The accept-to-issue latency is 8 cycles, against a bound of 10, on the RTL and on the final netlist.

Known limits
------------

* The memories have typical-only timing views and no layout in the kit. Every slack through a macro, the power and the static drop are estimates, and the GDS holds the macros as empty outlines.
* ASAP7 has one set of extraction rules, so the SPEF of the three corners share their wires.
* The timing models are of the functional mode only, and were checked against the flat block at one boundary path of each port group (60 figures, each within 5 ps), not at a top level.
* The capture mode of scan is not timed, since the specification's modes are functional and scan shift.
* The routed top reaches each pin straight from the top's edge on its own layer, and its wires are not timed.
* The entry order after a completion and the reset timing in test mode are checked within bounds, since the interface gives no exact cycle counts for them.
* The 1 GHz grade's bench runs take clk_fab at 3.334 ns, since at 3.333 ns ``test=registers`` loses one clock fall in Verilator with no error from the design.
* The 128-list derivative does not drop into the slot of the 64-list parts: its die is 16.146 um wider and 12.42 um taller, and its pins keep their sides and layers but not their positions.
