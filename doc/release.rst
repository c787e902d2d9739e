Oaken-HA releases
=================

Every release of Oaken-HA is the flat block ``oaken_ha`` signed off by the installed sign-off command from a configuration of its own, with its LEF abstract and timing models committed in ``views``. Releases 1.0.1 to 1.3 have 64 lists and drop into one slot on the die, on the outline of 192.78 by 148.77 um. Release 1.4 is the 128-list derivative on a die of its own, and releases 1.5 and 1.5.1 are that derivative with spare cells and with a first metal-only change. Release 1.6 is the derivative's full-mask revision, with the RTL of release 1.5.1 synthesized and laid out again on all layers in release 1.4's slot. Releases 1.1.1, 1.2.1, 1.3.1 and 1.6.1 are the four parts that are delivered: releases 1.1, 1.2, 1.3 and 1.6, each with two fixes and laid out again from synthesis in its slot. They replace releases 1.0.1 to 1.6, which stay as released.

.. list-table::
   :header-rows: 1

   * - Release
     - Part
     - Sign-off configuration
     - Sign-off run, commit
     - Release bars, commit
     - Views
   * - 1.0.1
     - the frozen RTL at 64 lists, 900 MHz
     - ``signoff/oaken_ha.toml``
     - ``release-1.0.1``, fresh clone of 42969b4
     - 30 checks, ab301b3
     - ``views``
   * - 1.1
     - ``CTRL.STRICT`` as an ECO on the layout of release 1.0.1
     - ``signoff/oaken_ha_eco1.toml``
     - ``eco1``, 3514320
     - 31 checks, 7d92fda
     - ``views/1.1``
   * - 1.2
     - 1 GHz grade
     - ``signoff/oaken_ha_1ghz.toml``
     - ``1ghz-signoff``, 2d45b72
     - 31 checks, 364187b
     - ``views/1.2``
   * - 1.3
     - low-power part
     - ``signoff/oaken_ha_lp.toml``
     - ``lp-signoff``, 11e3abb
     - 31 checks, 01225f7
     - ``views/1.3``
   * - 1.4
     - 128-list derivative
     - ``signoff/oaken_ha_128.toml``
     - ``128-signoff``, e80f7b8
     - 30 checks, ab57d50
     - ``views/1.4``
   * - 1.5
     - release 1.4 with spare cells
     - ``signoff/oaken_ha_128_spares.toml``
     - ``spares-signoff``, 8a6e3f6
     - 31 checks, 304ecb7
     - ``views/1.5``
   * - 1.5.1
     - ``STATUS.FULL_SEEN`` as a metal-only change on release 1.5
     - ``signoff/oaken_ha_128_metal.toml``
     - ``metal-signoff``, fresh clone of c50a171
     - 31 checks, 012fab9; 30 in the fresh clone, c50a171
     - ``views/1.5.1``
   * - 1.6
     - the 128-list derivative's full-mask revision
     - ``signoff/oaken_ha_128_rev.toml``
     - ``rev-signoff``, 6375260
     - 31 checks, a3d128b
     - ``views/1.6``
   * - 1.1.1
     - release 1.1 with the two fixes, laid out from synthesis in release 1.0.1's slot
     - ``signoff/oaken_ha_64.toml``
     - ``port-buffers``, fresh clone of f035137
     - 31 checks, f9ca931
     - ``views/1.1.1``
   * - 1.2.1
     - release 1.2 with the two fixes
     - ``signoff/oaken_ha_1ghz.toml``
     - ``port-buffers``, fresh clone of f035137
     - 31 checks, f9ca931
     - ``views/1.2.1``
   * - 1.3.1
     - release 1.3 with the two fixes
     - ``signoff/oaken_ha_lp.toml``
     - ``port-buffers``, fresh clone of f035137
     - 31 checks, f9ca931
     - ``views/1.3.1``
   * - 1.6.1
     - release 1.6 with the two fixes
     - ``signoff/oaken_ha_128_rev.toml``
     - ``port-buffers``, fresh clone of f035137
     - 31 checks, f9ca931
     - ``views/1.6.1``

Release 1.0.1
-------------

Release 1.0.1 of Oaken-HA is the block at ``NUM_LISTS`` = 64 as ``make signoff`` rebuilds it from a fresh clone of commit 42969b4. That run rebuilt every view of the contents below and gave SIGNOFF PASS with 29 checks in both modes at SS, TT and FF, with the record check comparing, and every project check passed (run ``release-1.0.1``, 35 minutes on 15 cores). The routed top to all 2,003 signal pins passed with no overflow and no router violation, and the same check fails on the 1.0 abstract. The release bars (``signoff run signoff/oaken_ha.toml --release``) passed with 30 checks on the same layout on commit ab301b3. The netlists, DEF, GDS and timing models are those of release 1.0, byte for byte.

.. image:: ../runs/closure-signoff.png

The routed block without fill (run ``closure-signoff``) shows the pass-through stages on the west and east edges with the M6 wires between them across the macro field, the four columns of buffer macros with their two channels, and the ordering engine in the east core.

The figures below are from run ``release-1.0.1`` unless the row names another. They equal those of run ``closure-signoff``, since release 1.0.1 changes only the LEF abstract. The SRAM macros have a typical-only timing model, so every slack through them is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - State
   * - Clock
     - 900 MHz at SS, setup with OCV
     - +107.4 ps worst setup slack at SS in functional mode, +284.5 ps in shift, TNS 0, routed and extracted
     - met
   * - Hold
     - met at SS and FF
     - +24.7 ps at SS, +7.6 ps at FF, in both modes (the FF figure is at a macro input, an estimate)
     - met
   * - Accept to issue
     - at most 10 cycles
     - 8 cycles on all 64 writes of ``test=latency``, on the RTL and on the final netlist
     - met
   * - Throughput
     - 28.8 GB/s in and out, also for one requester ID
     - 28.803 GB/s accepted and issued, many IDs and one ID (RTL)
     - met
   * - Instances
     - about 50,000 as placed
     - 48,432 routed without fill, of them 1,012 clock buffers and 4,662 delay cells
     - met
   * - Macros
     - 21
     - 21
     - met
   * - Starting utilization
     - 52%
     - 51.9% at the floorplan with scan, 54.7% routed
     - met
   * - Outline
     - about 1.3:1, wide east to west
     - 192.78 by 148.77 um die (1.30), 28,679.88 um2 against the 28,680 of the freeze
     - met
   * - Setup and hold uncertainty
     - 33 ps and 8 ps
     - in the constraints of both modes, held by the sign-off's sdc check
     - met
   * - Port budgets
     - ingress 500 ps, completions 555 ps, egress 610 ps, pass-through 445 ps, AHB 1.67 ns
     - in the constraints, at the registers' mean clock arrival; port skew 34.3 ps
     - met
   * - SLVT share
     - at most 35% of instances
     - 0.0% of 43,995 instances routed (1.5% of the synthesized cells)
     - met
   * - Routing layers
     - signals M1 to M7, M8 and M9 power only
     - signals on M2 to M7, M8 and M9 power only
     - met
   * - Static IR drop
     - within 3%
     - 1.94% on VDD, 1.81% on VSS, fed at a bump grid on M9 (estimate: the memory power is the specification's)
     - met
   * - Withdrawn 256x64
     - in no netlist, library set or GDS
     - none in the library set, the netlists, the GDS and every hand-off view
     - met
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 30 of 30, 20 of 20 in control logic; coverage 100% of lines and branches
     - met
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, both modes at SS, TT and FF, the record check comparing
     - met

Release 1.0
~~~~~~~~~~~

The RTL is frozen at commit f858192 (``NUM_LISTS`` = 64), with the outline of 192.78 by 148.77 um (28,679.88 um2 die) recorded in the plan and held by the sign-off as a goal. One change followed, with its reason: the RTL's assertions are held off until a reset has been seen (Oaken-HA design review, row T2), which leaves the synthesized netlist unchanged.

``make signoff`` from a clean checkout of commit 354044d gave SIGNOFF PASS with 30 checks in both modes at SS, TT and FF, the record check comparing every figure with ``runs/signoff.csv`` (run ``closure-signoff``). A first clean run of commit 1570def with ``SIGNOFF_FLAGS=--record`` wrote that file and also gave SIGNOFF PASS. Every project check passed after each: scan flush, reset simulation of the RTL and the final netlist, clock tree and insertion delay, utilization, SLVT share, latency on the RTL and the final netlist, the withdrawn memory in the final layout and in every hand-off view, the LEF abstract against the DEF, and the timing models against the flat block. Release 1.0 was signed off at the specification's targets, and the commits after it changed only documents and run records until release 1.0.1.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

The layout is that of release 1.0 (commit 354044d, run ``closure-signoff``). Only the LEF abstract changed:

* M1 to M7 are obstructed over the die except for an opening at each signal pin, reaching from the die's edge to 0.072 um around the pin, with the block's own metal inside the openings obstructed as drawn. Release 1.0 obstructed the whole die, pins included.
* ``clk_core`` and ``clk_fab`` are ``USE CLOCK``.
* The implant and threshold-voltage layers are no longer obstructed.

A top routed to every one of the 2,003 signal pins proves the abstract, and the same check fails on the 1.0 abstract. The netlists, DEF, GDS, timing models, SPEF and written constraints are byte for byte those of release 1.0.

Release 1.1
-----------

Release 1.1 adds ``CTRL.STRICT`` (``CTRL`` bit 2, reset 0), which makes every write whose beat 0 is accepted while it is 1 strong, as the interface specification gives it. With the bit at 0 the block behaves as release 1.0.1. The change is a functional ECO on the final database of release 1.0.1 (run ``eco1``). The frozen RTL, testbench and layout scripts are unchanged. ``eco/rtl.patch`` and ``eco/tb.patch`` change a copy of the frozen RTL, testbench and model, and ``flow/eco_strict.tcl`` adds 6 cells, two scan flip-flops and four gates, to the final database, with no cell of the start moved or removed and 20 nets rerouted. Scan chains 4 and 6 gain a flip-flop each and no longer invert their pattern.

Its own configuration, ``signoff/oaken_ha_eco1.toml`` (``oaken_ha-eco1``), gave SIGNOFF PASS with 30 checks and its goals met (at most 40 cells added, none removed, at most 200 nets rerouted), with the equivalence proved against the resynthesized patched RTL. Setup at SS is +109.8 ps and hold at FF +7.6 ps. That run, with ``--record`` on commit 3514320, wrote the ECO's rows of ``runs/signoff.csv``. ``make signoff`` from a fresh clone of commit 96aea2d then rebuilt the release layout and the ECO and gave SIGNOFF PASS on both configurations (29 and 30 checks), each record check comparing, and every project check passed on both layouts. It took 70 minutes on 15 cores. The release bars of the ECO passed with 31 checks on commit 7d92fda, with the record check comparing (run ``1ghz-signoff``).

The ECO's views are built by ``make eco-handoff`` into ``build/handoff/eco1``, and its LEF abstract and timing models are committed in ``views/1.1``. Its pins and abstract equal those of release 1.0.1.

Release 1.2
-----------

Release 1.2 is a 1 GHz grade of release 1.1 that drops into the same slot on the die: the same function, outline, pins on the same layers at the same places, pin order and supply pins, with clk_core at 1.0 ns at SS. It is synthesized and laid out again from the RTL of release 1.1 with one patch of its own, ``grade/rtl.patch``, which builds the test bypass of the reset synchronizers as one cell, so that the timer can cut ``rst_core_n`` from the functional paths to ``ing_ready``, ``egr_valid`` and ``cpl_ready`` (run ``1ghz-first-placement``). The function and the cycle counts are unchanged, and the sign-off proves the netlist equal to the patched RTL.

The same scripts and constraint files build it with ``GRADE=1ghz`` (for example ``make final GRADE=1ghz``) into ``build/1ghz``. The constraint files take the clk_core period from ``CORE_PERIOD_PS``, which each configuration gives its modes. ``signoff/oaken_ha_1ghz.toml`` holds the grade to its limits and freezes its ports, pins, pin order and outline against the release layout. Its hand-off views are in ``build/1ghz/handoff``, and its LEF abstract and timing models are committed in ``views/1.2``.

.. image:: ../runs/1ghz-signoff.png

The routed 1 GHz grade keeps the floorplan of the 900 MHz part (run ``1ghz-signoff``).

The figures below are from run ``1ghz-signoff`` (``signoff run signoff/oaken_ha_1ghz.toml --record`` on commit 2d45b72), unless the row names another.

.. list-table::
   :header-rows: 1

   * - Target
     - Grade's limit
     - Measured
     - State
   * - Clock
     - clk_core 1.0 ns at SS with 5% OCV, clk_fab 3.333 ns, shift 10 ns
     - +73.5 ps worst setup slack at SS in functional mode (``ing_valid`` to the beat-1 clock gate), +191.0 ps in shift, TNS 0, routed and extracted
     - met
   * - Hold
     - met at SS and FF, 8 ps uncertainty
     - +27.5 ps at SS, +6.5 ps at FF, both modes (the FF figure is at a macro input, an estimate)
     - met
   * - Port budgets
     - as the 900 MHz part, in ns
     - in the same constraints, at the registers' mean clock arrival; port skew 25.6 ps against 50 ps
     - met
   * - Longest ``set_max_delay``
     - at most 1.0 ns
     - 1.0 ns, the crossings' bound of one clk_core period
     - met
   * - Throughput
     - at least 32.0 GB/s accepted and issued, also for one ID
     - 32.000 GB/s in ``test=workload`` and in ``test=single_id``
     - met
   * - Accept to issue
     - at most 10 cycles, exactly 8 in the bench
     - 8 cycles on the RTL and on the final netlist
     - met
   * - Outline and pins
     - the 900 MHz part's, at most 28,680 um2
     - 28,679.88 um2; ports, pins, pin order and outline unchanged against the release layout (sign-off's frozen check); 2,005 PIN sections equal to release 1.1's (``make check-lef-pins GRADE=1ghz``)
     - met
   * - Static IR drop
     - within 3% with 2.23 and 1.67 mW per macro
     - 2.15% on VDD, 2.01% on VSS (estimate)
     - met
   * - SLVT share
     - at most 35% of instances
     - 0.2% of 45,335 instances
     - met
   * - Routing layers
     - signals M1 to M7, M8 and M9 power only
     - as the limits, 0 router violations, the DRC deck passed
     - met
   * - Cells
     - synthesis at most 100,000
     - 35,879 synthesized; 49,772 instances routed without fill
     - met
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, both modes at SS, TT and FF
     - met

That run gave SIGNOFF PASS with 30 checks and wrote the grade's rows of ``runs/signoff.csv``, and every project check passed on the grade's layout, netlist and views, the comparison of its LEF pins with release 1.1's among them. The release bars passed on the grade (``signoff run signoff/oaken_ha_1ghz.toml --release``, 31 checks, commit 364187b) and on the ECO of release 1.1 (``signoff run signoff/oaken_ha_eco1.toml --release``, 31 checks, commit 7d92fda), each with the record check comparing.

The release layout and the ECO, built again from a fresh clone of commit 37d27b5 with the grade's scripts, have the same netlists, DEF, GDS, SPEF, written constraints and views as release 1.1, byte for byte (SHA-256 in run ``1ghz-signoff``). ``make signoff`` from a fresh clone of commit d9982c1 then rebuilt release 1.0.1, the ECO and the grade and gave SIGNOFF PASS on all three configurations (29, 30 and 30 checks), each record check comparing, and all 34 project checks passed. It took 104 minutes on 15 cores.

The grade's bench runs take clk_fab at 3.334 ns (``+fab_ratio=1.1113``), the period of the 900 MHz runs. At 3.333 ns ``test=registers`` loses one clock fall in Verilator, as the sign-off builds the bench, with no error from the design, and passes in the project's simulator (``make bench-fab-3333 GRADE=1ghz``). Verilator 5.046 loses the fall, not the bench. When a process starts to wait on ``@(posedge clk_fab)`` in the time step of a fall, after the fall, Verilator's trigger update for that wait overwrites the previous value that the ``@(negedge clk_fab)`` trigger also reads, which IEEE 1800 does not allow. ``make simulator-lost-fall`` runs a stand-alone case of it. That Verilator run stays a listed miss.

Release 1.3
-----------

Release 1.3 is a lower-power part of release 1.1 at 900 MHz that drops into the same slot on the die: the same function, periods, outline, pins on the same layers at the same places, pin order and supply pins. Each memory clock is gated by its access enable, through the project's clock-gate wrapper, opened by ``scan_en`` in shift. Each bank of the data and header buffers is gated by its chip enable, with one clock gate and one BUFx12 for each of the bank's two macro columns, and the 1R1W macro's write and read clocks by its write and read enables. The gates join the clock tree so that the macros are clocked 16 to 34 ps ahead of the registers around them.

It is synthesized and laid out again from the RTL of release 1.1 with the one-cell reset bypass of release 1.2 (``grade/rtl.patch``) and one patch of its own, ``lp/rtl.patch``. The function and the cycle counts are unchanged, and the sign-off proves the netlist equal to the patched RTL. The same scripts and constraint files build it with ``GRADE=lp`` into ``build/lp``, and ``GRADE=lp-control`` builds the same sources without the gates, as a control. ``signoff/oaken_ha_lp.toml`` holds the part to its limits and freezes its ports, pins, pin order and outline against the release layout. Its LEF abstract, pin for pin that of release 1.1, and its timing models are committed in ``views/1.3``.

.. image:: ../runs/lp-signoff.png

The yellow boxes mark the six memory clock gates and their buffers, beside the middle of the clock pins that each drives (run ``lp-signoff``).

The figures below are from run ``lp-signoff``: ``signoff run signoff/oaken_ha_lp.toml --record`` on commit 11e3abb, and again on the same layout, rebuilt byte for byte, on commit 21bc87f with power counted over the bench's rate window, which changed no other figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Part's limit
     - Measured
     - State
   * - Clock
     - clk_core 1.111 ns at SS with 5% OCV, clk_fab 3.333 ns, shift 10 ns
     - +91.7 ps worst setup slack at SS in functional mode, +344.4 ps in shift, TNS 0, routed and extracted
     - met
   * - Hold
     - met at SS and FF, 8 ps uncertainty
     - +23.9 ps at SS, +12.7 ps at FF, both modes
     - met
   * - Port budgets
     - as the 900 MHz part; longest ``set_max_delay`` at most 1.111 ns
     - the same constraints; port skew 21.8 ps against 55.6 ps; longest max delay 1.111 ns
     - met
   * - Power at the sustained rate, TT
     - at most 95 mW
     - 88.04 mW over the bench's rate window, against 115.43 mW for release 1.1 over the same window; 74.38 mW over the whole workload, against 112.18 mW (estimates, run ``lp-power``)
     - met
   * - Cell area
     - at most 7,790 um2 (release 1.1: 7,709 um2)
     - 7,737.6 um2; control build 7,813.9 um2 (run ``lp-first-tree``)
     - met
   * - Hold-repair cells at memory inputs
     - no more than the control build
     - 462 against the control's 1,035; 4,129 in the hold repair in all, against 5,526 (run ``lp-signoff``)
     - met
   * - Outline and pins
     - the 900 MHz part's, at most 28,680 um2
     - 28,679.88 um2; ports, pins, pin order and outline unchanged against the release layout (sign-off's frozen check); 2,005 PIN sections equal to release 1.1's (``make check-lef-pins GRADE=lp``)
     - met
   * - Throughput
     - at least 28.8 GB/s accepted and issued, also for one ID
     - 28.803 GB/s in ``test=workload`` and in ``test=single_id``
     - met
   * - Accept to issue
     - at most 10 cycles, exactly 8 in the bench
     - 8 cycles on the RTL and on the final netlist
     - met
   * - Static IR drop
     - within 3% with 2.0 and 1.5 mW per macro
     - 1.67% on VDD, 1.03% on VSS at the sustained rate's power; 1.11% and 0.87% at the workload's mean (estimates)
     - met
   * - SLVT share
     - at most 35% of instances
     - 0.1% of 44,304 instances
     - met
   * - Routing layers
     - signals M1 to M7, M8 and M9 power only
     - as the limits, 0 router violations, the DRC deck passed
     - met
   * - Cells
     - synthesis at most 100,000
     - 35,956 synthesized; 48,741 instances routed without fill
     - met
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, both modes at SS, TT and FF
     - met

The first of those runs gave SIGNOFF PASS with 30 checks and both goals met (74.38 mW against 95, 7,737.6 um2 against 7,790), and wrote the part's rows of ``runs/signoff.csv``. Every project check passed on the part's layout, netlist and views, its LEF pins against release 1.1's among them. The release bars passed on the part (``signoff run signoff/oaken_ha_lp.toml --release``, 31 checks, commit 01225f7), with the record check comparing. In the second run, on its rebuilt layout with power over the bench's rate window, the part draws 88.04 mW against its goal of 95 mW, and release 1.1 draws 115.43 mW over the same window (run ``lp-power``).

Release 1.0.1, the ECO of release 1.1 and the 1 GHz grade, built again from a fresh clone of commit 11e3abb, have the same netlists, DEF and GDS as released, byte for byte (SHA-256 in run ``lp-signoff``). ``make signoff`` from a fresh clone of commit c07d56a then rebuilt release 1.0.1, the ECO, the grade and the low-power part and gave SIGNOFF PASS on all four configurations (29, 30, 30 and 30 checks), each record check comparing, and all 50 project checks passed. It took 118 minutes on 15 cores.

Power by group at TT, in mW, over the whole workload and over the bench's rate window, where the block runs at the sustained rate (run ``lp-power``). The figures are estimates, from the memories' typical-only model and the specification's memory power.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Control build
     - Low-power part
     - Release 1.1, rate window
     - Low-power part, rate window
   * - macro power that the specification adds
     - 41.50
     - 41.50
     - 41.50
     - 41.50
     - 41.50
   * - memory clock pins
     - 53.27
     - 53.27
     - 15.54
     - 53.27
     - 25.91
   * - memory leakage, other pins and outputs
     - 2.93
     - 2.93
     - 2.93
     - 3.07
     - 3.07
   * - cells that clock the memories
     - 0.32
     - 0.30
     - 0.09
     - 0.32
     - 0.15
   * - register clock tree
     - 2.87
     - 2.84
     - 3.02
     - 3.20
     - 3.35
   * - logic
     - 11.30
     - 11.46
     - 11.30
     - 14.07
     - 14.06
   * - total
     - 112.18
     - 112.30
     - 74.38
     - 115.43
     - 88.04

At the sustained rate each bank is clocked on one edge in two, as the plan expected (85.6 mW). The logic and the register tree draw 3.1 mW more there than their workload means.

Cells of the hold repair by class, from ``scripts/hold_cells.py`` on the final DEF (runs ``lp-first-tree`` and ``lp-signoff``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Control build
     - Low-power part
   * - input port to register data
     - 1,906
     - 2,416
     - 1,958
   * - register to scan input
     - 1,193
     - 1,195
     - 1,178
   * - logic to memory input
     - 842
     - 1,035
     - 462
   * - logic to register data
     - 461
     - 610
     - 428
   * - others
     - 283
     - 270
     - 103
   * - total
     - 4,685
     - 5,526
     - 4,129

Release 1.4
-----------

Release 1.4 is the 128-list derivative: the function of release 1.3 with ``NUM_LISTS`` = 128, for root ports whose devices carry many requester IDs, at 900 MHz on an outline of its own. ``CONFIG`` reads 0x0100_0080 and the list is the low seven bits of the XOR of the requester ID's two bytes. Nothing else at the ports changes. It is synthesized and laid out again from the sources of release 1.3 with one more patch, ``derivative/rtl.patch``, which sets the top's list count after the patches of releases 1.1 to 1.3. The build takes the count from the patched top for synthesis, the equivalence reference and every check. A test patch, ``derivative/tb.patch``, adds a fence release that wakes all 128 lists and completion bursts split by each list bit.

The same scripts and constraint files build it with ``GRADE=128`` into ``build/128``, on a die of 208.926 by 161.19 um (33,677 um2) set at 52% of its first scan netlist, with the chip's bump map over that die. ``signoff/oaken_ha_128.toml`` holds it to its limits. Its LEF abstract and timing models are committed in ``views/1.4``, and its macro map is in the plan.

.. image:: ../runs/128-signoff.png

The macro field keeps its columns and channels and is centred on the taller die, and the list table and the scheduler fill the wider east core. The yellow boxes mark the six memory clock gates and their buffers (run ``128-signoff``).

The figures below are from run ``128-signoff`` (``signoff run signoff/oaken_ha_128.toml --record`` on commit e80f7b8), unless the row names another.

.. list-table::
   :header-rows: 1

   * - Target
     - Derivative's limit
     - Measured
     - State
   * - Function
     - release 1.3's with 128 lists; ``CONFIG`` reads 0x0100_0080 on the RTL and on every netlist
     - the bench passes on the RTL and on both netlists from three random starts and all ones, and on the RTL from 4 random start states (48 runs); ``CONFIG`` read as 0x0100_0080 in every run (``check-bench-lists``, 52 reads on each netlist); coverage 100% of lines and branches; mutants 30 of 30 and 20 of 20
     - met
   * - Clock
     - clk_core 1.111 ns at SS with 5% OCV and 33 ps setup uncertainty, clk_fab 3.333 ns, shift 10 ns
     - +106.5 ps worst setup slack at SS in functional mode (``egr_ready`` to the egress output gate), +290.7 ps in shift, TNS 0, routed and extracted
     - met
   * - Hold
     - met at SS and FF in both modes, 8 ps uncertainty
     - +35.3 ps at SS, +13.0 ps at FF, both modes
     - met
   * - Port budgets
     - as the 900 MHz part
     - the same constraints; port skew 24.2 ps against 55.6 ps; longest max delay 1.111 ns
     - met
   * - Throughput
     - at least 28.8 GB/s accepted and issued, also for one ID
     - 28.803 GB/s in ``test=workload`` and in ``test=single_id``
     - met
   * - Accept to issue
     - at most 10 cycles, exactly 8 in the bench
     - 8 cycles on the RTL and on the final netlist
     - met
   * - Outline
     - 52% with scan at the floorplan, about 1.30 to 1; die 33,000 to 34,200 um2
     - 52.0% at the floorplan (55.0% routed); core 206.766 by 159.03 um (1.30), die 208.926 by 161.19 um, 33,677 um2
     - met
   * - Macros
     - the same 21, columns, channels, halos and orientation
     - 21, in the columns and orientations of the 64-list parts, the field at y 30.24 um (``check-placed``, and the macro map in the design plan, section 128-list derivative)
     - met
   * - Pins
     - the 900 MHz part's sides and order
     - the same sides and layers, ingress and control south, egress and completions north, pass-through west to east, each ``pt_out`` bit level with its ``pt_in`` bit; positions spread over the longer edges by the same pin script
     - met
   * - Static IR drop
     - within 3% with 2.0 and 1.5 mW per macro, the chip's bump map over this die
     - 1.50% on VDD, 1.19% on VSS; in the east core 1.38% and 1.19% (``make ir-east-core``; estimates)
     - met
   * - SLVT share
     - at most 35% of instances
     - 0.9% of 61,662 instances
     - met
   * - Routing layers
     - signals M1 to M7, M8 and M9 power only
     - as the limits, 0 router violations, the DRC deck passed
     - met
   * - Cells
     - the sign-off's size check against 106,000 planned
     - 50,645 synthesized by the sign-off's count (50,530 buffers and ties aside); 66,594 instances routed without fill
     - met
   * - Sign-off
     - SIGNOFF PASS with every goal, the project's checks and ``--release``
     - SIGNOFF PASS, 29 checks, both modes at SS, TT and FF; every project check passed; ``--release`` on commit ab57d50: SIGNOFF PASS, 30 checks, the record check comparing
     - met

That run gave SIGNOFF PASS with 29 checks and its goals met (the rates, the latency and a die of 33,677 um2), and wrote its rows of ``runs/signoff.csv``. Every project check passed on its layout, netlist and views, the bench's ``CONFIG`` read on both netlists among them. The release bars passed on the derivative (``signoff run signoff/oaken_ha_128.toml --release``, 30 checks, commit ab57d50), with the record check comparing all 23 recorded figures.

``make signoff`` from a fresh clone of commit ca3a411 then rebuilt release 1.0.1, the ECO of release 1.1, the grade, the low-power part and the derivative and gave SIGNOFF PASS on all five configurations (29, 30, 30, 30 and 29 checks), each record check comparing, and every project check passed. It took 152 minutes on 15 cores. Releases 1.0.1 to 1.3 rebuilt there are byte for byte as released, and the derivative's layout is the one signed off (SHA-256 in run ``128-signoff``).

``.ci/run`` from a clean clone of commit ab57d50, with an empty ``HOME``, passed in 14.1 minutes on 8 cores while a sign-off ran on the other 7. The derivative's bench took 113 s of it.

Power by group at TT, in mW, over the whole workload and over the bench's rate window (runs ``lp-power`` and ``128-signoff``, the derivative's workload figure by ``make power-workload GRADE=128``). The figures are estimates, from the memories' typical-only model and the specification's memory power.

.. list-table::
   :header-rows: 1

   * - Group
     - Low-power part
     - Derivative
     - Low-power part, rate window
     - Derivative, rate window
   * - macro power that the specification adds
     - 41.50
     - 41.50
     - 41.50
     - 41.50
   * - memory clock pins
     - 15.54
     - 15.78
     - 25.91
     - 25.63
   * - memory leakage, other pins and outputs
     - 2.93
     - 2.93
     - 3.07
     - 3.07
   * - cells that clock the memories
     - 0.09
     - 0.09
     - 0.15
     - 0.15
   * - register clock tree
     - 3.02
     - 3.74
     - 3.35
     - 4.07
   * - logic
     - 11.30
     - 12.94
     - 14.06
     - 15.78
   * - total
     - 74.38
     - 76.99
     - 88.04
     - 90.20

Cells of the hold repair by class, from ``scripts/hold_cells.py`` on the final DEF (runs ``lp-signoff`` and ``128-first-tree``):

.. list-table::
   :header-rows: 1

   * - Class
     - Low-power part
     - Derivative
   * - input port to register data
     - 1,958
     - 1,749
   * - register to scan input
     - 1,178
     - 1,634
   * - logic to register data
     - 428
     - 1,118
   * - logic to memory input
     - 462
     - 250
   * - register to logic
     - 17
     - 257
   * - others
     - 86
     - 160
   * - total
     - 4,129
     - 5,168

The derivative's inputs whose loads lie over 40 um from their pin meet a buffer beside it (281 inputs), so that the timing model sees a cell input and not a long wire. Without them the project's Liberty check failed by 6.2 ps at SS on the hold of ``ing_data[169]`` (run ``128-first-tree``).

Release 1.5
-----------

Release 1.5 is release 1.4 with spare cells, for metal-only changes. The RTL and the synthesized netlist are those of release 1.4, byte for byte, and a frozen table against release 1.4's final DEF holds the outline, the pins and their order. 50 clusters of spare cells, 650 instances, are placed after global placement and legalized with the rest, as the design plan gives them (section Spare cells and metal-only changes). Each cluster holds one scan flip-flop, two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an XOR2 and a BUFx4, with a tie-high and a tie-low cell. The combinational spares are ``dont_touch``. The spare flip-flops are clocked by the tree on ``clk_core``, or on ``clk_fab`` in the AHB slave's region, and stitched into the nearest scan chain of their own clock. The buffers' read registers are clocked behind a buffer of their own, which took the hold repair from 5,168 cells to 4,098 (run ``spares-layout``). The spare map, generated from the final DEF, is in the plan. The interface specification's section Grant order is clarified in this release, with no change to the design.

.. image:: ../runs/spares-signoff.png

The routed layout of release 1.5 without fill, its 50 spare clusters marked in yellow (run ``spares-signoff``).

The spares change the layout from legalization on, so release 1.5 is signed off in full. Its sign-off gave SIGNOFF PASS with 30 checks, setup +73.2 ps at SS and hold +11.6 ps at FF, and every project check passed once the placed-design check read the layout flow's routing layers alone (run ``spares-signoff``, commit 8a6e3f6). The release bars passed with 31 checks and the record check comparing all 23 recorded figures, with the derivative's new bench runs (commit 304ecb7). The SHA-256 of its final DEF (``c497c7d7...``) and GDS (``b02dcb48...``) are committed in ``views/1.5/fingerprint.txt`` as the base of every later metal-only change, and the flow rebuilt the layout to them twice, once in a folder of its own. Its LEF abstract and timing models are committed in ``views/1.5``. ``make signoff`` from a fresh clone of commit ba604b4 rebuilt release 1.5 to that fingerprint and signed it off again, after releases 1.0.1 to 1.4 had come out byte for byte as released, and then drew release 1.5.1 on it as in its own run, in 253 minutes on 15 cores (run ``spares-signoff``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - outline, pins and synthesized netlist against release 1.4
     - no change
     - no change (frozen check and the same netlist)
   * - spare clusters and instances
     - about 50 and 650
     - 50 and 650
   * - clk_core clusters within about 10 um of the register file's ``STATUS`` logic
     - at least 2
     - 5, the nearest at 3.5 um
   * - spare flip-flops on ``clk_fab``, in chain 15
     - those in the AHB slave's region
     - 2
   * - scan chains, lengths
     - chains 0 to 14 balanced within 5%
     - 1,077 or 1,078 flip-flops, chain 15 90
   * - setup at SS, functional and shift
     - at least 0
     - +73.2 ps, +270.5 ps
   * - hold at SS and FF, both modes
     - at least 0
     - +22.5 ps, +11.6 ps
   * - accept to issue
     - at most 10 cycles
     - 8 cycles, RTL and final netlist
   * - accepted and issued, many IDs and one ID
     - at least 28.8 GB/s
     - 28.803 GB/s
   * - utilization at the floorplan and routed
     - 52% at the floorplan
     - 52.0%, 55.0%
   * - instances, routed, fill aside
     - none
     - 66,019
   * - static drop, VDD and VSS
     - at most 3%
     - 1.43%, 1.19% (estimates)
   * - power over the rate window, TT
     - no goal
     - 89.99 mW (estimate)
   * - SLVT share
     - at most 35%
     - 0.2%
   * - scan flush through every chain
     - pass
     - pass, 16 chains, 16,250 flip-flops

Release 1.5.1
-------------

Release 1.5.1 adds ``STATUS.FULL_SEEN`` (``STATUS`` bit 3), which is set at every ``clk_core`` edge at which all 256 entries are in use, stays set after they drain, and is cleared by a ``STATUS`` write with bit 3 set, as the interface specification gives it (section Registers). Releases 1.0.1 to 1.5 read 0 in bit 3. The change is metal-only, on the layout of release 1.5: ``metal/rtl.patch`` and ``metal/tb.patch`` change a copy of the derivative's sources, the patched RTL is synthesized again only to give the equivalence reference, and ``flow/metal_full_seen.tcl`` maps the change onto the spare cells of ``spare_00``, the cluster nearest the register file's ``STATUS`` logic whose flip-flop is on ``clk_core``. The method is in the design plan, section Spare cells and metal-only changes.

The stage checked the base against release 1.5's fingerprint before the change, and stops on a base built from a changed input (run ``metal-first-route``). It used the spare flip-flop and nine of the cluster's ten gates, joined 6 nets of the design, took the read data register's D pin off its old net, added 9 nets between the spares and cut the 2 tie nets, 18 nets in all. No cell was added, removed, moved or resized, and the fillers stayed. Its frozen table holds M1 with the other held layers for every net outside the change and lists the change's own nets under ``except``, since each lands or lifts V1 vias on unchanged M1 pins. ``make metal-signoff GRADE=metal SIGNOFF_FLAGS=--record`` from a fresh clone of commit c50a171 built the base, checked it against the fingerprint, drew the change and gave SIGNOFF PASS with 29 checks, the lock check passing in the checkout, and every project check passed (run ``metal-signoff``). The release bars passed with 30 checks in the same fresh clone and with 31, the lock check among them, in the checkout (commit 012fab9). Compared with release 1.5's GDS by XOR, release 1.5.1's differs on V1 to V3 and M2 to M4 alone, and M1 and every other layer are unchanged (``make check-masks GRADE=metal``). The first sign-off, with M1 held for every net, stood SIGNOFF OPEN on the frozen check's M1 item (commit 20b9693). ``test=full_seen`` passed on the RTL and on the changed netlist, and fails on release 1.5's RTL. Since the bench cannot tell at the ports whether the set wins over a clear on the same edge, ``check-full-seen-proof`` proves the bit's set, its priority over the clear, the clear, the hold and the reset on the patched register file by k-induction (``tests/formal/full_seen.sv``), and fails on a register file whose clear wins. Its LEF abstract and timing models are committed in ``views/1.5.1``, and its spare map, with the gates in use, is ``doc/spare_map_metal.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - cells added, removed, moved or resized
     - 0
     - 0
   * - nets rerouted
     - at most 40
     - 18 (about 16 planned)
   * - ports, pins, outline, placement, base layers, clock tree, M5 to M9 and V4 to V8 against release 1.5
     - no change
     - no change
   * - M1 against release 1.5
     - no change
     - no change for every net outside the change; the 17 excepted nets land or lift 54 V1 vias, each with its M1 enclosure inside its pin, and the M1 mask equals release 1.5's
   * - fillers against release 1.5
     - no change
     - no change (base layers)
   * - ``dont_touch`` cleared and set again
     - exactly the cells used
     - the 9 gates used, cleared while joined and set again; the flip-flop has none
   * - setup at SS, functional and shift
     - at least 0
     - +73.1 ps, +265.9 ps
   * - hold at SS and FF, both modes
     - at least 0
     - +22.5 ps, +11.6 ps
   * - new clock-domain crossings
     - none unlisted
     - 0 unlisted; ``FULL_SEEN``'s clear reads the AHB slave's held address and data as the other ``STATUS`` bits do
   * - scan flush through every chain
     - pass
     - pass, 16 chains, 16,250 flip-flops
   * - accept to issue
     - at most 10 cycles
     - 8 cycles
   * - accepted and issued, many IDs and one ID
     - at least 28.8 GB/s
     - 28.803 GB/s

Release 1.6
-----------

Release 1.6 is the 128-list derivative taped out again on all layers, in release 1.4's slot, with ``STATUS.FULL_SEEN`` synthesized from the RTL of release 1.5.1 instead of drawn on spares. The function at the ports and registers is release 1.5.1's. Its netlist is the one that release 1.5.1 synthesizes for its equivalence check, byte for byte. ``GRADE=rev`` builds it into ``build/rev``, ``signoff/oaken_ha_128_rev.toml`` holds it to the derivative's limits with a setup goal of at least 80 ps and a cell-area goal of at most 10,600 um2, and a frozen table holds its outline, pins and pin order to release 1.4's final DEF. It keeps 50 unused spare clusters by release 1.5's rule (``doc/spare_map_rev.rst``).

.. image:: ../runs/rev-signoff.png

The routed layout of release 1.6 without fill, its 50 spare clusters marked in yellow (run ``rev-signoff``).

Three settings of the tree stage answer causes that run ``spares-trace`` found in release 1.5: each clock-gate enable over 40 ps of slew at SS has its driver resized or a buffer beside it, each list's successor gate joins its head gate's clock net, and the second pass-through stage is clocked behind a buffer of its own where that keeps it within 40 ps of the clk_core mean. A fourth, the memory gates' join by their launching registers, did not give its prediction against a control build of the same netlist and was taken out (run ``rev-fixes``). Against that control the egress gate's path gained 37.4 ps at the first route, and the list head registers and ``pt_out`` took no delay cell, against 54 and 691. The four new tests of the bench (``revision/tb.patch``) run on the RTL of releases 1.1, 1.3, 1.5.1 and 1.6. ``test=strict_cut`` fails on all four, and the interface's reset table now counts the four ``clk_core`` edges of a cut-off write from the first ``clk_fab`` edge that samples ``rst_fab_n`` (run ``rev-signoff``, section Fabric reset).

``signoff run signoff/oaken_ha_128_rev.toml --record`` on commit 6375260 gave SIGNOFF PASS with 30 checks, and every project check passed (run ``rev-signoff``). The release bars passed with 31 checks, the record check comparing all 23 recorded figures (commit a3d128b). The SHA-256 of its final DEF and GDS are in ``views/fingerprints.txt``, and its LEF abstract and timing models in ``views/1.6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - outline, pins and pin order against release 1.4
     - no change
     - no change
   * - setup at SS, functional (TT, FF) and shift
     - at least 80 ps (goal)
     - +143.8 ps (+259.7 ps, +316.5 ps), +330.9 ps
   * - hold at SS and FF, both modes
     - at least 0
     - +25.2 ps, +11.4 ps
   * - cell area
     - at most 10,600 um2 (goal)
     - 10,553.8 um2
   * - delay cells of the hold repair
     - about 3,650 expected
     - 4,337, against 4,098 in release 1.5 and 5,120 in the control
   * - port skew of clk_core, SS
     - at most 55.6 ps
     - 31.4 ps, mean arrival 287.7 ps
   * - accepted and issued, many IDs and one ID; accept to issue
     - at least 28.8 GB/s; at most 10 cycles
     - 28.803 GB/s each; 8 cycles, RTL and final netlist
   * - spare clusters and instances
     - about 50 and 650
     - 50 and 650, none in use
   * - instances, routed, fill aside
     - none
     - 66,860
   * - utilization at the floorplan and routed
     - 52% at the floorplan
     - 52.1%, 55.2%
   * - static drop, VDD
     - at most 3%
     - 1.43% (estimate)
   * - power over the rate window, TT
     - no goal
     - 90.50 mW (estimate)
   * - SLVT share
     - at most 35%
     - 0.8%
   * - scan flush through every chain
     - pass
     - pass, 16 chains, 16,251 flip-flops

Releases 1.1.1, 1.2.1, 1.3.1 and 1.6.1
--------------------------------------

These four releases are the parts that are delivered. Each is the RTL of its release line with ``fix/rtl.patch`` applied last, laid out again from synthesis in its slot, and held to its release line's limits: release 1.1.1 (``GRADE=64``) is release 1.1's function at 64 lists and 900 MHz, built from its sources with release 1.2's one-cell reset bypass, in release 1.0.1's slot; releases 1.2.1 and 1.3.1 are the 1 GHz grade and the low-power part in the same slot; release 1.6.1 is the derivative's revision in release 1.4's slot. Outline, pins, pin order, supply pins and port budgets are those of their slots, held by each configuration's frozen table. Releases 1.0.1 to 1.6 stay as released.

The two fixes:

* In releases 1.0.1 to 1.6 ``ing_ready`` follows ``CTRL.ACCEPT_EN`` one ``clk_core`` edge late, so a beat 0 could be taken at the edge after the one at which a ``CTRL`` write cleared it, and from release 1.1 on it was classified by the new ``STRICT``. ``ing_ready`` is now also gated by the current ``ACCEPT_EN`` while beat 0 is expected (``test=accept_stop``, which fails on the RTL without the fix in 4 of 12 ``CTRL`` writes).
* In releases 1.0.1 to 1.6 the request toggle of the register bridge was cleared from the ``rst_fab_n`` pin and the core half from ``fab_reset_q``, so a fall close before a ``clk_fab`` edge could reach them at different edges and execute the last register access again. The whole ``clk_fab`` side now takes a fall from ``fab_reset_q`` alone and the synchronous rise from the pin, its AHB outputs are forced to their reset values from the edge at which ``fab_reset_q`` falls, and in test mode the pin resets it directly (``test=fab_reset_replay``, which replays the ``STATUS`` write on the RTL without the fix when ``fab_reset_q`` takes the fall one edge late).

Release 1.2.1 keeps the enable limit of the tree stage, which took its worst path from +35.8 to +71.2 ps in the flow's timing, and release 1.6.1 reads its port budgets again on the wires and clocks the first pass-through stage one buffer earlier, which took its delay cells from 5,693 to 4,870 and its cell area from 10,644.6 to 10,589 um2 under the goal of 10,600 (run ``fix-layouts``). In releases 1.1.1, 1.2.1 and 1.3.1 each functional input whose farthest load lies over 40 um from its pin drives that wire through an HB1xp67 delay cell placed at the pin (306, 329 and 279 inputs), as release 1.6.1 does through a BUFx4 (278), so that the timing model sees one cell input at the pin; the legaliser takes the cells of some pass-through inputs past the first macro column, up to 32 um from their pins. Those inputs need hold delay from their pins in any case, and with a BUFx4 in its place release 1.3.1's cell area was 7,801.1 um2, over its goal (run ``port-buffers``).

.. image:: ../runs/fix-signoff.png

The routed layout of release 1.6.1 without fill, its 50 spare clusters marked in yellow (run ``fix-signoff``).

``make signoff`` from a fresh clone of commit f035137, with an empty build folder and HOME and the lock folder beside it, rebuilt releases 1.0.1 and 1.4 to their SHA-256, built each of the four parts from synthesis to GDS and its views, and signed each off with SIGNOFF PASS, 30 checks, at its own limits, and every project check of each part passed (run ``port-buffers``). The release bars (``signoff run CONFIG --release``) then passed with 31 checks on each part in the checkout of commit f9ca931, the lock and the record compared. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (1.1.1; others where they differ)
     - 1.1.1
     - 1.2.1
     - 1.3.1
     - 1.6.1
   * - setup at SS, functional, and shift
     - at least 0; 1.6.1: 80 ps functional (goal)
     - +82.4 ps, +340.4 ps
     - +51.8 ps, +143.7 ps
     - +77.6 ps, +291.9 ps
     - +155.2 ps, +284.5 ps
   * - hold at SS and FF
     - at least 0
     - +23.9 ps, +10.0 ps
     - +36.3 ps, +12.6 ps
     - +23.9 ps, +12.3 ps
     - +28.1 ps, +11.4 ps
   * - cell area
     - 1.3.1: at most 7,790 um2, 1.6.1: at most 10,600 um2 (goals)
     - 7,814.6 um2
     - 7,818.0 um2
     - 7,775.5 um2
     - 10,567.8 um2
   * - port skew of clk_core at SS, and mean arrival
     - at most 55.6 ps; 1.2.1: 50 ps
     - 29.5 ps, 273.5 ps
     - 39.0 ps, 267.0 ps
     - 20.1 ps, 271.6 ps
     - 39.4 ps, 287.1 ps
   * - accepted and issued, many IDs and one ID; accept to issue
     - at least 28.8 GB/s (1.2.1: 32); at most 10 cycles
     - 28.803 GB/s; 8 cycles
     - 32.0 GB/s; 8 cycles
     - 28.803 GB/s; 8 cycles
     - 28.803 GB/s; 8 cycles
   * - instances, routed, fill aside
     - about 50,000
     - 49,895
     - 49,940
     - 49,631
     - 66,985
   * - utilization at the floorplan and routed
     - 52% at the floorplan
     - 52.1%, 55.1%
     - 52.1%, 55.1%
     - 52.1%, 55.0%
     - 52.0%, 55.3%
   * - static drop, VDD and VSS (estimates)
     - at most 3%
     - 1.95%, 1.81%
     - 2.16%, 2.01%
     - 1.62%, 1.03%
     - 1.52%, 1.18%
   * - power over the workload, TT (estimate)
     - 1.3.1: at most 95 mW (goal)
     - 112.91 mW
     - 124.94 mW
     - 88.44 mW
     - 90.77 mW
   * - SLVT share
     - at most 35%
     - 0.1%
     - 0.1%
     - 0.0%
     - 0.1%
   * - scan flush through every chain
     - pass
     - 16 chains, 12,550 flip-flops
     - 16 chains, 12,550 flip-flops
     - 16 chains, 12,550 flip-flops
     - 16 chains, 16,251 flip-flops
   * - mutants caught
     - 85% of 30, 70% of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - timing models against the flat block
     - within 5 ps (the project's check)
     - all 60 within, worst +0.4 ps
     - all 60 within, worst +0.7 ps
     - all 60 within, worst +0.6 ps
     - all 60 within, worst +0.7 ps

In each part the worst functional setup path at SS runs from ``egr_ready`` to the egress output gate's enable. Release 1.2.1's worst shift setup path at SS runs from ``rst_core_n``, through the delay cell at its pin, to ``u_egress.out_valid_q``.

Contents
--------

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - RTL and testbench
     - ``rtl``, ``tb``, ``model`` and ``design.json``
   * - Constraints by mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - GDS with fill, LEF abstract, timing models and SPEF at SS, TT and FF, constraints as resolved on the layout, final netlist with and without taps and fill, DEF
     - ``build/handoff`` after ``make handoff``; the LEF abstract and the timing models are also committed in ``views``
   * - Macro map
     - the plan, section Macro map, generated from the final DEF
   * - Spare map, from release 1.5
     - the plan, section Spare cells and metal-only changes, and ``doc/spare_map_rev.rst`` for release 1.6, generated from the final DEF
   * - Withdrawn-macro check
     - ``make check-withdrawn-final`` and ``make check-withdrawn-handoff``
   * - Specification, interface and integration notes
     - ``doc``

The hand-off views are built by ``make handoff``. The LEF abstract and the timing models are committed in ``views`` and compared by the sign-off's rebuilt check. ``signoff/pending`` does not exist, since no item is open.

Figures
-------

Each release's section gives its figures against its own limits: release 1.0.1's from run ``release-1.0.1`` against the specification, the 1 GHz grade's from run ``1ghz-signoff`` against the grade's limits, the low-power part's from run ``lp-signoff`` against the part's limits, the 128-list derivative's from run ``128-signoff`` against the derivative's limits, the revision's from run ``rev-signoff`` against its own, and the four delivered parts' from run ``port-buffers`` against their release lines' limits. The README's targets table sets the delivered parts side by side against the specification's targets. The accept-to-issue latency is 8 cycles, against a bound of 10, on the RTL and on the final netlist.

Known limits
------------

* The memories have typical-only timing views and no layout in the kit. Every slack through a macro, the power and the static drop are estimates, and the GDS holds the macros as empty outlines.
* ASAP7 has one set of extraction rules, so the SPEF of the three corners share their wires.
* The timing models are of the functional mode only, and were checked against the flat block at one boundary path of each port group (60 figures), not at a top level. The models of releases 1.0.1 to 1.6 were written with the router's timer taking a gate's inputs on one net as switching together, which the sign-off does not, and in releases 1.0.1 to 1.3 a pin may drive a long wire alone, whose resistance a Liberty pin cannot show.
* The capture mode of scan is not timed, since the specification's modes are functional and scan shift.
* The routed top reaches each pin straight from the top's edge on its own layer, and its wires are not timed.
* The entry order after a completion and the reset timing in test mode are checked within bounds, not at the exact cycles that the interface gives for the entry order.
* The 1 GHz grade's bench runs take clk_fab at 3.334 ns, since at 3.333 ns ``test=registers`` loses one clock fall in Verilator with no error from the design.
* From the fall of ``rst_fab_n``, a ``CTRL`` write whose request left ``clk_fab`` at the edge before can take effect at the fifth ``clk_core`` edge, in every part (``test=strict_cut``, a listed miss). The interface counts the four edges from the first ``clk_fab`` edge that samples the reset.
* Releases 1.0.1 to 1.6 take a beat 0 at the edge after one at which a ``CTRL`` write clears ``ACCEPT_EN``, and a fall of ``rst_fab_n`` close before a ``clk_fab`` edge can execute their last register access again. Releases 1.1.1 to 1.6.1 are fixed.
* In releases 1.1.1 to 1.6.1 a request toggle launched at the edge at which ``fab_reset_q`` falls is abandoned only while the reset's copy reaches ``clk_core`` within about one core period of the request. The constraints bound each crossing to one period, not their difference, which was 0.11 to 0.12 ns on the first layouts of releases 1.1.1 and 1.2.1 and was not measured again on their present layouts (review row X4).
* The 128-list derivative does not drop into the slot of the 64-list parts: its die is 16.146 um wider and 12.42 um taller, and its pins keep their sides and layers but not their positions.
