Third sign-off
==============

This run, ``make signoff SIGNOFF_FLAGS=--record``, was the first in which every check ran. It took the layout rebuilt with the fixes of run ``second-signoff`` and the listed bridge crossings, and ``signoff run`` took 22 minutes on 7 cores. It ended SIGNOFF FAIL with 27 checks passed and one failed, the static drop. The project's own checks that run after it (scan flush, reset simulations, port skew, utilization, SLVT share, withdrawn macro, latency) all passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ps)
     - +149.4 / +263.4 / +313.1
   * - setup slack, shift, SS (ps)
     - +280.7
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +13.5 / +8.5 / +4.7
   * - clock latency (SS), skew, port skew (ps)
     - 257.2, 45.8, 32.3 (limit 55.6)
   * - clock slew at TT (ps)
     - 44.9 (limit 60)
   * - power, of it macros (mW)
     - 112.3, 97.7
   * - static drop, VDD / VSS
     - 7.24% / 9.03% (limit 3%)
   * - placed cells, utilization
     - 47,419, 55.5%
   * - router markers, DRC markers judged
     - 0, 0

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1202 s
           fail drop/VDD: 7.2363 % (at most 3), 50.7 mV at u_buffers.g_bank[1].g_slice[1].u_data.u_macro (59.58, 56.256)
           fail drop/VSS: 9.03 % (at most 3), 63.2 mV at u_buffers.g_bank[0].g_slice[0].u_data.u_macro (22.36, 34.176)

Diagnosis
---------

The macros draw 97.7 of the 112.3 mW. The sign-off adds the locked 2.0 mW (1.5 mW for the 1R1W) to what each macro's Liberty gives, 2.56 mW for a 128x64 at the workload's activity, so each buffer macro draws about 4.6 mW, 6.5 mA at 0.7 V. Over the macros' own area that is about 13 W/mm2, and over the whole die 3.9 W/mm2.

The drop was mapped in 12 um tiles from the instance voltages that the sign-off wrote, and then solved again with OpenROAD's analyzer on the same layout and powers, once fed at the bumps (9.03%, as the sign-off) and once along the whole of every M9 strap. The VSS map fell from about 2 mV at the east edge to 55 mV at the west, with standard cells far from any macro at 50 mV and cells right under the west VSS bumps already at 42 mV. Fed along the whole straps, the drop fell to 3.4% (VSS) and 3.6% (VDD), with the macros about 10 mV above the cells beside them. The spread of each bump's current through the 1.6 um M8 and M9 straps, at 0.4 ohm a square, so cost over 5% of the drop, and the macros' own M5 straps (0.12 um at a pitch of 5.4 um) most of the rest.

Fix
---

- M9 straps are 6 um wide at the same pitch, and M8 straps 2 um wide (the rule's maximum) at half the pitch, 10.8 um.
- The macros' M5 straps are 0.312 um wide at a pitch of 2.7 um.
- The bumps keep their pitch (43.2 by 45 um a rail) on the new strap positions, and each is fed at twelve points across and along its strap under the 16 um pad. The VSS columns moved west by about 24 um, nearer the macro field.

The same analysis on the rebuilt layout read 2.05% (VDD) and 1.98% (VSS), worst at the 1R1W macro, and routing stayed clean. Run ``fourth-signoff`` took this layout through the sign-off.

Not checked
-----------

Current density is not judged (the kit has no limits). The macro powers rest on the typical-only memory models and are estimates.
