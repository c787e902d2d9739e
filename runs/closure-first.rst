First closure sign-off
======================

The first two runs of ``make signoff`` from clean checkouts after this work, each with an empty build folder, closed the items that the first sign-off (run ``clean-signoff``, commit 869c1e9) left open. The first ran commit 850eda2 with ``SIGNOFF_FLAGS=--record`` and wrote ``runs/signoff.csv``. The second ran commit 16f8f82, which adds that file, and its record check compared every figure with it (30 checks passed, the record among them). The project's checks gave the same lines after both runs. The flow rebuilt the same layout in both, and the sign-off's rebuilt check found the committed LEF abstract and timing models equal to the ones just built. The runs took 32 and 30 minutes.

Second run, commit 16f8f82
--------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  size         2 of 2 items passed, 27 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    6 of 6 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  electrical   13 of 13 items passed, 281 s
   PASS  parasitics   3 of 3 items passed, 281 s
   PASS  placement    4 of 4 items passed, 283 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  corners      11 of 11 items passed, 283 s
   PASS  rtl          6 of 6 items passed, 319 s
   PASS  grid         7 of 7 items passed, 504 s
   PASS  routing      6 of 6 items passed, 656 s
   PASS  power        4 of 4 items passed, 934 s
   PASS  coverage     3 of 3 items passed, 958 s
   PASS  clocks       16 of 16 items passed, 1080 s
   PASS  exceptions   3 of 3 items passed, 1080 s
   PASS  constrained  19 of 19 items passed, 1080 s
   PASS  bench        16 of 16 items passed, 1083 s
   PASS  sdc          23 of 23 items passed, 1083 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  macros       11 of 11 items passed, 1270 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  gatesim      24 of 24 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1399 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha: 30 passed; not applicable: frozen, antenna, levels, faults

First run, commit 850eda2, with --record
----------------------------------------

.. code-block:: text

      PASS  lock         2 of 2 items passed, 0 s
      N/A   frozen       the configuration freezes nothing
      PASS  rebuilt      4 of 4 items passed, 9 s
      PASS  size         2 of 2 items passed, 31 s
      PASS  structure    7 of 7 items passed, 34 s
      N/A   antenna      the kit has no antenna rules
      PASS  design       14 of 14 items passed, 70 s
      PASS  crossings    6 of 6 items passed, 98 s
      PASS  placement    4 of 4 items passed, 154 s
      PASS  grid         7 of 7 items passed, 191 s
      PASS  lvs          7 of 7 items passed, 220 s
      PASS  equiv        6 of 6 items passed, 234 s
      PASS  rtl          6 of 6 items passed, 382 s
      PASS  electrical   13 of 13 items passed, 449 s
      PASS  parasitics   3 of 3 items passed, 449 s
      PASS  corners      11 of 11 items passed, 450 s
      PASS  slack        36 of 36 items passed, 452 s
      PASS  bench        16 of 16 items passed, 675 s
      PASS  coverage     3 of 3 items passed, 677 s
      PASS  power        4 of 4 items passed, 795 s
      PASS  routing      6 of 6 items passed, 937 s
      PASS  macros       11 of 11 items passed, 975 s
      PASS  ir           2 of 2 items passed, 1073 s
      PASS  clocks       16 of 16 items passed, 1268 s
      PASS  exceptions   3 of 3 items passed, 1269 s
      PASS  constrained  19 of 19 items passed, 1269 s
      PASS  sdc          23 of 23 items passed, 1271 s
      PASS  drc          3 of 3 items passed, 1382 s
      PASS  gatesim      24 of 24 items passed, 1438 s
      PASS  mutants      2 of 2 items passed, 1477 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        4 of 4 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      N/A   record       21 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS oaken_ha: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks after each run:

.. code-block:: text

   CHECK scan_flush: PASS 16 chains, 12548 flops, 1694 shift edges on each clock
   CHECK reset_unknowns_rtl: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases, RTL
   CHECK reset_unknowns_netlist: PASS 0 unknown in 2402 samples of 6 control outputs over 3 clock phases
   CHECK clock_tree: PASS 12481 clk_core register pins reached in 6 mode and corner readings, largest insertion delay 299.2 ps (clk_core, func, SS), clock slew not limited
   CHECK utilization: PASS floorplan 51.9%, final 54.7% (+2.8 points), starting target 52%
   CHECK slvt_share: PASS SLVT 0.0% of 43948 instances, limit 35%
   CHECK withdrawn_final: PASS no 256x64 shape in 60 files
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10
   CHECK handoff_lef: PASS 192.78 by 148.77 um, 2003 signal pins (576 east M6, 372 north M5, 479 south M5, 576 west M6) and 2 supply pins as in the DEF, M1 to M7 closed, grid shapes M8 28, M9 53
   CHECK handoff_liberty: FAIL 1 of 60 figures not within 5 ps at SS TT FF
   check_withdrawn: PASS, no 256x64 shape in 80 files

Worst paths
-----------

The worst setup and hold path of each mode and corner, from the sign-off's timing reports of the first run (the second gave the same slacks):

.. code-block:: text

   func  SS setup   +90.7 ps  u_allocator.free_q[128]$_DFF_P_ -> u_allocator.free_q[73]$_DFF_P_
   func  SS hold    +21.2 ps  pt_in[7] (input port clocked by clk_core) -> u_passthrough.stage1_q[7]$_DFF_P_
   func  TT setup  +246.7 ps  egr_ready (input port clocked by clk_core) -> u_egress.u_out_gate.u_cell
   func  TT hold    +11.6 ps  pt_in[7] (input port clocked by clk_core) -> u_passthrough.stage1_q[7]$_DFF_P_
   func  FF setup  +312.9 ps  u_core_reset_sync.stage_q[2]$_DFF_P_ -> cpl_ready
   func  FF hold     +8.6 ps  pt_in[7] (input port clocked by clk_core) -> u_passthrough.stage1_q[7]$_DFF_P_
   shift SS setup  +268.6 ps  rst_core_n (input port) -> u_scheduler.ready_q[30]$_DFF_P_
   shift SS hold    +21.2 ps  pt_in[7] (input port clocked by clk_core) -> u_passthrough.stage1_q[7]$_DFF_P_
   shift TT setup  +519.6 ps  rst_core_n (input port) -> u_scheduler.ready_q[30]$_DFF_P_
   shift TT hold    +11.6 ps  pt_in[7] (input port clocked by clk_core) -> u_passthrough.stage1_q[7]$_DFF_P_
   shift FF setup  +658.4 ps  rst_core_n (input port) -> u_scheduler.ready_q[30]$_DFF_P_
   shift FF hold     +8.6 ps  pt_in[7] (input port clocked by clk_core) -> u_passthrough.stage1_q[7]$_DFF_P_

The setup limit at SS is a search for the lowest free entry in the allocator, 90.7 ps clear. Hold is tightest at the pass-through inputs, where the specification's minimum input delay of 0 meets the register's clock, and the repair holds them to about 10 ps at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-signoff``, 869c1e9
     - ``closure-first``, 16f8f82
   * - setup slack, func, SS (ps)
     - +107.9
     - +90.7
   * - setup slack, shift, SS (ps)
     - +223.8
     - +268.6
   * - hold slack, SS and FF (ps)
     - +13.8, +4.7
     - +21.2, +8.6
   * - clock skew, port skew (ps)
     - 50.8, 35.6
     - 50.5, 35.7
   * - clock slew at TT (ps)
     - 44.8
     - 44.0
   * - instances without fill
     - 51,611
     - 48,385
   * - delay cells of the hold repair
     - 7,864
     - 4,629
   * - routed utilization
     - 55.4%
     - 54.7%
   * - wire length (um)
     - 472,535
     - 504,226
   * - static drop, VDD and VSS
     - 1.94%, 1.81%
     - 1.94%, 1.81%
   * - power (mW)
     - 112.2, of it 97.7 in the macros
     - 112.2, of it 97.7 in the macros
   * - router and DRC markers
     - 0, 0
     - 0, 0
   * - mutants caught
     - 28 of 30, 20 of 20 in control logic
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 100%
   * - bench runs
     - 12
     - 12, test mode joined to the register run

The setup slack at SS fell by 17 ps, on an allocator path whose launch and capture registers now sit 39 ps apart on the tree. The wire length rose by 7%. The reordered chains are the likely cause, since their joins now follow the leaf groups in place of the placement's serpentine, but the wire length was not compared net by net. The hold cells and their causes are in run ``hold-repair``.

Timing models against the flat block
------------------------------------

``check-handoff-liberty`` times one boundary path of each port group in each model and in the flat routed block (final netlist, the corner's SPEF, ``constraints/func.sdc``), at the same corner, and allows 5 ps. Figures in ps:

.. code-block:: text

   corner group             check port                 flat ps  model ps  diff ps
   SS     ingress in        setup ing_valid              151.7     151.1     -0.7
   SS     ingress in        hold  ing_data[223]          193.0     193.5     +0.5
   SS     ingress out       max   ing_ready              640.6     634.5     -6.1
   SS     ingress out       min   ing_ready              379.5     380.2     +0.7
   SS     egress in         setup egr_ready              140.5     140.9     +0.4
   SS     egress in         hold  egr_ready              171.5     171.7     +0.3
   SS     egress out        max   egr_valid              556.6     558.0     +1.4
   SS     egress out        min   egr_addr[23]           318.3     318.9     +0.5
   SS     completion in     setup cpl_valid              -59.3     -59.9     -0.6
   SS     completion in     hold  cpl_tag[4]             171.1     171.2     +0.0
   SS     completion out    max   cpl_ready              569.7     570.0     +0.2
   SS     completion out    min   cpl_ready              478.4     479.1     +0.7
   SS     pass-through in   setup pt_in[544]             -35.8     -36.2     -0.3
   SS     pass-through in   hold  pt_in[7]               196.0     196.8     +0.8
   SS     pass-through out  max   pt_out[493]            480.7     481.4     +0.8
   SS     pass-through out  min   pt_out[79]             319.8     320.4     +0.6
   SS     ahb in            setup ahb_hsel               250.8     250.7     -0.1
   SS     ahb in            hold  ahb_haddr[10]           52.5      52.8     +0.3
   SS     ahb out           max   ahb_hrdata[26]         283.8     284.2     +0.5
   SS     ahb out           min   ahb_hresp              187.2     187.4     +0.2
   TT     ingress in        setup ing_valid              105.9     105.1     -0.8
   TT     ingress in        hold  ing_data[147]          136.6     134.3     -2.3
   TT     ingress out       max   ing_ready              452.0     448.7     -3.3
   TT     ingress out       min   ing_ready              265.8     266.6     +0.8
   TT     egress in         setup egr_ready               88.8      89.1     +0.3
   TT     egress in         hold  egr_ready              126.1     126.3     +0.2
   TT     egress out        max   egr_valid              388.0     389.1     +1.0
   TT     egress out        min   egr_addr[36]           229.9     230.6     +0.7
   TT     completion in     setup cpl_valid              -52.8     -53.5     -0.7
   TT     completion in     hold  cpl_tag[4]             128.3     128.5     +0.2
   TT     completion out    max   cpl_ready              401.5     402.0     +0.5
   TT     completion out    min   cpl_ready              341.8     342.7     +0.9
   TT     pass-through in   setup pt_in[544]             -37.3     -37.8     -0.5
   TT     pass-through in   hold  pt_in[7]               143.2     144.0     +0.8
   TT     pass-through out  max   pt_out[493]            340.1     341.0     +0.9
   TT     pass-through out  min   pt_out[79]             230.1     230.8     +0.7
   TT     ahb in            setup ahb_hsel               173.3     173.2     -0.1
   TT     ahb in            hold  ahb_haddr[6]            38.5      37.7     -0.8
   TT     ahb out           max   ahb_hrdata[26]         197.2     197.5     +0.3
   TT     ahb out           min   ahb_hresp              133.7     133.8     +0.1
   FF     ingress in        setup ing_valid               72.5      71.9     -0.6
   FF     ingress in        hold  ing_data[147]          107.4     104.9     -2.5
   FF     ingress out       max   ing_ready              346.0     343.9     -2.1
   FF     ingress out       min   ing_ready              201.3     201.9     +0.6
   FF     egress in         setup egr_ready               57.7      58.1     +0.4
   FF     egress in         hold  egr_ready              100.4     100.5     +0.1
   FF     egress out        max   egr_valid              293.2     294.1     +0.9
   FF     egress out        min   egr_be[31]             179.1     179.7     +0.6
   FF     completion in     setup cpl_valid              -45.8     -46.4     -0.6
   FF     completion in     hold  cpl_tag[4]             106.3     106.5     +0.1
   FF     completion out    max   cpl_ready              308.0     306.9     -1.2
   FF     completion out    min   cpl_ready              264.6     265.1     +0.5
   FF     pass-through in   setup pt_in[559]             -34.1     -34.7     -0.5
   FF     pass-through in   hold  pt_in[7]               111.5     112.2     +0.7
   FF     pass-through out  max   pt_out[493]            259.2     259.8     +0.7
   FF     pass-through out  min   pt_out[11]             179.3     179.9     +0.6
   FF     ahb in            setup ahb_hsel               130.9     130.8     -0.0
   FF     ahb in            hold  ahb_haddr[6]            34.1      33.4     -0.6
   FF     ahb out           max   ahb_hrdata[26]         146.7     146.9     +0.2
   FF     ahb out           min   ahb_hresp              102.7     102.9     +0.2

One figure is over the tolerance: at SS the model gives ``ing_ready`` its latest arrival 6.1 ps early. The path starts at the core reset synchronizer's last flop. The clock tree's root stands 46 um north of the ``clk_core`` pin, and the model takes that wire as 7 fF on its clock pin without its resistance. In the flat block the driver into the wire takes 16.7 ps against the model's 14.8, and the clock-to-output arc is 4.2 ps shorter in the model, since its clock edge arrives sharper. A buffer placed at the pin before the tree was tried first in a copy of the flow. The tree builder then buffered the port net again and placed its own root at the centre, and the flow's latency report read 188 ps from the earliest to the latest sink, so the trial was dropped. That reading was wrong: the report takes the earliest arrival at FF and the latest at SS, and the layout without the buffer reads 187.5 ps in it too. The fix that followed adds the buffer beside each clock pin once the tree is built (run ``closure-signoff``). Until then the miss stood in ``signoff/pending``.

Not checked
-----------

- The drop analysis and every slack through a macro rest on the memories' typical-only models and the specification's memory power, so they are estimates.
- ASAP7 has no antenna rules and no LVS deck. The sign-off traced the GDS's metal to the cells' pins.
- The timing models were not used at a top level, and no top-level route to the LEF abstract's pins was tried.
