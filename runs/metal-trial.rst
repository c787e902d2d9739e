Release 1.5.1: trial of the metal-only mapping on release 1.5
=============================================================

Before release 1.5 was released, the mapping of ``STATUS.FULL_SEEN`` (``flow/metal_full_seen.tcl``) ran on its final database as a trial, with routing and extraction, to learn whether one cluster holds the change and whether a cluster must be added.

Nets found
----------

``scripts/eco_nets.py`` compares the function of every net within 40 um of the drop flag's register with the functions in ``metal/nets.toml``, over each function's full truth table of register outputs and ports. A first version compared 256 random patterns, and took every net that is 0 for nearly all address patterns as the STATUS select, and the select alone as the STATUS write. Over the full truth table:

.. code-block:: text

   eco_nets: write_strobe: 1 nets, nearest \u_control.u_register_file._0323_ (true, AND2x2_ASAP7_75t_L, 38.1 um)
   eco_nets: status_select: 2 nets, nearest \u_control.u_register_file._0435_ (true, AND3x1_ASAP7_75t_L, 7.4 um)
   eco_nets: write_data_3: 1 nets, nearest \u_control._046_ (inverse, SDFHx1_ASAP7_75t_L, 37.9 um)
   eco_nets: entries_full: 1 nets, nearest _04243_ (inverse, SDFHx1_ASAP7_75t_L, 9.5 um)
   eco_nets: core_reset_n: 1 nets, nearest _13692_ (true, INVx2_ASAP7_75t_L, 7.6 um)

No net carries the STATUS write decode alone (a search for the write strobe with the select found none within 80 um), and write data bit 3 and entry-count bit 8 exist only as register outputs, inverted. The decode is therefore rebuilt from the strobe, the inverted select and inverted data bit 3 with a NOR2 and a NAND2.

Cells used
----------

The nearest cluster with a ``clk_core`` flip-flop is ``spare_00``, 3.5 um from the STATUS logic. The change takes its flip-flop and nine of its ten gates (both NAND2, both NOR2, both inverters, the AOI22, the OAI22, and the XOR2 as an inverter, with one input held high); the BUFx4 is left. The plan had counted five to seven gates, before it was known that the decode and both data bits would need inverting. No cluster was added, since the change fits one cluster and meets timing.

.. list-table::
   :header-rows: 1

   * - Path, routed and extracted
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
   * - into the FULL_SEEN flip-flop
     - +476.0 (from ``address_q`` on the crossing's max delay), +545.1 (from the core reset)
     - +48.9 (from ``used_q[8]``)
     - +107.5
   * - into ``read_data_q[3]``
     - +238.6 (crossing max delay), +619.4 (within ``clk_core``)
     - +38.7 (from the spare flip-flop)
     - +82.8

On the whole extracted layout the worst slacks stayed +66.0 ps of setup at SS and +12.4 ps of hold at FF, the figures of release 1.5's final stage. 18 nets changed: 9 new, 6 joined, the cluster's 2 tie nets and the old read data net of bit 3. The routing check found 0 wiring faults and 0 rule markers. The routing of the trial is the subject of run ``metal-first-route``.
