Building and testing Oaken-HA
=============================

Every part is built by make from this checkout and the installed tools. Each stage reruns only when the content of its inputs changes, so ``build/`` may be a link to a cache folder. The tools that run each step are listed in ``tools/README.rst``.

Test
----

``make test`` is the command that CI runs from a clean clone. It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) and the 12 bench runs on the RTL from four random start states with the assertions on, with that check's failing case.

For each later part it runs the part's bench on its patched RTL and routes a top to every pin of its committed abstract:

- release 1.1.1, the 64-list part at 900 MHz, from four random start states, with the tests of the two fixes, their failing cases and its abstract against release 1.1's pins;
- release 1.2.1, the 1 GHz grade, at its periods from four random start states, with the tests of the two fixes and its abstract against release 1.1's pins;
- release 1.3.1, the low-power part, from four random start states, with the failing case of its memory gates' assertions, the tests of the two fixes and its abstract against release 1.1's pins;
- the 128-list derivative of release 1.4, with its directed runs of the grant order, of the resets at a mass wake and of ``CTRL.STRICT``, the grant order's failing case on a scheduler that always picks the lowest ready list, the bump maps against their generator and the abstract of release 1.5 against release 1.4's pins;
- release 1.6.1, the derivative's revision, with its directed runs, the four tests of release 1.6 also on the RTL of releases 1.1, 1.3.1 and 1.5.1 with their listed misses (``bench-revision-parts``), each of those tests' failing case, the tests of the two fixes with their failing cases, the ``STATUS.FULL_SEEN`` proof on its own sources with its failing case, and its abstract against release 1.4's pins.

Last it runs the layout flow through detailed placement, the placed-design check and its failing case, the equivalence of the placed netlist with the RTL, the sign-off command's early run on the placed DEF, and the withdrawn-macro check with its self-test. The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro and an unconnected supply pin.

The two fixes come with two tests (``fix/tb.patch``): ``test=accept_stop`` writes ``CTRL`` from 7 to 2 and from 3 to 6 while beat 0 is offered whenever it can be taken, and ``test=fab_reset_replay`` lets ``rst_fab_n`` fall 10 ps before a ``clk_fab`` edge after an odd number of transfers, between transfers and in a write's data phase. ``make check-fix-tests`` runs both on the part's sources, and ``test=fab_reset_replay`` also with ``fab_reset_q`` taking the fall one ``clk_fab`` edge late (``tests/cases/fab_reset_late.patch``), as a late sample of an asynchronous fall does. ``make check-fix-tests-cases`` shows each failing on the same sources with ``fix/rtl.patch`` reversed. The sign-off of each part that is delivered runs both as extra bench runs.

The 64-list parts keep release 1.1's bench with the tests of the two fixes. The derivative's bench cases are in its test patch and run on releases 1.4, 1.5 and 1.5.1: a fence release that wakes all 128 lists, completion bursts split by each list bit, the exact round-robin grant order over the 128 lists (``test=grant_order``) and either reset at and after a fence release that wakes them all (``test=reset_wake``). Release 1.5.1's test patch adds ``test=full_seen``. Release 1.6's (``revision/tb.patch``) adds ``test=cpl_reissue`` (completions of writes issued before a core reset, dropped until their tags are issued again and then taken), ``test=strict_cut`` (a ``CTRL`` write that sets ``STRICT`` cut off by ``rst_fab_n``), ``test=window_move`` (flag windows moved while the strong writes in them are held) and ``test=strict_rates`` (the rates with ``STRICT`` at 1). The sign-off runs these as extra bench runs in its coverage and mutant checks, and ``make bench-extra`` runs them alone.

In the four parts that are delivered, the bench's sources are rewritten after the patches so that each test has an initial block of its own (``scripts/split_tests.py``), started once the main block has set up the clocks and the inputs; the main block keeps the watchdog and the check of the test's name. Verilator inlines every task into the process that calls it, so with one case statement over all tests the revision's bench was one C++ coroutine of about 160,000 lines, and each build of it took about 28 minutes in the compiler; split, it built in about a minute and a half on four cores, and the 64-list bench in under one. The tests and their checks are unchanged, but a seed can draw other stimulus than before, since the test and the clocks now start in other processes.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Does
   * - ``make synth``, ``make place``
     - synthesis into ``build/synth``, then floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into ``build/flow``
   * - ``make equiv``, ``make early``, ``make check-placed``
     - the last netlist of the flow proved equal to the RTL, the sign-off command's constraint and tap checks on the placed DEF, and utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers
   * - ``make cts``, ``make route``, ``make final``
     - clock tree, scan chains reordered by leaf, hold repair at SS and FF, global and detailed routing and fill, then the final database, DEF, netlist, GDS and layout picture in ``build/flow/final``
   * - ``make handoff``, ``make handoff-views``
     - the hand-off views in ``build/handoff`` (GDS, LEF abstract, a timing model and SPEF at SS, TT and FF, the constraints of both modes at each corner, the netlists and the DEF), and the LEF abstract and timing models copied into ``views/``, where they are committed
   * - ``make handoff-checks``
     - the LEF abstract against the DEF, a top routed to every pin of the abstract, the timing models against the flat block at each corner, and no withdrawn memory in any view; ``make handoff-checks-cases`` shows each failing on a bad input
   * - ``make eco-all``, ``make eco-signoff``
     - the ECO of release 1.1 on the final database of release 1.0.1 into ``build/eco``, and its hand-off views, sign-off and project checks (outside ``make signoff`` and CI)
   * - ``make macro-map``, ``make bump-map``, ``make check-bump-maps``
     - the macro map that the plan includes, from the final DEF, the part's bump map in its sign-off configuration, and both maps compared with their generator
   * - ``make signoff``
     - rebuilds the layouts of releases 1.0.1 and 1.4, which hold the two slots, then builds each part that is delivered (releases 1.1.1, 1.2.1, 1.3.1 and 1.6.1) to GDS and the hand-off views and runs the whole sign-off and the project's own checks on it, and last compares every final DEF and GDS with the SHA-256 recorded at its release (outside CI)
   * - ``make check-fingerprints``
     - every release's final DEF and GDS in ``build`` against ``views/fingerprints.txt``; ``check-fingerprints-case`` shows it failing on a changed value
   * - ``make signoff-layout GRADE=...``
     - signs off one part alone
   * - ``make project-checks-selftest``
     - shows each project check failing on a bad input
   * - ``make simulator-lost-fall``
     - the stand-alone case of the clock fall that Verilator loses
   * - ``make power-window-baseline``
     - release 1.1's power over the bench's rate window, by the sign-off's power group alone
   * - ``make model``
     - the Murphi models of the ordering protocol and the list-table pipeline (outside CI)

Parts
-----

``GRADE`` selects a part for any target of the flow, hand-off, checks or sign-off. Without it the target builds release 1.0.1. The parts that are delivered are ``64``, ``1ghz``, ``lp`` and ``rev``, and each applies ``fix/rtl.patch`` and ``fix/tb.patch`` after its own patches. ``make check-fix-tests`` and ``check-fix-tests-cases`` are targets of each of them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - ``GRADE``
     - Part
     - Build, views, sign-off configuration
     - Targets of its own
   * - ``64``
     - 64-list part at 900 MHz, release 1.1.1
     - ``build/64`` with release 1.0.1's pins, ``views/1.1.1``, ``signoff/oaken_ha_64.toml``
     - ``check-lef-pins`` (with ``check-lef-pins-case``): the abstract against release 1.1's outline and PIN sections
   * - ``1ghz``
     - 1 GHz grade, release 1.2.1
     - ``build/1ghz``, ``views/1.2.1``, ``signoff/oaken_ha_1ghz.toml``
     - ``check-lef-pins``
   * - ``lp``
     - low-power part, release 1.3.1
     - ``build/lp``, ``views/1.3.1``, ``signoff/oaken_ha_lp.toml``
     - ``check-lef-pins``; ``check-memory-gates-case``: the gates' assertions on RTL whose gates miss the held read or never open; ``lp-picture``: the memory clock gates of the final DEF, marked on the layout picture
   * - ``lp-control``
     - the low-power part without its gates, a control and no release
     - ``build/lp-control``, ``signoff/oaken_ha_lp_control.toml``
     -
   * - ``128``
     - 128-list derivative, release 1.4, which holds the derivative's slot
     - ``build/128`` on its own die, ``views/1.4``, ``signoff/oaken_ha_128.toml``
     - ``check-bench-lists``: the bench's ``CONFIG`` read on both netlists against the list count, with ``check-bench-lists-case`` on the 64-list part's runs; ``ir-east-core``: the worst static drop in the east core beside the die's, from the sign-off's analysis; ``power-workload``: power over the whole workload by the sign-off's power group alone
   * - ``spares``
     - the derivative with spare cells, release 1.5 (outside ``make signoff`` and CI)
     - ``build/spares`` with release 1.4's netlist and pins, ``views/1.5``, ``signoff/oaken_ha_128_spares.toml``
     - ``spare-map``, ``check-spare-map``: the spare map of the final DEF in the plan; ``spares-fingerprint``, ``check-spares-fingerprint``: the SHA-256 of the final DEF and GDS in ``views/1.5/fingerprint.txt``; ``spares-picture``: the clusters marked on the layout picture
   * - ``metal``
     - the metal-only change on it, release 1.5.1 (outside ``make signoff`` and CI)
     - ``build/metal`` on release 1.5's layout, ``views/1.5.1``, ``signoff/oaken_ha_128_metal.toml``; ``make metal-signoff GRADE=metal`` builds the base and the change and signs it off
     - ``metal-layout``: the change mapped and routed on the fingerprinted base; ``check-m1-vias``: the M1 mask at every changed V1 via; ``check-masks``: release 1.5's and release 1.5.1's GDS compared mask by mask; ``check-metal-base-case``: the stage's stop on a base built from a changed input; ``bench-extra-netlist``: ``test=full_seen`` on the changed netlist; ``check-full-seen-proof``: the property proof of ``STATUS.FULL_SEEN``
   * - ``rev``
     - the derivative's full-mask revision, release 1.6.1
     - ``build/rev`` with release 1.4's pins, ``views/1.6.1``, ``signoff/oaken_ha_128_rev.toml``
     - ``check-macro-map`` (with ``check-macro-map-case``): the final DEF against release 1.4's macro map; ``spare-map``, ``check-spare-map``: the spare map in ``doc/spare_map_rev.rst``; ``bench-revision-parts``, ``check-revision-tests-cases``: the four tests of release 1.6 on four parts and on their failing cases
   * - ``rev-control``
     - the revision's netlist with the tree stage's fixes off, a control and no release
     - ``build/rev-control``, ``signoff/oaken_ha_128_rev_control.toml``
     -

Layout settings
---------------

A part's build sets these for the layout flow. Each is empty unless the part names it.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Setting
     - Effect
     - Parts
   * - ``FLOW_DIE_UM``
     - the die
     - the derivative and its later parts
   * - ``FLOW_PIN_DEF``
     - the pins taken from a released layout
     - every build but releases 1.0.1 and 1.4, which define the two slots
   * - ``FLOW_PORT_WIRE_MAX_UM``, ``FLOW_PORT_WIRE_BUFFER``
     - the longest input wire before a cell beside the pin, and that cell (BUFx4 unless set)
     - 40 um in every build but release 1.0.1 and the low-power control; HB1xp67 in releases 1.1.1, 1.2.1 and 1.3.1
   * - ``FLOW_SPARES``, ``FLOW_READ_CLOCK_BUFFER``
     - spare clusters after global placement, the buffers' read registers clocked behind a buffer of their own
     - releases 1.5, 1.6 and 1.6.1
   * - ``FLOW_ENABLE_SLEW_PS``
     - the tree stage's limit on the slew at every clock-gate enable
     - releases 1.2.1, 1.6 and 1.6.1
   * - ``FLOW_SUCCESSOR_JOIN``, ``FLOW_PASSTHROUGH_BALANCE``
     - the tree stage's successor join, and second pass-through stage balanced to ``pt_out``'s reference
     - releases 1.6 and 1.6.1
   * - ``FLOW_MEMORY_LEAD_FROM``
     - the memory gates' lead read against their launching registers
     - none; tried on the revision's control and taken out (run ``rev-fixes``)

Cores
-----

The layout runs at 8 threads on the machine's first cores (``THREADS``, ``PNR_CPUS``) and repeats exactly at a fixed thread count. The sign-off takes up to 7 of the last cores (``SIGNOFF_JOBS``, ``SIGNOFF_CPUS``) and the project checks the last 4 (``CHECK_CPUS``). Each is derived from ``nproc`` and can be set on the command line, for example ``make signoff SIGNOFF_CPUS=0-3 SIGNOFF_JOBS=4``.
