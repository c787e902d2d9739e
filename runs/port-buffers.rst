The 64-list parts: timing models within the project's check
============================================================

In run ``fix-signoff`` the project's check of the timing models against the flat routed block (one boundary path of each port group at SS, TT and FF, 60 figures within 5 ps) failed at one figure on each 64-list part:

.. list-table::
   :header-rows: 1

   * - Part
     - Figure
     - Flat block
     - Model
   * - 1.1.1
     - SS hold at ``egr_ready``, into ``u_egress.out_valid_q``
     - 173.4 ps
     - 179.1 ps (+5.8)
   * - 1.2.1
     - TT hold at ``ing_be[24]``
     - 144.3 ps
     - 136.8 ps (-7.5)
   * - 1.3.1
     - FF setup at ``pt_in[74]``
     - -57.6 ps
     - -52.5 ps (+5.1)

This run traces the first, mends both causes, lays the three parts out again from their unchanged netlists and signs them off. Release 1.6.1 is not laid out again.

The miss at egr_ready: the model writer's timer
-----------------------------------------------

The hold arc of the SS model at ``egr_ready`` reads 183.7 ps at the check's slews (15.6 ps at ``clk_core``, 24.0 ps at the pin), where the flat block's path, its clock pin's driver and the port's driver taken off, gives 178.3 ps. The nine endpoints of ``egr_ready`` were timed again in the session that writes the models (the final database, the model constraints and the SS SPEF, ``egr_ready`` given an input delay of 0 and ``clk_core`` a ramp of 0, 10 and 20 ps). There the shortest path into ``u_egress.out_last_q`` arrived 7 ps earlier than in OpenROAD's flat timing of the same netlist and SPEF: the router's timer gave ``u_egress._04977_`` (AO32x1, SLVT), whose A2 and A3 both carry the output of ``u_egress._04975_`` (in the netlist of synthesis; the layout swapped it to SLVT), 15.6 ps from A2 where OpenROAD gives 22.8 ps, and its delay report names the cause, "inputs that switch together: delay -7.571". The timer takes a gate's inputs that carry one net as switching together by default. The sign-off and the check's flat timing are OpenROAD sessions, which time them one at a time. With that off in the model writer's session (``tools/handoff_timer.tcl``, commits afd7ce7 and fec7d18), the SS model of release 1.1.1's first layout gave 173.2 ps at ``egr_ready`` (-0.2), and its other 19 SS figures moved by 0.3 ps at most.

The misses at ing_be[24] and pt_in[74]: long port wires
-------------------------------------------------------

Both pins drive a long wire to their first cell, and a Liberty pin shows only its lumped capacitance, so the outside driver's delay into the resistive wire (35.5 and 21.3 ps in the flat block) differs from its delay into the model's pin (22.7 and 14.2 ps). The derivative's builds put a buffer beside each functional input whose farthest load lies over 40 um from its pin (``FLOW_PORT_WIRE_MAX_UM``, run ``128-first-tree``); the 64-list builds left it off so that they rebuilt as released.

Build 1 set it for ``GRADE=64``, ``1ghz`` and ``lp`` with the derivative's BUFx4 (commit 9961c07): 306, 329 and 279 inputs took one, and the model check passed on all three parts, worst +0.7, -0.6 and -0.7 ps. But release 1.3.1's cell area rose from 7,756.9 to 7,801.1 um2, over its goal of 7,790 (sign-off placement check). The cell counts of the final layouts against the first layout of release 1.3.1, rebuilt at commit cbae34e to its SHA-256:

.. list-table::
   :header-rows: 1

   * - Cell
     - First layout
     - Build 1
     - Area (um2)
   * - BUFx4
     - 198
     - 488
     - +29.6
   * - HB1xp67
     - 2,397
     - 2,616
     - +12.8
   * - HB4xp67
     - 497
     - 532
     - +3.6
   * - BUFx2
     - 165
     - 203
     - +2.8
   * - HB3xp67, HB2xp67
     - 1,222, 448
     - 1,193, 428
     - -4.0

Beside the 279 buffers, the hold repair took about 12 um2 more delay cells: a BUFx4 drives the long wire sooner than the outside driver did, and the inputs, whose minimum input delay is 0, need that time back. Those inputs need delay from their pins in any case, so a delay cell at the pin hides the wire from the model and gives part of that delay. Two cells were tried on release 1.3.1 from the same netlist (``FLOW_PORT_WIRE_BUFFER``, commits 13c0089 and 60253db):

.. list-table::
   :header-rows: 1

   * - Cell beside the pin
     - Cell area (um2)
     - Setup at SS, flow's report (ps)
     - Model check, worst (ps)
   * - BUFx4
     - 7,801.1
     - +64.2
     - -0.7
   * - BUFx2
     - 7,780.4
     - +67.8
     - +0.8
   * - HB1xp67
     - 7,775.5
     - +71.1
     - +0.6

Build 2 (commit e9dd299) gives the three 64-list parts the HB1xp67. Cell area 7,814.6, 7,818.0 and 7,775.5 um2; the model check passed with all 60 figures within 0.4, 0.7 and 0.6 ps; the sign-off's slack, electrical, placement, rebuilt and clocks checks passed on each in the checkout, setup at SS +82.4, +51.8 and +77.6 ps and hold +10.0, +12.6 and +12.3 ps. Release 1.6.1's models, written again from its unchanged layout, passed with all 60 figures within 0.7 ps (+4.5 before).

Release 1.1.1's cell area grew by 8.9 um2 and release 1.2.1's by 10.7 um2, where neither has an area goal.

Release 1.2.1's worst shift setup path at SS now runs from ``rst_core_n``, through the delay cell at its pin, to ``u_egress.out_valid_q``: +143.7 ps, where the first layout gave +260.1 ps on another path.

Some cells stand away from their pins: the legaliser took the cells of some pass-through inputs past the first macro column, up to 32 um from their pins (59, 47 and 47 cells more than 5 um from the die's edge in releases 1.1.1, 1.2.1 and 1.3.1; 46 BUFx4 in release 1.4). Those pins drive up to 32 um of wire, under the 40 um that the limit allows.

.. image:: port-buffers.png

Release 1.3.1's routed layout without fill, with the 279 delay cells at its long-wire pins marked in yellow (``scripts/mark_picture.py`` on the final picture, with the cells' places read from the final DEF): the ingress pins along the south edge and the pass-through inputs at the west edge, some of them east of the first macro column.

make signoff from a fresh clone, commit f035137
-----------------------------------------------

.. code-block:: text

   git clone /work/main /work/fresh && cd /work/fresh
   env -i PATH=$PATH FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 HOME= \
       make signoff SIGNOFF_FLAGS=--record SIGNOFF_CPUS=1-14 SIGNOFF_JOBS=14

The clone lay beside the lock folder, so each configuration's lock check compared the project with it. The run rebuilt releases 1.0.1 and 1.4, built each delivered part from synthesis to GDS and its hand-off views, signed it off and ran its project checks:

.. code-block:: text

   SIGNOFF PASS oaken_ha_64: 30 passed; not applicable: antenna, levels, faults, record
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst +0.4 ps (TT ahb out max ahb_hreadyout)
   SIGNOFF PASS oaken_ha_1ghz: 30 passed; not applicable: antenna, levels, faults, record
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst +0.7 ps (SS ingress out max ing_ready)
   SIGNOFF PASS oaken_ha_lp: 30 passed; not applicable: antenna, levels, faults, record
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst +0.6 ps (SS ahb out max ahb_hrdata[29])
   SIGNOFF PASS oaken_ha_128_rev: 30 passed; not applicable: antenna, levels, faults, record
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst +0.7 ps (SS ingress out max ing_ready)
   CHECK fingerprints: PASS 12 files equal their releases

Every project check of every part passed, and ``make signoff`` ended with status 0 after 121 minutes on 15 cores. Releases 1.0.1 and 1.4 rebuilt to their SHA-256, the three 64-list parts to the SHA-256 committed in f035137, and release 1.6.1 to that of run ``fix-signoff``, with its models written again. The run renewed the rows of the four parts in ``runs/signoff.csv``; release 1.6.1's figures are those of run ``fix-signoff``.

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
     - +82.4, +217.6, +278.5
     - +51.8, +151.3, +204.3
     - +77.6, +216.9, +294.4
     - +155.2, +265.4, +314.6
   * - setup, shift, SS (ps)
     - at least 0
     - +340.4
     - +143.7
     - +291.9
     - +284.5
   * - hold, SS, TT, FF (ps)
     - at least 0
     - +23.9, +18.3, +10.0
     - +36.3, +21.9, +12.6
     - +23.9, +20.7, +12.3
     - +28.1, +20.2, +11.4
   * - cell area (um2)
     - 1.3.1: at most 7,790; 1.6.1: at most 10,600 (goals)
     - 7,814.6
     - 7,818.0
     - 7,775.5
     - 10,567.8
   * - port skew of clk_core at SS, and its mean arrival (ps)
     - at most 55.6; 1.2.1: 50
     - 29.5, 273.5
     - 39.0, 267.0
     - 20.1, 271.6
     - 39.4, 287.1
   * - static drop, VDD and VSS
     - at most 3%
     - 1.95%, 1.81%
     - 2.16%, 2.01%
     - 1.62%, 1.03%
     - 1.52%, 1.18%
   * - power over the workload, TT
     - 1.3.1: at most 95 mW (goal)
     - 112.91 mW
     - 124.94 mW
     - 88.44 mW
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
   * - placed cells, and instances without fill
     - about 50,000 instances
     - 45,437, 49,895
     - 45,482, 49,940
     - 45,173, 49,631
     - 62,032, 66,985
   * - inputs with a cell at the pin
     - 
     - 306 HB1xp67
     - 329 HB1xp67
     - 279 HB1xp67
     - 278 BUFx4

The SRAM macros have a typical-only timing model and their power is the specification's figure, so every slack through a macro, the power and the drop are estimates.

The first layouts of the three 64-list parts rebuild at commit cbae34e to the SHA-256 kept as comments in ``views/fingerprints.txt``. They needed no ECO or metal change, so none is left behind.

Release bars, commit f9ca931
----------------------------

In the checkout, one part at a time on 8 cores, beside the CI check on the 7 others:

.. code-block:: text

   taskset -c 0-7 signoff run signoff/CONFIG.toml --release -j 8 --out build/signoff-release/CONFIG

.. code-block:: text

   SIGNOFF PASS oaken_ha_64: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS oaken_ha_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS oaken_ha_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS oaken_ha_128_rev: 31 passed; not applicable: antenna, levels, faults

Each lock check compared the project with the lock folder, and each record check compared 23 figures with the rows that the fresh clone wrote. They took 22, 19, 17 and 31 minutes.

CI
--

``.ci/run`` from a clean clone of f9ca931 with an empty HOME printed ``test: PASS`` after 19 minutes on 7 cores.
