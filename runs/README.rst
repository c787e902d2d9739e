Runs
====

Each row is one run of the layout flow that decided something. Its record
beside this file gives the paths, the diagnosis and the figures before and
after. Slacks are at the slow corner (SS, 0.63 V, 100 C) in ps, area is the
placed cell and macro area in um2, and overflow is that of a global route of
the placed design. A dash means the run did not reach the step that gives the
figure.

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
