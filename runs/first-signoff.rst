First sign-off
==============

This was the first full sign-off run, ``make signoff``, on the layout of run ``first-route`` after its fixes. The flow was up to date, and ``signoff run`` took 24 minutes on 7 cores (8 to 14). It ended SIGNOFF FAIL with 19 checks passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ps)
     - +152.8 / +276.5 / +338.2
   * - setup slack, shift, SS (ps)
     - +319.7
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +16.2 / +10.9 / +5.1
   * - clock latency (SS), skew, port skew (ps)
     - 256.8, 47.5, 34.1 (limit 55.6)
   * - clock slew at TT (ps)
     - 43.1 (limit 60)
   * - router markers, DRC markers judged
     - 0, 0 (36,577 in the 13 rules that stock blocks break)
   * - placed cells, utilization
     - 47,385, 55.5%

The flow's own extracted figures were +148.1 ps of setup at SS and +5.1 ps of hold at FF, so its extraction foretells the sign-off's to within 5 ps here.

Failures
--------

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v:73356: ERROR: Cannot add cell `\memory_clock_0' because a
                      signal with the same name was already created
   FAIL  parasitics   22 of 50208 loaded nets have no or partial parasitics (unrouted or open?): memory_clock_0, ...
   FAIL  electrical   fail port_buffers: 28 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[1],
                      ahb_hready, ahb_hsel, ahb_hsize[0] and 23 more
   FAIL  gatesim      fail synth/test=random,seed=9: fails from seed1: BENCH FAIL: 1 errors in test random,
                      after: 60000.000 ns ERROR watchdog: test random still running after 60.0 us
   ERROR record       runs/signoff.csv has no row for oaken_ha: run once with --record, and commit it

The clock tree step named each memory clock buffer and its output net alike (``memory_clock_0``). The netlist that the sign-off writes from the DEF then declares a wire and a cell of one name, which Yosys refuses, so equiv, rtl, structure, crossings, power, ir and the final netlist's gate simulation did not run, and the 22 memory clock nets lost their parasitics. The buffers are now ``memory_clock_N_buffer``.

Repair had left 28 ports on logic gates (AHB controls, ``cpl_valid``, ``ing_ready``, ``test_mode`` and the scan outputs, which also feed logic). The clock tree stage now puts a buffer beside each port that still meets a gate after hold repair, and keeps it from later repairs.

The gate simulation of the synthesized netlist failed in one run: ``test=random,seed=9`` from random start state 1 was still running when the testbench's 60 us watchdog fired, while it passed from the other starts and on the RTL. That netlist is synthesis's, ahead of the layout, so the cause lies in the RTL or the testbench and is left to them.

The record check has nothing to compare with until a run is made with ``--record``.

Not checked
-----------

Power, drop, equivalence, the RTL comparison, structure, crossings and the final netlist's gate simulation did not run, for the naming fault above.
