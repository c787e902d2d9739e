Sign-off from a clean checkout
==============================

This run was ``make signoff`` in a fresh clone of commit 869c1e9, with an empty build folder. It synthesized the RTL of the freeze, laid it out to GDS, ran ``signoff run`` in full (both modes, SS, TT and FF) and then the project's own checks. It took 24.5 minutes in all. The layout is the one of run ``signoff-64``, rebuilt from committed files.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 396 s
   PASS  ir           2 of 2 items passed, 813 s
   PASS  drc          3 of 3 items passed, 1057 s
   PASS  clocks       16 of 16 items passed, 1144 s
   PASS  gatesim      24 of 24 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK scan_flush: PASS 16 chains, 12548 flops, 1694 shift edges on each clock
   CHECK reset_unknowns_rtl: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases
   CHECK reset_unknowns_netlist: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases
   CHECK clock_skew: PASS worst port register 37.8 ps from the mean against 55.6 ps (clk_core, func, SS, port skew 53.6 ps), largest insertion delay 297.6 ps
   CHECK utilization: PASS floorplan 51.9%, final 55.4% (+3.5 points), starting target 52%
   CHECK slvt_share: PASS SLVT 0.0% of 47174 instances, limit 35%
   CHECK withdrawn_final: PASS no 256x64 shape in 60 files
   CHECK bench_latency: PASS 8 cycles of at most 10

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS (ps)
     - +107.9
   * - setup slack, shift, SS (ps)
     - +223.8
   * - hold slack, worst (FF) (ps)
     - +4.7
   * - clock skew, port skew (ps)
     - 50.8, 35.6
   * - clock slew at TT (ps)
     - 44.8 (limit 60)
   * - static drop, worst rail
     - 1.94% (limit 3%)
   * - power (mW)
     - 112.2, of it 97.7 in the macros
   * - router and DRC markers
     - 0, 0
   * - mutants caught
     - 93% of 30, 100% of 20 in control logic
   * - coverage, lines and branches
     - 100%, 99.3%

The memory timing and power rest on typical-only models, so the slacks through the macros and the drop are estimates. The DRC deck ran on the windows that the sign-off samples on a die of this size. ASAP7 has no antenna rules, and current density is not judged.

Margins to watch
----------------

- Hold at FF has 4.7 ps.
- The project's own port-skew figure on ``clk_core`` is 53.6 ps against its 55.6 ps limit. The sign-off's own figure is 35.6 ps, and the two differ because the project's check reads OpenROAD's extraction and the late arrival alone.

Not built
---------

The hand-off views other than GDS, DEF and the final netlist (LEF abstract, Liberty for each corner, SPEF, the constraints as written out) have no make target yet.
