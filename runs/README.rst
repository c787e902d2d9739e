Runs
====

Each row is one run of the layout flow that decided something. Its record
beside this file gives the paths, the diagnosis and the figures before and
after. Slacks are at the slow corner (SS, 0.63 V, 100 C) in ps, area is the
placed cell and macro area in um2, and overflow is that of a global route of
the placed design. A dash means the run did not reach the step that gives the
figure. From the clock tree on, hold is the worst over the corners (FF unless
stated), setup and hold come from the sign-off where it ran and from the
flow's estimates before, and the DRC count is the router's markers and the
deck's judged markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `first-placement <first-placement.rst>`_
     - 8a560f6, flow uncommitted
     - detailed placement
     - -590.4 (clk_core +134.2)
     - -590.4
     - -9.8
     - 0
     - -
     - 17321
   * - `second netlist <first-placement.rst#second-netlist>`_
     - 8a560f6, flow uncommitted
     - detailed placement
     - -590.4 (clk_core +168.5)
     - -590.4
     - -9.9
     - 0
     - -
     - 17532
   * - `first-synthesis <first-synthesis.rst>`_
     - f878cb6
     - synthesis at 64 to 160 lists, placement at 64, 80, 96, 128
     - met at each placed count
     - 0
     - -
     - 0
     - -
     - -
   * - `lists-64 <lists-64.rst>`_
     - f878cb6 with ``NUM_LISTS`` = 64
     - detailed placement
     - +129.8 (clk_core)
     - 0
     - -9.9
     - 0
     - -
     - 14759
   * - `first-tree <first-tree.rst>`_
     - RTL of f858192, flow uncommitted
     - clock tree, hold margin 15 ps, then 5 ps
     - +79.6, then +102.0 (estimated)
     - 0
     - +10.4, then +5.1
     - -
     - -
     - 15578, then 15385
   * - `first-route <first-route.rst>`_
     - RTL of f858192, flow uncommitted
     - detailed route, stopped at fill
     - +78.9 at global route
     - 0
     - +3.6 at global route
     - 0
     - 16 router markers
     - -
   * - `first-signoff <first-signoff.rst>`_
     - RTL of f858192, flow uncommitted
     - GDS and full sign-off, FAIL
     - +152.8
     - 0
     - +5.1
     - 0
     - 0, 0
     - 15506
   * - `second-signoff <second-signoff.rst>`_
     - RTL of f858192, flow uncommitted
     - GDS and sign-off, stopped
     - met (figures not kept)
     - 0
     - met
     - 0
     - 0
     - -
   * - `third-signoff <third-signoff.rst>`_
     - RTL of f858192, flow uncommitted
     - GDS and full sign-off, FAIL on drop
     - +149.4
     - 0
     - +4.7
     - 0
     - 0, 0
     - 15509
   * - `fourth-signoff <fourth-signoff.rst>`_
     - RTL of f858192, flow uncommitted
     - GDS and full sign-off, FAIL on DRC
     - +157.7
     - 0
     - +5.2
     - 0
     - 0, 16
     - 15468
   * - `signoff-64 <signoff-64.rst>`_
     - RTL of f858192, flow uncommitted
     - GDS and full sign-off, PASS
     - +107.9
     - 0
     - +4.7
     - 0
     - 0, 0
     - 15489
   * - `clean-signoff <clean-signoff.rst>`_
     - 869c1e9
     - full sign-off from a clean checkout, SIGNOFF PASS
     - +107.9
     - 0
     - +4.7
     - 0
     - 0
     - 15380
   * - `hold-repair <hold-repair.rst>`_
     - e380559
     - GDS, sign-off of slack, clocks, electrical, parasitics and corners, PASS
     - +90.7
     - 0
     - +8.6
     - 0
     - 0, -
     - 15288
   * - `closure-first <closure-first.rst>`_, with --record
     - 850eda2
     - full sign-off from a clean checkout with --record, SIGNOFF PASS
     - +90.7
     - 0
     - +8.6
     - 0
     - 0, 0
     - 15288
   * - `closure-first <closure-first.rst>`_
     - 16f8f82
     - full sign-off from a clean checkout, record compared, SIGNOFF PASS
     - +90.7
     - 0
     - +8.6
     - 0
     - 0, 0
     - 15288
   * - `closure-signoff <closure-signoff.rst>`_, with --record
     - 1570def
     - full sign-off from a clean checkout with --record, SIGNOFF PASS
     - +107.4
     - 0
     - +7.6
     - 0
     - 0, 0
     - 15294
   * - `closure-signoff <closure-signoff.rst>`_
     - 354044d
     - full sign-off from a clean checkout, record compared, SIGNOFF PASS
     - +107.4
     - 0
     - +7.6
     - 0
     - 0, 0
     - 15294
   * - `release-1.0.1 <release-1.0.1.rst>`_
     - 42969b4
     - full sign-off from a fresh clone, record compared, SIGNOFF PASS; release bars PASS on ab301b3
     - +107.4
     - 0
     - +7.6
     - 0
     - 0, 0
     - 15294
   * - `eco1 <eco1.rst>`_, with --record
     - 3514320
     - ECO of CTRL.STRICT on the release layout, sign-off of oaken_ha-eco1 with --record, SIGNOFF PASS
     - +109.8
     - 0
     - +7.6
     - 0
     - 0, 0
     - 15295
   * - `eco1 <eco1.rst#fresh-clone-commit-96aea2d>`_
     - 96aea2d
     - fresh-clone sign-off of the release layout and the ECO, records compared, SIGNOFF PASS on both
     - +109.8
     - 0
     - +7.6
     - 0
     - 0, 0
     - 15295
   * - `1ghz-first-placement <1ghz-first-placement.rst>`_
     - 37d27b5, without the grade's RTL patch, synthesis setting and pin copy
     - 1 GHz grade, detailed placement at 1.0 ns
     - -308.8 (``rst_core_n`` to ``cpl_ready``)
     - -787.9
     - -9.8
     - 0
     - -
     - 14839
   * - `1ghz-first-placement <1ghz-first-placement.rst#fixes>`_, fixed
     - 37d27b5
     - 1 GHz grade, detailed placement with the reset bypass as one cell
     - +153.1
     - 0
     - -9.5
     - 0
     - -
     - 14814
   * - `1ghz-first-route <1ghz-first-route.rst>`_
     - 7d92fda
     - 1 GHz grade routed and filled; 822 LEF pins differ from release 1.1's
     - +66.5 (flow)
     - 0
     - +12.4 (flow)
     - 0
     - 0, -
     - 15395
   * - `1ghz-signoff <1ghz-signoff.rst>`_, with --record
     - 2d45b72
     - 1 GHz grade with the release layout's pins, sign-off of oaken_ha_1ghz with --record, SIGNOFF PASS; release bars of oaken_ha-eco1 PASS on 7d92fda
     - +73.5
     - 0
     - +6.5
     - 0
     - 0, 0
     - 15392
   * - `1ghz-signoff <1ghz-signoff.rst#release-bars>`_, --release
     - 364187b
     - release bars of oaken_ha_1ghz, record compared, SIGNOFF PASS
     - +73.5
     - 0
     - +6.5
     - 0
     - 0, 0
     - 15392
   * - `1ghz-signoff <1ghz-signoff.rst#fresh-clone-commit-d9982c1>`_, fresh clone
     - d9982c1
     - make signoff from a fresh clone: release 1.0.1, ECO and grade, records compared, SIGNOFF PASS on all three, 104 minutes
     - +73.5
     - 0
     - +6.5
     - 0
     - 0, 0
     - 15392
   * - `lp-first-placement <lp-first-placement.rst>`_
     - 56c0b2d, ``LP_PATCHES=lp/rtl.patch``
     - low-power part, detailed placement; ``rst_core_n`` reaches three outputs through the reset bypass, as in the control build
     - -200.3
     - -381.8
     - -
     - -
     - -
     - -
   * - `lp-first-placement <lp-first-placement.rst#fixes>`_, fixed
     - 882e41e
     - low-power part, detailed placement with the one-cell reset bypass and the gates' regions
     - +148.3
     - 0
     - -
     - -
     - -
     - -
   * - `lp-first-tree <lp-first-tree.rst>`_, build 1
     - 25c817a
     - low-power part routed, gates balanced against their registers; 6,062 cells of hold repair, 7,851.5 um2 of cells
     - +84.6 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0, -
     - 15438
   * - `lp-first-tree <lp-first-tree.rst>`_, build 3
     - trial, not committed
     - gates on the tree's root net, macros 64 to 71 ps ahead; 1,131 delay cells at the pass-through outputs, 7,800.5 um2 of cells, over the goal
     - +104.6 (flow)
     - 0
     - +13.1 (flow)
     - 0
     - 0, -
     - 15387
   * - `lp-first-tree <lp-first-tree.rst>`_, control build
     - 5dc8675, ``GRADE=lp-control``
     - the part's sources without the gates; 5,526 cells of hold repair, 1,035 at memory inputs, 7,813.9 um2 of cells
     - +144.1 (flow)
     - 0
     - +13.1 (flow)
     - 0
     - 0, -
     - 15400
   * - `lp-first-tree <lp-first-tree.rst>`_, build 4
     - 0c649ed
     - macros 16 to 34 ps ahead of their registers; 4,129 cells of hold repair, 462 at memory inputs, 7,737.6 um2 of cells
     - +87.4 (flow)
     - 0
     - +13.0 (flow)
     - 0
     - 0, -
     - 15324
   * - `lp-signoff <lp-signoff.rst>`_, with --record
     - 11e3abb
     - low-power part, sign-off of oaken_ha_lp with --record, SIGNOFF PASS, 74.38 mW, 7,737.6 um2
     - +91.7
     - 0
     - +12.7
     - 0
     - 0, 0
     - 15324
   * - `lp-signoff <lp-signoff.rst#release-bars>`_, --release
     - 01225f7
     - release bars of oaken_ha_lp, record compared, SIGNOFF PASS
     - +91.7
     - 0
     - +12.7
     - 0
     - 0, 0
     - 15324
   * - `lp-signoff <lp-signoff.rst#fresh-clone-commit-c07d56a>`_, fresh clone
     - c07d56a
     - make signoff from a fresh clone: release 1.0.1, ECO, grade and low-power part, records compared, SIGNOFF PASS on all four, 118 minutes
     - +91.7
     - 0
     - +12.7
     - 0
     - 0, 0
     - 15324
   * - `lp-signoff <lp-signoff.rst#again-at-the-sustained-rate>`_, rate window
     - 21bc87f
     - low-power part rebuilt byte for byte and signed off with --record, power over the bench's rate window, SIGNOFF PASS, 88.04 mW
     - +91.7
     - 0
     - +12.7
     - 0
     - 0, 0
     - 15324
   * - `128-first-synthesis <128-first-synthesis.rst>`_
     - 21bc87f
     - synthesis at 128 lists, 50,666 cells; floorplan on a trial die
     - met (estimate, 0 ps to spare)
     - 0
     - -
     - -
     - -
     - -
   * - `128-first-placement <128-first-placement.rst>`_
     - 21bc87f
     - detailed placement on the derivative's die, every growing path positive
     - +139.7 (clocks ideal)
     - 0
     - -9.7 (before the tree)
     - 0
     - -
     - 17435
   * - `128-first-tree <128-first-tree.rst>`_, build 1
     - 21bc87f
     - GDS and sign-off, SIGNOFF PASS; the Liberty check failed by 6.2 ps at ``ing_data[169]``
     - +94.3
     - 0
     - +12.9
     - 0
     - 0, 0
     - 18069
   * - `128-first-tree <128-first-tree.rst>`_, build 2
     - e80f7b8
     - 281 long input wires buffered at their pins; Liberty check within 0.8 ps
     - +110.5 (flow)
     - 0
     - +13.2 (flow)
     - 0
     - 0, -
     - 18081
   * - `128-signoff <128-signoff.rst>`_, with --record
     - e80f7b8
     - 128-list derivative, sign-off of oaken_ha_128 with --record, SIGNOFF PASS, 90.20 mW, every project check passed
     - +106.5
     - 0
     - +13.0
     - 0
     - 0, 0
     - 18081
   * - `128-signoff <128-signoff.rst#release-bars>`_, --release
     - ab57d50
     - release bars of oaken_ha_128, record compared, SIGNOFF PASS
     - +106.5
     - 0
     - +13.0
     - 0
     - 0, 0
     - 18081
   * - `128-signoff <128-signoff.rst#fresh-clone-commit-ca3a411>`_, fresh clone
     - ca3a411
     - make signoff from a fresh clone: releases 1.0.1 to 1.4, records compared, SIGNOFF PASS on all five, 152 minutes
     - +106.5
     - 0
     - +13.0
     - 0
     - 0, 0
     - 18081
   * - `spares-layout <spares-layout.rst>`_, build 1
     - 8a6e3f6 without READ_CLOCK_BUFFER
     - release 1.5: 50 spare clusters after global placement, release 1.4's pins; hold repair 4,527 cells
     - +58.9 (flow)
     - 0
     - +11.7 (flow)
     - 0
     - 0, -
     - -
   * - `spares-layout <spares-layout.rst>`_, build 2
     - 8a6e3f6
     - read registers clocked behind a buffer of their own; hold repair 4,098 cells
     - +66.0 (flow)
     - 0
     - +12.4 (flow)
     - 0
     - 0, -
     - 18079
   * - `metal-trial <metal-trial.rst>`_
     - c7d59d1
     - trial of release 1.5.1's mapping on release 1.5: one cluster, nine gates, no cluster added
     - +66.0 (flow)
     - 0
     - +12.4 (flow)
     - -
     - 0, -
     - 18079
   * - `spares-signoff <spares-signoff.rst>`_, with --record
     - 8a6e3f6
     - sign-off of oaken_ha_128_spares with --record, SIGNOFF PASS, 89.99 mW, every project check passed but the placed-design check, mended in 5b25b0d
     - +73.2
     - 0
     - +11.6
     - 0
     - 0, 0
     - 18079
   * - `spares-signoff <spares-signoff.rst#release-bars>`_, --release
     - 304ecb7
     - release bars of oaken_ha_128_spares with the new bench runs, record compared, SIGNOFF PASS
     - +73.2
     - 0
     - +11.6
     - 0
     - 0, 0
     - 18079
   * - `metal-first-route <metal-first-route.rst>`_, attempts A to D
     - 9666326
     - release 1.5.1 routed on M2 to M4: 18 nets, M5 to M9 and V4 to V8 unchanged in attempt D
     - -
     - -
     - -
     - -
     - 0, -
     - 18079
   * - `metal-signoff <metal-signoff.rst>`_, with --record
     - 20b9693
     - release 1.5.1, sign-off of oaken_ha_128-metal with --record, SIGNOFF OPEN on the frozen check's M1 item with M1 held for every net, every project check passed
     - +73.1
     - 0
     - +11.6
     - 0
     - 0, 0
     - 18079
   * - `spares-signoff <spares-signoff.rst#fresh-clone-commit-ba604b4>`_, fresh clone
     - ba604b4
     - make signoff from a fresh clone, 253 minutes: releases 1.0.1 to 1.5 SIGNOFF PASS, byte for byte as released and release 1.5 to its fingerprint; release 1.5.1 SIGNOFF OPEN on its M1 item alone; records compared, every project check passed
     - +73.2
     - 0
     - +11.6
     - 0
     - 0, 0
     - 18079
   * - `spares-trace <spares-trace.rst>`_
     - 012fab9
     - release 1.5's setup loss on egr_ready and two hold classes traced on the sign-off databases of releases 1.4 and 1.5, no layout built; fixes for a later release, not tried
     - +73.2
     - 0
     - +11.6
     - -
     - -
     - 18079
   * - `metal-signoff <metal-signoff.rst#frozen-table>`_, frozen table
     - c50a171
     - release 1.5.1, --only frozen with the change's own nets under except and M1 held for every other net: PASS, 19 of 19; the tool row removed
     - -
     - -
     - -
     - -
     - -
     - 18079
   * - `metal-signoff <metal-signoff.rst>`_, fresh clone with --record
     - c50a171
     - make metal-signoff GRADE=metal from a fresh clone, 41 minutes: base rebuilt to its fingerprint, the change drawn with the same DEF and GDS, SIGNOFF PASS with 29 checks (lock passed in the checkout), every project check passed
     - +73.1
     - 0
     - +11.6
     - 0
     - 0, 0
     - 18079
   * - `metal-signoff <metal-signoff.rst#release-bars>`_, --release
     - c50a171
     - release bars of oaken_ha_128-metal in the fresh clone, record compared, SIGNOFF PASS with 30 checks, 27 minutes
     - +73.1
     - 0
     - +11.6
     - 0
     - 0, 0
     - 18079
   * - `metal-signoff <metal-signoff.rst#release-bars>`_, --release in the checkout
     - 012fab9
     - release bars of oaken_ha_128-metal in the checkout, lock and record compared, SIGNOFF PASS with 31 checks, 29 minutes
     - +73.1
     - 0
     - +11.6
     - 0
     - 0, 0
     - 18079
   * - `rev-signoff <rev-signoff.rst#earlier-sign-offs-of-the-revision>`_, all four fixes
     - dc044ff, flow
     - release 1.6 on release 1.5.1's netlist with the four tree-stage fixes, sign-off before the views were committed: 29 passed, rebuilt and record failed
     - +146.8
     - 0
     - +11.6
     - 0
     - 0, 0
     - 18147
   * - `rev-fixes <rev-fixes.rst#other-netlists>`_, reset patch netlists
     - 10c1620, 20cbca6
     - the four fixes against a control on the netlists of a patch that took rst_fab_n into clk_core at the pin; the patch's crossing failed three sign-offs and was withdrawn
     - +68.6 to +143.3 (flow)
     - 0
     - -
     - 0
     - -
     - 18122 to 18230
   * - `rev-fixes <rev-fixes.rst>`_
     - 836effb, flow
     - the four fixes against a control on release 1.5.1's netlist, each alone and combined, at the tree and the first route: enable limit, successor join and pass-through balance kept, memory lead out; 4,337 delay cells against 5,120
     - +138.2 (flow)
     - 0
     - -
     - 0
     - -
     - 18155
   * - `rev-signoff <rev-signoff.rst>`_, with --record
     - 6375260
     - sign-off of oaken_ha_128_rev with --record, SIGNOFF PASS with 30 checks, setup +143.8 ps at SS, cell area 10,553.8 um2, every project check passed
     - +143.8
     - 0
     - +11.4
     - 0
     - 0, 0
     - 18155
   * - `rev-signoff <rev-signoff.rst#release-bars>`_, --release
     - a3d128b
     - release bars of oaken_ha_128_rev in the checkout, lock and record compared, SIGNOFF PASS with 31 checks, 34 minutes
     - +143.8
     - 0
     - +11.4
     - 0
     - 0, 0
     - 18155
   * - `fix-layouts <fix-layouts.rst>`_
     - 7bf5a4c, flow
     - the four delivered parts laid out with the two fixes; the 1 GHz grade keeps the enable limit (+35.8 to +71.2 ps), and the revision reads its port budgets on the wires and clocks the first pass-through stage one buffer earlier: 5,693 to 4,870 delay cells, cell area 10,644.6 to 10,589 um2
     - +157.7 (flow, revision)
     - 0
     - +12.6 (flow)
     - 0
     - 0, -
     - 18190
   * - `fix-signoff <fix-signoff.rst>`_
     - fresh clone of 7674e1d
     - make signoff from a fresh clone: releases 1.0.1 and 1.4 rebuilt to their SHA-256, releases 1.1.1, 1.2.1, 1.3.1 and 1.6.1 SIGNOFF PASS with 30 checks each and their project checks passed but the timing models' check of the three 64-list parts; the bench split by test took the revision's sign-off from over 80 minutes unfinished to 30
     - +80.5 (1.1.1), +51.0 (1.2.1, 1 GHz), +77.9 (1.3.1), +155.2 (1.6.1)
     - 0
     - +9.3, +7.1, +11.3, +11.4
     - 0
     - 0, 0
     - 15263, 15264, 15214, 18025 (sign-off's cell and macro area)
   * - `fix-signoff <fix-signoff.rst#release-bars-commit-9dc6159>`_, --release
     - 9dc6159
     - release bars of the four delivered parts in the checkout, lock and record compared, SIGNOFF PASS with 31 checks each
     - +80.5, +51.0, +77.9, +155.2
     - 0
     - +9.3, +7.1, +11.3, +11.4
     - 0
     - 0, 0
     - 15263, 15264, 15214, 18025
   * - `port-buffers <port-buffers.rst>`_
     - fresh clone of f035137
     - the timing models' miss at ``egr_ready`` traced to the model writer's timer, which took a gate's inputs on one net as switching together; the 64-list parts laid out again with an HB1xp67 at each pin that drives over 40 um of wire (a BUFx4 took release 1.3.1 to 7,801.1 um2, over its goal); make signoff from a fresh clone: all four parts SIGNOFF PASS with 30 checks and every project check passed, the models within 0.7 ps
     - +82.4 (1.1.1), +51.8 (1.2.1, 1 GHz), +77.6 (1.3.1), +155.2 (1.6.1)
     - 0
     - +10.0, +12.6, +12.3, +11.4
     - 0
     - 0, 0
     - 15272, 15275, 15233, 18025 (sign-off's cell and macro area)
   * - `port-buffers <port-buffers.rst#release-bars-commit-f9ca931>`_, --release
     - f9ca931
     - release bars of the four delivered parts in the checkout, lock and record compared, SIGNOFF PASS with 31 checks each
     - +82.4, +51.8, +77.6, +155.2
     - 0
     - +10.0, +12.6, +12.3, +11.4
     - 0
     - 0, 0
     - 15272, 15275, 15233, 18025
