Closure sign-off
================

This is the layout of release 1.0. It differs from the one of run ``closure-first`` by a buffer beside each clock pin, added once the tree is built. Two runs of ``make signoff`` from clean checkouts, each with an empty build folder, signed it off. The first ran commit 1570def with ``SIGNOFF_FLAGS=--record`` and wrote ``runs/signoff.csv``. The second ran commit 354044d, which adds that file, and its record check compared every figure with it (30 checks passed, the record among them). The runs took 28 and 29 minutes. The flow rebuilt the same layout in both, and the sign-off's rebuilt check found the committed LEF abstract and timing models equal to the ones just built. Every project check passed after both runs.

.. image:: closure-signoff.png

Cause and fix
-------------

In run ``closure-first`` the SS timing model gave ``ing_ready`` its latest arrival 6.1 ps before the flat block, over the Liberty check's 5 ps. The tree's root stood at its sinks' centre, 46 um north of the ``clk_core`` pin, and the model took that wire as a lumped 7 fF on its clock pin without its resistance. The tree stage now adds a BUFx12 beside each clock pin after the tree is built (``flow/cts.tcl``, clock input buffers). Every sink moves by the same delay, and the port sees one cell input and a short wire. The mean clock arrival at the ``clk_core`` port registers rose by 11.5 ps at SS, and the Liberty check passes all 60 figures, the worst 2.9 ps apart. ``ing_ready`` at SS now reads 603.0 ps flat and 602.5 ps in the model.

Second run, commit 354044d
--------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 149 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  corners      11 of 11 items passed, 154 s
   PASS  grid         7 of 7 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 186 s
   PASS  placement    4 of 4 items passed, 190 s
   PASS  rtl          6 of 6 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 622 s
   PASS  bench        16 of 16 items passed, 626 s
   PASS  routing      6 of 6 items passed, 811 s
   PASS  crossings    6 of 6 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 839 s
   PASS  clocks       16 of 16 items passed, 839 s
   PASS  constrained  19 of 19 items passed, 840 s
   PASS  sdc          23 of 23 items passed, 841 s
   PASS  macros       11 of 11 items passed, 894 s
   PASS  power        4 of 4 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  gatesim      24 of 24 items passed, 1329 s
   PASS  mutants      2 of 2 items passed, 1354 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS oaken_ha: 30 passed; not applicable: frozen, antenna, levels, faults

First run, commit 1570def, with --record
----------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 74 s
   PASS  crossings    6 of 6 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  placement    4 of 4 items passed, 154 s
   PASS  grid         7 of 7 items passed, 183 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  electrical   13 of 13 items passed, 268 s
   PASS  parasitics   3 of 3 items passed, 269 s
   PASS  corners      11 of 11 items passed, 269 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  routing      6 of 6 items passed, 540 s
   PASS  power        4 of 4 items passed, 662 s
   PASS  macros       11 of 11 items passed, 750 s
   PASS  bench        16 of 16 items passed, 768 s
   PASS  coverage     3 of 3 items passed, 770 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  rtl          6 of 6 items passed, 937 s
   PASS  clocks       16 of 16 items passed, 1026 s
   PASS  exceptions   3 of 3 items passed, 1026 s
   PASS  constrained  19 of 19 items passed, 1026 s
   PASS  sdc          23 of 23 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  gatesim      24 of 24 items passed, 1260 s
   PASS  mutants      2 of 2 items passed, 1296 s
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
   CHECK clock_tree: PASS 12481 clk_core register pins reached in 6 mode and corner readings, largest insertion delay 309.6 ps (clk_core, func, SS), clock slew not limited
   CHECK utilization: PASS floorplan 51.9%, final 54.7% (+2.8 points), starting target 52%
   CHECK slvt_share: PASS SLVT 0.0% of 43995 instances, limit 35%
   CHECK withdrawn_final: PASS no 256x64 shape in 60 files
   CHECK bench_latency: PASS RTL 8 cycles and final netlist 8 cycles (4 start states) of at most 10
   CHECK handoff_lef: PASS 192.78 by 148.77 um, 2003 signal pins (576 east M6, 372 north M5, 479 south M5, 576 west M6) and 2 supply pins as in the DEF, M1 to M7 closed, grid shapes M8 28, M9 53
   CHECK handoff_liberty: PASS 60 figures within 5 ps at SS TT FF, worst -2.9 ps (TT ingress in hold ing_data[169])
   check_withdrawn: PASS, no 256x64 shape in 80 files

Worst paths
-----------

The worst setup and hold path of each mode and corner, from the sign-off's timing reports of the first run (the second gave the same):

.. code-block:: text

   func  SS setup  +107.4 ps  ing_valid (input port clocked by clk_core) -> u_ingress.u_beat1_gate.u_cell
   func  SS hold    +24.7 ps  ing_data[223] (input port clocked by clk_core) -> u_ingress.data0_q[223]$_DFF_P_
   func  TT setup  +240.8 ps  u_core_reset_sync.stage_q[2]$_DFF_P_ -> cpl_ready
   func  TT hold    +18.7 ps  pt_in[5] (input port clocked by clk_core) -> u_passthrough.stage1_q[5]$_DFF_P_
   func  FF setup  +298.0 ps  u_core_reset_sync.stage_q[2]$_DFF_P_ -> cpl_ready
   func  FF hold     +7.6 ps  u_ingress.data0_q[163]$_DFF_P_ -> u_buffers.g_bank[0].g_slice[2].u_data.u_macro
   shift SS setup  +284.5 ps  u_control.u_ahb_slave.address_q[5]$_DFF_P_ -> u_control.u_register_file.read_data_q[11]$_DFF_P_
   shift SS hold    +24.7 ps  ing_data[223] (input port clocked by clk_core) -> u_ingress.data0_q[223]$_DFF_P_
   shift TT setup  +540.8 ps  u_control.u_ahb_slave.address_q[5]$_DFF_P_ -> u_control.u_register_file.read_data_q[11]$_DFF_P_
   shift TT hold    +18.7 ps  pt_in[5] (input port clocked by clk_core) -> u_passthrough.stage1_q[5]$_DFF_P_
   shift FF setup  +682.2 ps  u_control.u_ahb_slave.address_q[5]$_DFF_P_ -> u_control.u_register_file.read_data_q[13]$_DFF_P_
   shift FF hold     +7.6 ps  u_ingress.data0_q[163]$_DFF_P_ -> u_buffers.g_bank[0].g_slice[2].u_data.u_macro

The setup limit at SS is the ingress clock gate's enable from ``ing_valid``, 107.4 ps clear. Hold is tightest at FF into a data macro's write-data pin, whose 50 ps of hold comes from the typical-only memory model, so that figure is an estimate. At SS and TT the input ports, with the specification's minimum input delay of 0, set it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-signoff``, 869c1e9
     - ``closure-first``, 16f8f82
     - ``closure-signoff``, 1570def
   * - setup slack, func, SS (ps)
     - +107.9
     - +90.7
     - +107.4
   * - setup slack, shift, SS (ps)
     - +223.8
     - +268.6
     - +284.5
   * - hold slack, SS and FF (ps)
     - +13.8, +4.7
     - +21.2, +8.6
     - +24.7, +7.6
   * - clock skew, port skew (ps)
     - 50.8, 35.6
     - 50.5, 35.7
     - 49.8, 34.3
   * - mean clock arrival at the port registers, clk_core at SS (ps)
     - not recorded
     - 246.7
     - 258.2
   * - clock slew at TT (ps)
     - 44.8
     - 44.0
     - 44.7
   * - instances without fill
     - 51,611
     - 48,385
     - 48,432
   * - delay cells of the hold repair
     - 7,864
     - 4,629
     - 4,662
   * - routed utilization
     - 55.4%
     - 54.7%
     - 54.7%
   * - wire length (um)
     - 472,535
     - 504,226
     - 504,308
   * - static drop, VDD and VSS
     - 1.94%, 1.81%
     - 1.94%, 1.81%
     - 1.94%, 1.81%
   * - power (mW)
     - 112.2, of it 97.7 in the macros
     - 112.2, of it 97.7 in the macros
     - 112.2, of it 97.7 in the macros
   * - router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Liberty check, figures within 5 ps
     - no views
     - 59 of 60
     - 60 of 60
   * - mutants caught
     - 28 of 30, 20 of 20 in control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 100%
     - 100%, 100%

The drop and every slack through a macro rest on the memories' typical-only models and the specification's memory power, so they are estimates.

Timing models against the flat block
------------------------------------

``check-handoff-liberty`` times one boundary path of each port group in each model and in the flat routed block (final netlist, the corner's SPEF, ``constraints/func.sdc``), at the same corner, and allows 5 ps. Figures in ps, from the first run:

.. code-block:: text

   corner group             check port                 flat ps  model ps  diff ps
   SS     ingress in        setup ing_valid              187.6     187.5     -0.1
   SS     ingress in        hold  ing_data[223]          203.5     203.3     -0.2
   SS     ingress out       max   ing_ready              603.0     602.5     -0.5
   SS     ingress out       min   ing_ready              396.7     396.8     +0.1
   SS     egress in         setup egr_ready              131.1     132.1     +1.0
   SS     egress in         hold  egr_ready              182.9     182.4     -0.5
   SS     egress out        max   egr_valid              587.7     588.1     +0.3
   SS     egress out        min   egr_addr[23]           327.1     327.0     -0.1
   SS     completion in     setup cpl_valid              -68.6     -68.6     -0.0
   SS     completion in     hold  cpl_tag[2]             179.1     178.4     -0.8
   SS     completion out    max   cpl_ready              615.4     615.1     -0.3
   SS     completion out    min   cpl_ready              516.4     516.6     +0.1
   SS     pass-through in   setup pt_in[378]             -47.4     -46.5     +1.0
   SS     pass-through in   hold  pt_in[558]             195.6     195.6     +0.0
   SS     pass-through out  max   pt_out[423]            496.5     496.6     +0.1
   SS     pass-through out  min   pt_out[43]             328.6     328.6     +0.0
   SS     ahb in            setup ahb_hsel               230.0     230.1     +0.1
   SS     ahb in            hold  ahb_hwrite              71.7      71.7     -0.0
   SS     ahb out           max   ahb_hrdata[26]         308.8     309.0     +0.3
   SS     ahb out           min   ahb_hresp              205.1     205.1     +0.0
   TT     ingress in        setup ing_valid              121.6     121.6     -0.1
   TT     ingress in        hold  ing_data[169]          145.7     142.8     -2.9
   TT     ingress out       max   ing_ready              431.5     431.0     -0.6
   TT     ingress out       min   ing_ready              282.7     282.8     +0.2
   TT     egress in         setup egr_ready               79.6      80.5     +0.9
   TT     egress in         hold  egr_ready              137.1     136.6     -0.6
   TT     egress out        max   egr_valid              412.0     412.2     +0.3
   TT     egress out        min   egr_addr[23]           238.6     238.6     +0.1
   TT     completion in     setup cpl_valid              -62.0     -62.0     -0.0
   TT     completion in     hold  cpl_tag[3]             136.7     136.1     -0.7
   TT     completion out    max   cpl_ready              434.7     434.7     -0.1
   TT     completion out    min   cpl_ready              371.0     371.2     +0.1
   TT     pass-through in   setup pt_in[378]             -46.6     -45.7     +0.9
   TT     pass-through in   hold  pt_in[5]               145.6     145.7     +0.1
   TT     pass-through out  max   pt_out[423]            354.2     354.3     +0.1
   TT     pass-through out  min   pt_out[43]             238.8     238.8     -0.0
   TT     ahb in            setup ahb_hsel               157.8     157.9     +0.0
   TT     ahb in            hold  ahb_hwrite              52.4      52.4     -0.0
   TT     ahb out           max   ahb_hrdata[26]         216.3     216.5     +0.1
   TT     ahb out           min   ahb_hresp              147.6     147.6     +0.0
   FF     ingress in        setup ing_valid               80.7      80.6     -0.1
   FF     ingress in        hold  ing_data[57]           116.3     115.5     -0.8
   FF     ingress out       max   ing_ready              334.6     332.7     -1.8
   FF     ingress out       min   ing_ready              216.9     217.0     +0.1
   FF     egress in         setup egr_ready               49.3      50.2     +0.9
   FF     egress in         hold  egr_ready              110.4     109.9     -0.6
   FF     egress out        max   egr_valid              312.8     313.0     +0.3
   FF     egress out        min   egr_be[0]              187.7     187.7     +0.0
   FF     completion in     setup cpl_valid              -54.2     -54.3     -0.1
   FF     completion in     hold  cpl_tag[2]             114.7     114.1     -0.6
   FF     completion out    max   cpl_ready              333.0     331.7     -1.3
   FF     completion out    min   cpl_ready              287.0     287.1     +0.1
   FF     pass-through in   setup pt_in[378]             -42.0     -41.2     +0.8
   FF     pass-through in   hold  pt_in[176]             118.8     118.5     -0.3
   FF     pass-through out  max   pt_out[423]            272.5     272.6     +0.1
   FF     pass-through out  min   pt_out[10]             187.6     187.6     +0.1
   FF     ahb in            setup ahb_hsel               118.4     118.5     +0.1
   FF     ahb in            hold  ahb_hwrite              45.9      46.0     +0.0
   FF     ahb out           max   ahb_hrdata[26]         162.1     162.2     +0.1
   FF     ahb out           min   ahb_hresp              114.2     114.3     +0.0

Not checked
-----------

- ASAP7 has no antenna rules and no LVS deck. The sign-off traced the GDS's metal to the cells' pins.
- The timing models were not used at a top level, and no top-level route to the LEF abstract's pins was tried.
- The wire length rose by 7% from ``clean-signoff``. The reordered scan chains are the likely cause, but it was not compared net by net.
