Fourth sign-off
===============

This run, ``make signoff SIGNOFF_FLAGS=--record``, rebuilt the whole layout from the floorplan with the stronger supply grid of run ``third-signoff`` and judged it in 23 minutes on 7 cores. It ended SIGNOFF FAIL with 27 checks passed and one failed, DRC. The static drop passed, and the project's own checks after it all passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third sign-off
     - Fourth sign-off
   * - static drop, VDD / VSS
     - 7.24% / 9.03%
     - 2.03% / 1.95%
   * - worst drop at
     - buffer macros, 63.2 mV
     - the 1R1W macro, 14.2 mV
   * - setup slack, func, SS (ps)
     - +149.4
     - +157.7
   * - hold slack, FF (ps)
     - +4.7
     - +5.2
   * - port skew, clock slew at TT (ps)
     - 32.3, 44.9
     - 24.3, 53.4
   * - placed cells, utilization
     - 47,419, 55.5%
     - 46,990, 55.3%
   * - DRC markers judged
     - 0
     - 16 (M9.W.5)

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1303 s
           fail rule/M9.W.5: 16 of 'Max. width of M9 : 2000nm' at (68.88, 74.39) in oaken_ha, (75.88, 74.39) in oaken_ha,
           (155.28, 74.39) in oaken_ha and 13 more; stock blocks have none

Diagnosis and fix
-----------------

The technology LEF sets no maximum width on M9, but the kit's DRC deck allows 2 um, the same as the LEF's limit on M8. The 6 um M9 straps broke it wherever the deck's sampled windows fell on them. M9 now has 2 um straps at a third of the pitch, one pair every 7.2 um, which keeps the same metal for each net and spreads it more evenly. Each bump's 16 um pad then covers three straps of its net, and it is fed along each. OpenROAD's analyzer, which read this run's layout at 2.05% and 1.98% against the sign-off's 2.03% and 1.95%, read the new grid at 1.99% (VDD) and 1.83% (VSS).

Not checked
-----------

The deck ran on 60 of the die's 300 windows, as the sign-off samples a die of this size.
