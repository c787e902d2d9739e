First placement
===============

This run took the first synthesized netlist of ``oaken_ha`` through the layout
flow to a legal placement with ``make place``. The netlist was built at
``NUM_LISTS`` = 128 and holds 49,697 cells, 16,022 of them flip-flops, and a
cell and macro area of 15,326 um2 (sha256 ``453f08000301f246...``). The run
used 8 threads on cores 0 to 7 and took under a minute. Run again into a
second build folder, it gave the same DEF and the same netlist byte for byte.

Figures of paths that pass through the memories rest on their typical-only
timing model and are estimates. None of the paths quoted below passes through
a memory.

Constraints
-----------

The committed ``constraints/func.sdc`` stops the flow at the floorplan, as it
must:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_control.u_core_reset_sync.stage_q[0]$_DFF_P_/D
     u_core_reset_sync.stage_q[0]$_DFF_P_/D
   constraints: 2 unconstrained endpoints

``rst_core_n`` has no input delay, so the ``set_max_delay`` that bounds it
times nothing and both reset synchronizers' first stages are left
unconstrained. This run read a copy of the file under ``build/flow/sdc/`` with
one added line, ``set_input_delay 0 -clock clk_core [get_ports rst_core_n]``,
through ``make place FLOW_SDC=build/flow/sdc/func.sdc``. The committed
constraints are unchanged and still fail the flow.

Outline
-------

The plan's outline of about 196 by 151 um was sized before synthesis. With
the scan flops swapped in, the netlist needs 32,640 um2 of core for 52%, so
the outline was set again from that area at 1.3 to 1. The macro field keeps
its size and its west edge at x 14, moves 4.32 um north to y 28.08 to 136.08,
and the extra width goes to the east core. Both outlines were placed from the
same netlist and constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - 196 by 151 um
     - 208 by 161 um
   * - die (um)
     - 196.02 x 150.93
     - 208.17 x 160.65
   * - utilization at the floorplan, with scan
     - 58.8%
     - 52.0%
   * - utilization placed
     - 60.0%
     - 53.1%
   * - worst clk_core setup slack (ps)
     - +126.6
     - +134.2
   * - global-route usage
     - 19.7%
     - 17.3%
   * - tightest global-route area
     - 108%, channel 1
     - 101%, top of channel 2
   * - fill of channel 1
     - 54.5%
     - 48.2%

The larger outline is the one in the flow. The placed utilization lies inside
the band of 49% to 55% that ``scripts/check_placed.py`` holds it to.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
   * - flip-flops (SDFH)
     - 16,022
   * - clock gates
     - 962
   * - buffers
     - 1,002
   * - inverters
     - 12,290
   * - hold buffers
     - 0
   * - taps (1,291) and end caps (3,622)
     - 4,913
   * - other logic
     - 23,468
   * - macros
     - 21
   * - total
     - 58,678

The placer's timing-driven repair added 333 um2 (3.7%), and the repair after
stitching 88 buffers. SLVT cells are 2.0% of the instances. Before the clock
tree and hold repair, the placed count already stands 8,700 above the 50,000
that the plan aims at.

Fill by region
--------------

Fill is cell and tap area over the area of rows in the region.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Rows (um2)
     - Fill
   * - east core
     - 6,131
     - 13,063
     - 46.9%
   * - south strip
     - 940
     - 3,183
     - 29.5%
   * - north strip
     - 920
     - 2,759
     - 33.3%
   * - west strip
     - 223
     - 1,277
     - 17.5%
   * - channel 1
     - 952
     - 1,977
     - 48.2%
   * - channel 2
     - 697
     - 1,977
     - 35.3%

Only the pass-through stages are held to regions, the first stage to the west
strip and the second to the east edge, since wire length alone gives them no
place. The placer put the other units mostly where the plan has them. The
exceptions follow their widest connections. The allocator sits 82% in the north
strip, beside the completion path that writes its 256-bit free vector. The
egress queue sits 41% in channel 1 and 27% in channel 2, next to the read
registers that fill it. The channels keep about 1,000 and 1,280 um2 free. The
hold buffers for the macro inputs of one channel are estimated at 270 um2, at
five 0.073 um2 buffers for each of the 730 inputs of its ten macros.

Congestion
----------

A global route of the placed design, not kept, ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6              843140        227566           26.99%             0 /  0 /  0
   Total          5681554        985276           17.34%             0 /  0 /  0

M6, which carries the 576-bit pass-through over the macros, is the fullest
layer at 27%. The most crowded spot, at the north end of channel 2 (x 94,
y 136), asks for 101% of what detailed routing can fill there, and no other
spot is over 100%. In the 196 by 151 um outline the most crowded spot was
inside channel 1, at 108%.

Timing
------

Timing is at SS with the constraints' derates and uncertainty, scan flops and
clock gates in, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst setup slack (ps)
   * - clk_core
     - +134.2
   * - clk_fab
     - +1288.0
   * - set_max_delay (crossings and resets)
     - -590.4

The one failing endpoint is the clk_core copy of the fabric reset:

.. code-block:: text

   Startpoint: rst_fab_n (input port clocked by clk_fab)
   Endpoint: u_control.u_fab_reset_sync.stage_q[0]$_DFF_P_
                            1670.000 1671.588 ^ input external delay
                            1111.000 1111.000   max_delay
                                     -590.394   slack (VIOLATED)

The path is one wire of 1.2 um. ``rst_fab_n`` is timed like the AHB inputs,
1.67 ns after clk_fab, and the constraint that bounds every clk_fab to
clk_core crossing to 1.111 ns covers this port too, so the external delay alone
breaks the bound. The fix belongs to the constraints, not to the layout. TNS is
this one endpoint.

The deepest clk_core paths meet with margin, but are the ones to watch when
the clock tree and the routed wires come in:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Cells
   * - +134.2
     - ``u_allocator.free_q[128]`` to ``u_allocator.next_q[1]`` (free-vector priority encoder)
     - 25
   * - +134.6
     - ``u_ingress.addr_q[2]`` to ``u_ingress.strong_q`` (flag-window match)
     - 30
   * - +183.8
     - ``u_core_reset_sync.stage_q[2]`` to ``cpl_ready`` (610 ps output delay)
     - 4

Hold is not repaired at this step. The worst hold slack, -9.8 ps, is on
``scan_in`` to the first scan input of a chain, which has no delay yet.

Checks
------

``make check-placed`` passed: utilization, keep-outs, pin sides, macro
orientation, the 16 chains (1,063 or 1,062 flops in each of chains 0 to 14,
87 clk_fab flops in chain 15) and the routing layers. ``make
check-placed-case`` showed the check failing on the case in ``tests/cases``,
which flips one bank 1 macro:

.. code-block:: text

   FAIL macros: u_buffers.g_bank[1].g_slice[2].u_data.u_macro is MY, bank 1 wants R0
   check-placed-case: PASS, the flipped macro was caught

The flow's own checks were made to fail once each: on the committed
constraints above with this netlist, and with a stand-in netlist of the same
ports and macros on a constraint that names a missing port, a macro moved off
the core, two macros that overlap and a ground pattern that connects no pin.

The placed netlist, with the scan flops and chains in, was proved equal to the
RTL by the equivalence check (exit 0), run by the steps of ``make equiv``
in a folder of the flow's own. As there, ``scan_en`` was held low,
the scan outputs were taken off both designs, and the 21 memories were
compared at their pins.

Second netlist
--------------

A new synthesized netlist came while this record was written (52,034 cells,
16,197 flip-flops, area 15,534 um2, sha256 ``c41adc8d34b7aaae...``). It was
placed in the same outline and is the one in ``build/flow/place`` now. One
fault of the flow was mended first. The east half of each chain was meant to
run south, but was ordered north like the west half, so chains ended at the
north edge, far from their ports. Now every chain starts and ends inside
the south strip, and the hops between flops add up to 32 mm over all 16
chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - first netlist
     - second netlist
   * - utilization placed
     - 53.1%
     - 53.7%
   * - instances placed
     - 58,678
     - 60,864
   * - SLVT share
     - 2.0%
     - 1.3%
   * - worst clk_core setup slack (ps)
     - +134.2
     - +168.5
   * - worst clk_fab setup slack (ps)
     - +1288.0
     - +1303.0
   * - worst failing endpoint
     - -590.4, ``rst_fab_n``
     - -590.4, ``rst_fab_n``
   * - worst hold slack (ps)
     - -9.8
     - -9.9
   * - global-route overflow, usage
     - 0, 17.3%
     - 0, 17.2%
   * - fill of the east core, channel 1, channel 2
     - 46.9%, 48.2%, 35.3%
     - 47.9%, 48.6%, 35.2%
   * - flops in chains 0 to 14, chain 15
     - 1,063 or 1,062, 87
     - 1,074, 87

The worst clk_core path is now in the scheduler (``u_scheduler.ready_q[2]``
to ``u_scheduler.above_q[121]``, +168.5 ps). The fence epochs moved from the
east core to the south strip, beside the ingress. ``make check-placed``
passed at 53.7%, and the equivalence check, run as above, proved this
placement equal to the RTL too.

Not run or not checked
----------------------

- The sign-off command, including ``signoff run --early`` on the placed DEF.
- The clock tree, hold repair, routing and DRC, so the DRC count is open.
- The shift mode (``constraints/shift.sdc``) and the fast corner.
- A flush of the stitched chains in simulation.
