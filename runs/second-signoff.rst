Second sign-off
===============

This run rebuilt the clock tree, routing and GDS with the fixes of run ``first-signoff`` (memory clock buffers renamed, port buffers) and started ``make signoff``. It was stopped after 15 minutes, once power and drop had failed on a fault of the new port buffers, because the checks still to come (DRC, clocks, constraints) had passed on the nearly equal layout of ``first-signoff`` and the layout had to be rebuilt anyway.

Results
-------

Slack in both modes at every corner, electrical limits (port buffers included), parasitics, LVS, routing, the grid and the placement passed. The run was stopped before it wrote its report, so its figures are not kept.

.. code-block:: text

   FAIL  structure    fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (port_buffer_10), (port_buffer_8)
                      fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
                      fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": cpl_ready, ing_ready
   FAIL  crossings    fail unlisted/func: 1564 crossings with no [[crossing]] entry: u_control.u_ahb_slave.address_q[9] (clk_fab)
                      to u_control.u_register_file.u_ctrl_gate.u_cell.ENA (clk_core), ...
   FAIL  equiv        fail loops: only in the final netlist: the loop through cpl_ready, the loop through ing_ready
   ERROR power        the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL: 61 errors in test workload,
                      after: 23.887 ns ERROR cpl_ready low while the core is out of reset

Diagnosis and fix
-----------------

The port buffer of an output moved the port to a new net and left the old net, which kept the port's name, on the driving gate. The netlist that the sign-off writes from the DEF joins a net and a port of one name, so ``cpl_ready`` and ``ing_ready`` were driven both by their gate and by their buffer, which also read them. Each port now keeps its own net, which joins the buffer alone, and the gate and its other loads move to the new net.

The crossings of the register bridge had no entries. They are now listed: the request and acknowledge toggles as synchronizers, and the address, direction, write data and read data, which are held stable under the handshake, as qualified data.

``ahb_htrans[0]`` is read nowhere, since the AHB-Lite slave decodes HTRANS[1] alone, as the interface document states (section AHB-Lite slave). It is listed as an allowed unread input with that reason.

Not checked
-----------

DRC, gate simulation, mutants, clocks and the constraint checks, which the stop cut off. Power and drop did not run.
