The two fixes: sign-off of the four delivered parts
===================================================

Releases 1.1.1, 1.2.1, 1.3.1 and 1.6.1 are the RTL of releases 1.1, 1.2, 1.3 and 1.6 with ``fix/rtl.patch`` (commit a00c2da) and the tests of ``fix/tb.patch``, laid out from synthesis by the settings of run ``fix-layouts``, with their views, fingerprints and spare map committed in 68be427.

First attempt, commit 68be427
-----------------------------

``make signoff`` from a fresh clone of 68be427, with an empty build folder and an empty HOME, rebuilt releases 1.0.1 and 1.4 to the SHA-256 of their releases and signed off release 1.1.1 (SIGNOFF PASS, 29 checks, the lock not compared since the clone had no lock folder beside it), and was stopped there: that sign-off alone took an hour, 53 minutes of it in the bench, coverage and mutant checks. Release 1.6.1's sign-off in the checkout on the same layout passed every check that it reached, and was stopped after 80 minutes while the sign-off was still building the bench's coverage and mutant variants, about 28 minutes each, four at a time.

Cause of the bench's build time
-------------------------------

The sign-off's Verilator build of the revision's bench was read: the C++ of the bench's main initial block was one coroutine of 161,029 lines with 2,021 suspension points, since Verilator inlines every task into the process that calls it and the main block ended in one case statement over all 22 tests. The compiler spent about 28 minutes on that one function for each variant; the verilation itself took 30 s. Declaring the tests as tasks that are not inlined was refused by Verilator, since they use the bench's variables. Commit cf4d417 gives each test an initial block of its own (``scripts/split_tests.py``, applied to the patched bench of the four delivered parts), which starts once the main block has set up the clocks and inputs. The largest coroutine became the largest test, 20,262 lines; with the sign-off's options the revision's bench built in 1 min 16 s on 8 cores and the 64-list bench in 42 s on 4, where they took about 28 and 7.5 minutes, and the 21 and 15 runs of their sign-off lists all passed.

Sign-off of release 1.6.1 in the checkout, commit 4f2b426
---------------------------------------------------------

.. code-block:: text

   make signoff-layout GRADE=rev SIGNOFF_FLAGS=--record SIGNOFF_CPUS=1-14 SIGNOFF_JOBS=14

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 186 s
   PASS  bench        16 of 16 items passed, 1104 s
   PASS  coverage     3 of 3 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1378 s
   PASS  sdc          23 of 23 items passed, 1802 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS oaken_ha_128_rev: 30 passed; not applicable: antenna, levels, faults, record

The whole run with its project checks took 41 minutes, and every project check passed, the timing models' check among them (60 figures within 5 ps, worst +4.5 ps). It wrote release 1.6.1's 21 rows of ``runs/signoff.csv`` (commit 7674e1d).

make signoff from a fresh clone, commit 7674e1d
-----------------------------------------------

.. code-block:: text

   git clone /work/main /work/fresh && cd /work/fresh
   env -i PATH=$PATH FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 HOME= \
       make signoff SIGNOFF_FLAGS=--record SIGNOFF_CPUS=1-14 SIGNOFF_JOBS=14

The clone lies beside the lock folder, so each configuration's lock check compared the project with it. The run rebuilt releases 1.0.1 and 1.4, then built each delivered part from synthesis to GDS and its hand-off views and signed it off:

.. code-block:: text

   SIGNOFF PASS oaken_ha_64: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS oaken_ha_1ghz: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS oaken_ha_lp: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS oaken_ha_128_rev: 30 passed; not applicable: antenna, levels, faults, record

Every final DEF and GDS then matched its SHA-256 in ``views/fingerprints.txt``, those of releases 1.0.1 and 1.4 at their releases and those of the four parts as committed in 68be427:

.. code-block:: text

   CHECK fingerprints: PASS 12 files equal their releases

The whole run took 100 minutes on 15 cores, each part's sign-off 12 to 25 minutes. ``make signoff`` ended with status 2, since the project's timing-model check failed on each 64-list part (below); every other target passed.

Figures
-------

From each sign-off's report of the fresh clone. The SRAM macros have a typical-only timing model and their power is the specification's figure, so every slack through a macro, the power and the drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (1.1.1; others where they differ)
     - 1.1.1
     - 1.2.1
     - 1.3.1
     - 1.6.1
   * - setup, functional, SS, TT, FF (ps)
     - at least 0; 1.6.1: 80 at SS (goal)
     - +80.5, +218.1, +289.1
     - +51.0, +154.1, +201.1
     - +77.9, +214.2, +292.5
     - +155.2, +265.4, +314.6
   * - worst setup path at SS
     - 
     - ``egr_ready`` to the egress output gate's enable
     - the same
     - the same
     - the same
   * - setup, shift, SS (ps)
     - at least 0
     - +340.6
     - +260.1
     - +291.8
     - +284.5
   * - hold, SS, TT, FF (ps)
     - at least 0
     - +19.8, +18.3, +9.3
     - +32.9, +22.5, +7.1
     - +25.9, +20.4, +11.3
     - +28.1, +20.2, +11.4
   * - cell area (um2)
     - 1.3.1: at most 7,790; 1.6.1: at most 10,600 (goals)
     - 7,805.7
     - 7,807.3
     - 7,756.9
     - 10,567.8
   * - port skew of clk_core at SS, and its mean arrival (ps)
     - at most 55.6; 1.2.1: 50
     - 29.1, 270.4
     - 39.1, 267.9
     - 20.7, 270.6
     - 39.4, 287.1
   * - static drop, VDD and VSS
     - at most 3%
     - 1.95%, 1.81%
     - 2.16%, 2.01%
     - 1.65%, 1.03%
     - 1.52%, 1.18%
   * - power over the workload, TT
     - 1.3.1: at most 95 mW (goal)
     - 112.49 mW
     - 124.44 mW
     - 88.05 mW
     - 90.77 mW
   * - accepted and issued, many IDs and one ID
     - at least 28.8 GB/s; 1.2.1: 32
     - 28.803 GB/s
     - 32.0 GB/s
     - 28.803 GB/s
     - 28.803 GB/s
   * - mutants caught
     - 85% of 30, 70% of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - placed cells, and cell and macro area (um2)
     - 
     - 45,159, 15,263
     - 45,246, 15,264
     - 44,823, 15,214
     - 62,032, 18,025

The layouts are those of 68be427, byte for byte, so release 1.1.1's figures equal those of the first attempt, and release 1.6.1's those of its run in the checkout. The run wrote the 21 rows of each part in ``runs/signoff.csv``.

Project checks
--------------

Every project check of ``make signoff`` ran on each part after its sign-off. All passed but the comparison of the timing models with the flat block, which missed its 5 ps at one of 60 figures on each 64-list part:

.. code-block:: text

   CHECK handoff_liberty: FAIL 1 of 60 figures not within 5 ps at SS TT FF, build/64/checks/handoff/liberty/figures.txt
   CHECK handoff_liberty: FAIL 1 of 60 figures not within 5 ps at SS TT FF, build/1ghz/checks/handoff/liberty/figures.txt
   CHECK handoff_liberty: FAIL 1 of 60 figures not within 5 ps at SS TT FF, build/lp/checks/handoff/liberty/figures.txt

.. list-table::
   :header-rows: 1

   * - Part
     - Figure
     - Flat block
     - Model
     - Read
   * - 1.1.1
     - SS hold at ``egr_ready``, into ``u_egress.out_valid_q``
     - 173.4 ps
     - 179.1 ps (+5.8)
     - the pin's wire is short (the outside driver's delay 7.8 ps flat, 7.3 ps into the model); the worst clock and best data of its nine endpoints, merged, would give 188 ps. Cause not found.
   * - 1.2.1
     - TT hold at ``ing_be[24]``
     - 144.3 ps
     - 136.8 ps (-7.5)
     - the pin drives a long wire to its first gate: slew 56 ps at the pin and 91 ps at the gate, and the outside driver's delay 35.5 ps into that wire against 22.7 ps into the model's lumped pin capacitance
   * - 1.3.1
     - FF setup at ``pt_in[74]``
     - -57.6 ps
     - -52.5 ps (+5.1)
     - the same, to a hold buffer: slew 33 ps at the pin and 48 ps at the buffer, driver delay 21.3 ps flat against 14.2 ps

The readings are ``report_checks`` on the flat routed block and on the model, in the check's own sessions. A Liberty pin is one capacitance, so a model cannot show the driver's delay into a resistive wire; the views' notes give the same cause for an earlier layout's ``ing_ready``. The three misses are listed in ``signoff/pending``.

Release bars, commit 9dc6159
----------------------------

In the checkout, one part at a time on 8 cores, beside the CI check on the 7 others:

.. code-block:: text

   taskset -c 0-7 signoff run signoff/CONFIG.toml --release -j 8 --out build/signoff-release/CONFIG

.. code-block:: text

   SIGNOFF PASS oaken_ha_64: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS oaken_ha_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS oaken_ha_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS oaken_ha_128_rev: 31 passed; not applicable: antenna, levels, faults

Each lock check compared the project with the lock folder, and each record check compared 23 figures with the rows that the fresh clone wrote. They took 17, 20, 17 and 27 minutes.

CI
--

``.ci/run`` from a clean clone of 9dc6159 with an empty HOME printed ``test: PASS`` after 16 minutes on 7 cores, where it took 67 minutes at 2eab172: the revision's bench and the three 64-list benches had taken 31 and 23 of them.
