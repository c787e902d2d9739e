The two fixes: sign-off of the four delivered parts
===================================================

Releases 1.1.1, 1.2.1, 1.3.1 and 1.6.1 are the RTL of releases 1.1, 1.2, 1.3 and 1.6 with ``fix/rtl.patch`` (commit a00c2da) and the tests of ``fix/tb.patch``, laid out from synthesis by the settings of run ``fix-layouts``, with their views, fingerprints and spare map committed in 68be427. ``make signoff`` was started from a fresh clone of that commit, with an empty build folder and an empty HOME:

.. code-block:: text

   git clone /work/main fresh && cd fresh
   env -i PATH=$PATH FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 HOME= \
       make signoff SIGNOFF_FLAGS=--record

It rebuilt releases 1.0.1 and 1.4 to the SHA-256 of their releases, built release 1.1.1 to GDS and its views, and signed it off. The clone has no lock folder beside it, so the lock check had nothing to compare:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  frozen       4 of 4 items passed, 193 s
   PASS  bench        16 of 16 items passed, 2150 s
   PASS  coverage     3 of 3 items passed, 3166 s
   SIGNOFF PASS oaken_ha_64: 29 passed; not applicable: lock, antenna, levels, faults, record

The run was then stopped, since that sign-off took an hour beside the CI check, and release 1.6.1 was signed off next in the checkout, on the layout whose DEF and GDS the clone would have rebuilt to the same SHA-256:

.. code-block:: text

   make signoff-layout GRADE=rev SIGNOFF_FLAGS=--record SIGNOFF_CPUS=2-14 SIGNOFF_JOBS=12

Every check that it reached passed, and it was still building the bench's coverage and mutant variants, about 28 minutes for each of 20, three at a time, when this record was written. The revision's bench took 26 minutes to build without the tests of the fixes as well, so the tests do not cause it. Releases 1.2.1 and 1.3.1 wait for their turn:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 227 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 3898 s
   PASS  crossings    6 of 6 items passed, 4015 s
   PASS  clocks       16 of 16 items passed, 4765 s
   PASS  sdc          23 of 23 items passed, 4767 s

Figures
-------

Release 1.1.1's from its sign-off's report, and release 1.6.1's from the timing reports and the placement check of its unfinished run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1.1
     - 1.6.1
   * - setup, functional, SS, TT, FF
     - at least 0 (1.6.1: 80 ps at SS, goal)
     - +80.5 ps (``egr_ready`` to the egress output gate's enable), +218.1 ps, +289.1 ps
     - +155.2 ps (``egr_ready``), +265.4 ps, +314.6 ps
   * - setup, shift, SS
     - at least 0
     - +340.6 ps
     - +284.5 ps
   * - hold, SS and FF
     - at least 0
     - +19.8 ps, +9.3 ps
     - +28.1 ps, +11.4 ps
   * - cell area
     - 1.6.1: at most 10,600 um2 (goal)
     - 7,805.7 um2
     - 10,567.8 um2
   * - port skew of clk_core, SS
     - at most 55.6 ps
     - 29.1 ps
     - not yet given
   * - static drop, VDD and VSS
     - at most 3%
     - 1.95%, 1.81% (estimates)
     - not yet given
   * - power over the workload, TT
     - no limit
     - 112.49 mW (estimate)
     - not yet given
   * - mutants
     - 85% of 30, 70% of 20
     - 30 of 30, 20 of 20
     - not yet given
   * - delay cells of the hold repair
     - none
     - 4,983 (the flow's count)
     - 4,479 (the flow's count)

The run wrote release 1.1.1's 21 rows of ``runs/signoff.csv``.

Project checks
--------------

Every project check of ``make signoff`` ran on each part after its sign-off. All passed but one, the comparison of the timing models with the flat block, which missed its 5 ps on one of 60 figures on each 64-list part:

.. code-block:: text

   CHECK scan_flush: PASS 16 chains, 12550 flops, 1694 shift edges on each clock, build/64/flow/final/oaken_ha.v, 2 s
   CHECK clock_tree: PASS 12483 clk_core register pins reached in 6 mode and corner readings, largest insertion delay 340.5 ps (clk_core, func, SS), clock slew not limited, build/64/flow/final/oaken_ha.def, 148 s
   CHECK utilization: PASS floorplan 52.1%, final 55.1% (+3.0 points), starting target 52%, build/64/flow/final/oaken_ha.def
   CHECK slvt_share: PASS SLVT 0.1% of 45180 instances, limit 35%, build/64/flow/final/oaken_ha.v
   CHECK handoff_liberty: FAIL 1 of 60 figures not within 5 ps at SS TT FF, build/64/checks/handoff/liberty/figures.txt
   check-fix-tests: PASS test=fab_reset_replay +seed=19 with fab_reset_q late

On releases 1.2.1 and 1.3.1 the same checks ran on the layouts ahead of their sign-off (``make project-checks``), and all passed but the timing models' check and the latency check, which reads the sign-off's report. On release 1.6.1 the macro map and the spare map were compared with the final DEF (``doc/spare_map_rev.rst`` generated from it), and the revision's tests, the tests of the fixes with their failing cases, the ``FULL_SEEN`` proof and the routed top ran in the CI checkout.

The flat figure is that of the port with the largest figure of its group, and the model is then timed at that port. In release 1.1.1 the flat block's largest hold figure at ``egr_ready`` is 173.4 ps, into ``u_egress.out_valid_q``, and the model's arc at that port gives 179.1 ps at SS. The three misses are listed in ``signoff/pending``. Their cause was not traced: releases 1.0.1 to 1.6 passed the same check with the same scripts (release 1.0.1 rebuilt here gives -2.9 ps at worst), and the model's hold and setup tables, interpolated at the flat block's slews, are the first suspect.

Not run
-------

The release bars of the four parts, and ``make signoff`` from a fresh clone through all four.
