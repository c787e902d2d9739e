Low-power part: first placement and the control build
=====================================================

The low-power part was first synthesized from the RTL of release 1.1 with the part's own patch alone (``lp/rtl.patch``: the memory clock gates) at 1.111 ns, and placed by the flow of the 900 MHz part with the release layout's pins. Its control build took the RTL of release 1.1 unpatched through the same flow. Both placements were timed at SS in functional mode, with the scan flip-flops swapped in, the clock gates, 5% OCV and 33 ps of setup uncertainty, clocks ideal and wires estimated (``scripts/timing_paths.tcl``, sorted by ``scripts/path_classes.py``). They are reproduced at commit 56c0b2d by ``make place GRADE=lp LP_PATCHES=lp/rtl.patch`` and ``make place GRADE=lp-control LP_CONTROL_PATCHES=``, which leave out the change that followed.

The part's first synthesis gave 36,131 cells, of which 12,550 registers, 649 clock gates (the 643 of release 1.1 and the six memory gates) and 21 macros.

Worst paths by class
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Low-power part (ps)
     - Control build (ps)
     - Worst path of the part
   * - reset pin to completions output
     - -200.3
     - -215.7
     - ``rst_core_n`` to ``cpl_ready``
   * - reset pin to egress output
     - -181.5
     - -182.1
     - ``rst_core_n`` to ``egr_valid``
   * - reset pin to ingress output
     - +0.6
     - -38.3
     - ``rst_core_n`` to ``ing_ready``
   * - register to register
     - +156.0
     - +150.7
     - ``u_allocator.free_q[133]`` to ``u_allocator.next_q[5]``
   * - register to memory input (estimate)
     - +238.4
     - +195.2
     - ``u_scheduler.grant_q[57]`` to a data macro's address
   * - register to clock-gate enable
     - +388.0
     - +456.5
     - ``u_ingress.line_q`` to the next-pointer macro's write gate
   * - crossing clk_fab to clk_core
     - +255.3
     - +325.5
     - ``address_q[5]`` to ``read_data_q[12]``

Diagnosis
---------

Both builds fail on the same two port-to-port paths, and the part keeps 0.6 ps on the third, so the misses come from synthesis, not from the gates. As in the first placement of the 1 GHz grade, synthesis built the test bypass of the reset synchronizers (``test_mode ? rst_n_in : stage_q``) with a redundant term from ``rst_core_n`` that case analysis at ``test_mode`` = 0 cannot cut. ``rst_core_n`` then reaches ``cpl_ready``, ``egr_valid`` and ``ing_ready`` through logic in functional mode. With the pin's 500 ps input delay, a 610 ps output delay and 33 ps of uncertainty such a path has no room at 1.111 ns, whatever the layout. Release 1.0.1's synthesis of the frozen RTL had cut the term; a fresh synthesis of the same bypass does not.

Fixes
-----

- The part takes the one-cell bypass of release 1.2 (``grade/rtl.patch``, one AO22 cell), applied before its own patch, and so does the control build, so that the two differ by the gates alone. The function is unchanged, and the sign-off proves the netlist equal to the patched RTL.
- Synthesis of both times ``rst_core_n`` from the clock edge (``SYNTH_RESET_PIN_EARLY``), as for the grade. Without it the control's synthesis was estimated 60 ps short, on ``rst_core_n`` to ``egr_valid``, with 36,189 cells (area 13,196.5 by its estimate). With it the control came to 35,822 cells, met with 1 ps to spare (area 13,159.0), and the part to 35,977 cells, met with 4 ps to spare (area 13,176.8).
- Global placement had put bank 1's column-0 gate and buffer at (98.5, 110.4) um, in the other channel, 47 um from the clock pins of its macros, and the others near the top of their columns. Each gate and its buffer are now kept in a 4 by 3 um region on the pins' side of their macros, beside the middle of the clock pins that they drive (``flow/place.tcl``, commit 882e41e). The two gates of the next-pointer macro share one region, since its two clock pins lie 0.1 um apart; separate regions there overlapped, and detailed placement failed on the write gate.

With the bypass and the regions the part's placement has no negative class: register to register +148.3 ps, register to memory input +222.7 ps, the worst memory gate enable +348.5 ps (against +260.5 ps for the worst ``ce_in`` of the same layout, both with ideal clocks), and the reset synchronizer to ``cpl_ready`` +235.8 ps.
