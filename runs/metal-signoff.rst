Release 1.5.1: sign-off of the metal-only change
================================================

Release 1.5.1's layout is release 1.5's final database, matched to its fingerprint, with ``STATUS.FULL_SEEN`` mapped onto cluster ``spare_00`` and routed on M2 to M4 by attempt D of run ``metal-first-route``. It was signed off with ``make metal-signoff GRADE=metal SIGNOFF_FLAGS=--record`` on commit 20b9693, with 7 jobs on cores 8 to 14. The equivalence check compares the final netlist with the patched RTL synthesized again (``build/metal/synth``).

.. code-block:: text

   fingerprint: PASS build/spares/flow/final is the base of release 1.5
   metal: layout is up to date
   PASS  rebuilt      4 of 4 items passed, 6 s
   OPEN  frozen       17 of 18 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  crossings    6 of 6 items passed, 602 s
   PASS  mutants      2 of 2 items passed, 2035 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN oaken_ha_128-metal (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record

Every check but ``frozen`` passed. The frozen check held the ports, pins, pin order, outline, placement, base layers, clock tree, M5 to M9 and V4 to V8 with 0 changes, and failed only on M1, where each of the 17 changes is a V1 via that the check counts on M1. That item stands in ``signoff/pending`` with a reason that starts with 'tool:', and the project's ``check-m1-vias`` stands in for it (run ``metal-first-route``). Release 1.5.1 is therefore not signed off.

.. code-block:: text

   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals nets_rerouted pass 18 (at most 40)
   equiv registers pass 16255 of 16255 registers' next states proved equal to the synthesised netlist
   crossings unlisted/func pass 0 crossings with no [[crossing]] entry
   crossings qualified/u_control.u_ahb_slave.address_q pass 1575 crossings

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.5.1
     - Release 1.5
   * - setup, functional, SS, TT and FF
     - at least 0 at 1.111 ns
     - +73.1 ps, +209.6 ps, +289.9 ps
     - +73.2 ps, +210.7 ps, +289.9 ps
   * - hold, SS and FF, both modes
     - at least 0
     - +22.5 ps, +11.6 ps
     - +22.5 ps, +11.6 ps
   * - setup, shift, SS
     - at least 0 at 10 ns
     - +265.9 ps, into ``read_data_q[3]`` through the new read term
     - +270.5 ps
   * - port skew of clk_core, SS
     - at most 55.6 ps
     - 13.2 ps
     - 13.2 ps
   * - accepted and issued, many IDs and one ID; accept to issue
     - at least 28.8 GB/s; at most 10 cycles
     - 28.803 GB/s each; 8 cycles
     - the same
   * - cells added, removed, moved, resized; nets rerouted
     - 0; at most 40
     - 0; 18
     - -
   * - static drop, VDD and VSS
     - at most 3%
     - 1.43%, 1.19% (estimates)
     - 1.43%, 1.19%
   * - power over the rate window, TT
     - no goal
     - 89.99 mW (estimate)
     - 89.99 mW
   * - coverage, lines and branches; mutants
     - 90%; 85% and 70%
     - 438 of 438, 165 of 165; 30 of 30, 20 of 20
     - 431 of 431, 161 of 161; 30 of 30, 20 of 20

The slacks of the block moved by at most 1.1 ps, and the new paths kept more than release 1.5's worst (run ``metal-trial``).

Project checks
--------------

.. code-block:: text

   CHECK scan_flush: PASS 16 chains, 16250 flops, 2188 shift edges on each clock, build/metal/layout/oaken_ha.v, 3 s
   CHECK reset_unknowns_netlist: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases, build/metal/layout/oaken_ha.v, 2 s
   CHECK clock_tree: PASS 16181 clk_core register pins reached in 6 mode and corner readings, largest insertion delay 334.2 ps (clk_core, func, SS)
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10
   CHECK handoff_top: PASS 2003 signal pins, 2003 nets routed, 2003 joined, 0 router DRC violations, 0 overflowing places
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst +0.5 ps (SS pass-through in setup pt_in[127])
   CHECK spare_map: PASS 50 clusters as in doc/spare_map_metal.rst, every flip-flop on its clock and in a chain of it
   CHECK lef_pins: PASS 2005 pins and the outline as in views/1.5/oaken_ha.lef
   CHECK m1_vias: PASS 54 V1 vias added or taken off, each with its M1 enclosure inside the M1 shape of the cell pin that it lands on, so the M1 mask is unchanged
   CHECK bench_extra: PASS test=full_seen +seed=13 on build/metal/layout/oaken_ha.v
   project-checks: PASS

The scan chains are those of release 1.5, and the flush passed through all 16 with the changed flip-flop in chain 1. ``test=full_seen`` ran on the RTL in the sign-off's coverage and mutant checks and on the changed netlist above; on release 1.5's RTL it fails with ``STATUS.FULL_SEEN reads 0 with all 256 entries in use`` (``make check-full-seen-case GRADE=metal``).

The release bars (``signoff run signoff/oaken_ha_128_metal.toml --release`` on commit 9fbea92) passed every other check, the record check comparing 23 figures, and failed on the open item, since the bars take no pending row:

.. code-block:: text

   FAIL  frozen       17 of 18 items passed, 288 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL oaken_ha_128-metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults

The fresh-clone ``make signoff`` of commit ba604b4 rebuilt the base to its fingerprint and drew the change again with the same DEF and GDS, SIGNOFF OPEN on the M1 item alone and every project check passing (run ``spares-signoff``).

Frozen check tried again
------------------------

The frozen check was run again on the same layout with ``signoff 1.6d`` (``signoff run signoff/oaken_ha_128_metal.toml --only frozen``, commit 4eabcf1), and counted the same 17 M1 changes, so the tool row stays:

.. code-block:: text

   OPEN  frozen       17 of 18 items passed, 161 s
           fail layer/M1: 17 changes: _13692_ (VIA12 new at 35.019 13.113), full_seen_clear_n (VIA12 new at 37.881 12.609), full_seen_flag (VIA12 new at 34.695 12.771), full_seen_keep_n (VIA12 new at 37.287 12.645), full_seen_next (VIA12 new at 34.911 13.149) and 12 more [open: tool: ...]

Property proof of STATUS.FULL_SEEN
----------------------------------

``test=full_seen`` cannot tell at the ports whether the set wins over a clear on the same edge. ``make check-full-seen-proof GRADE=metal`` (commit 01cda8e) binds ``tests/formal/full_seen.sv`` into the patched register file and proves, for every state, that the bit is cleared by the core reset, set at an edge with all 256 entries in use also when a clear falls on it, cleared by a ``STATUS`` write with bit 3 set, and held otherwise. The clock gate cells are plain wires there, since the bit's register is on the ungated clock. Its case (``make check-full-seen-proof-case GRADE=metal``) makes the clear win and fails on the set's assertion:

.. code-block:: text

   SBY [run] summary: engine_0 (smtbmc z3) returned pass for basecase
   SBY [run] summary: engine_0 (smtbmc z3) returned pass for induction
   SBY [run] summary: successful proof by k-induction.
   CHECK full_seen_proof: PASS
   SBY [run] summary:   failed assertion oaken_register_file._witness_.check_1026 at full_seen.sv:50.9-50.42 step 1
   CHECK full_seen_proof: FAIL (build/metal/checks/cases/proof/run/proof.log)
   STATUS.FULL_SEEN with the clear winning: PASS, the fault was caught

The sign-off's equivalence check proved the changed netlist equal to the resynthesized patched RTL (commit 20b9693), so the proof holds for the register file as laid out.

Masks
-----

``make check-masks check-masks-case GRADE=metal`` (commit b8812f6) flattens release 1.5's GDS (``build/spares/flow/final``) and release 1.5.1's (``build/metal/layout``), compares each of their 43 layers by XOR, and names the layers by the kit's KLayout layer map. Only the changeable masks differ, and M1 is equal shape for shape, which is what the frozen check's M1 item leaves open:

.. code-block:: text

   masks: 19/0 M1          held            0 differences, 0.0000 um2
   masks: 19/251 M1.PIN    held            0 differences, 0.0000 um2
   masks: 20/0 M2          changeable    144 differences, 0.5792 um2
   masks: 21/0 V1          changeable     42 differences, 0.0136 um2
   masks: 25/0 V2          changeable     68 differences, 0.0220 um2
   masks: 30/0 M3          changeable    198 differences, 0.8094 um2
   masks: 35/0 V3          changeable     61 differences, 0.0264 um2
   masks: 40/0 M4          changeable     92 differences, 1.8657 um2
   masks: 45/0 V4          held            0 differences, 0.0000 um2
   CHECK masks: PASS 36 held layers unchanged (named: GATE V0 M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 BOUNDARY DIEAREA); changed: M2 144, V1 42, V2 68, M3 198, V3 61, M4 92; 43 layers compared in 148 s
   CHECK masks: FAIL 1 held layers differ: 19/0 M1 (1 differences, 0.0003 um2)
   an M1 square added beside a new via: PASS, the fault was caught

The case adds an 18 nm M1 square beside the new via of ``full_seen_flag``. The layers that the map does not name (1/0 to 17/0 of the base, 31/0, 88/0, 97/0 and 98/0) are held like the named ones, and none of the 36 held layers has a difference.

``make metal-checks GRADE=metal`` on commit 58553ed ran every project check of release 1.5.1 again on the same layout, with the two new ones, in 8 minutes: all passed, ending ``CHECK masks: PASS ...``, ``CHECK bench_extra: PASS test=full_seen +seed=13 on build/metal/layout/oaken_ha.v``, ``CHECK full_seen_proof: PASS`` and ``project-checks: PASS``.
