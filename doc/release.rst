Oaken-HA release 1.0
====================

Release 1.0 of Oaken-HA is the block at ``NUM_LISTS`` = 64 as ``make signoff`` rebuilds it from a clean checkout of commit 354044d. That run rebuilt every view below and gave SIGNOFF PASS with 30 checks in both modes at SS, TT and FF, with the record check comparing (run ``closure-signoff``). Later commits change only documents and run records.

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

The README's targets table gives the figures of run ``closure-signoff`` against the specification. The accept-to-issue latency is 8 cycles, against a bound of 10, on the RTL and on the final netlist.

Known limits
------------

* The memories have typical-only timing views and no layout in the kit. Every slack through a macro, the power and the static drop are estimates, and the GDS holds the macros as empty outlines.
* ASAP7 has one set of extraction rules, so the SPEF of the three corners share their wires.
* The timing models are of the functional mode only, and were checked against the flat block at one boundary path of each port group (60 figures, each within 5 ps), not at a top level.
* The capture mode of scan is not timed, since the specification's modes are functional and scan shift.
* The LEF abstract closes M1 to M7 over the whole die, its pins included in the obstruction's area. A top-level route to the pins has not been tried.
* The entry order after a completion and the reset timing in test mode are checked within bounds, since the interface gives no exact cycle counts for them.
