Release 1.5.1: routing the change on M2 to M4
=============================================

The change joins 18 nets on release 1.5's routed database: 9 new nets between the spares of ``spare_00``, 6 design nets that gain pins (the write strobe, the inverted STATUS select, inverted write data bit 3, inverted entry-count bit 8, the core reset and the spare flip-flop's output), the cluster's 2 tie nets and the old read data net of bit 3, which loses the register's D pin. Only M2 to M4 and V1 to V3 were to change. Four ways of routing were tried, each in one session on the base, and each judged by the sign-off's ``frozen`` check against release 1.5's final DEF with M1, M5 to M9 and V4 to V8 held.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets rerouted
     - Other nets moved
     - Held layers changed
   * - A: incremental global route of the changed nets with signals on M2 to M7, then detailed route
     - 18
     - 0
     - M1 18, M5 5, M6 4, V4 5, V5 4: new nets and joined nets climbed to M5 and M6
   * - B: the same with the layers of the change set to M2 to M4
     - 18
     - 0
     - M1 16, M5 2, M6 1, V4 2, V5 1, on the write strobe and the inverted select
   * - C: each joined net's new pins routed as a branch net from its pin nearest to the cluster, then joined to the net
     - 23
     - 5, one of them a clock net
     - M5 on two nets; 5 opens where the router took the nets' own wires off their anchor pins
   * - D: branches for the two nets that run above M4, anchored on cells of three inputs at most; those two nets and the 2,918 other nets with wires near the change held as special nets while the router works (kept)
     - 18
     - 0
     - M1 17; M5 to M9 and V4 to V8 unchanged

The router's incremental mode leaves every net whose pins do not change, as attempt A showed on all 63,759 nets. A joined net is routed again from its new global route, which keeps most of its wire. The write strobe runs on M1 to M7 and the inverted select on M1 to M5, and in attempt B their new global routes took off a via stack each, which the detailed route drew again (``_0323_``: VIA45 and VIA56 new at 37.308, 19.212 um; ``_0436_``: VIA45 gone from 55.74, 19.596 um). Attempt C kept the joined nets from the global route, but the router saw each net's own wire on its anchor pin as another net's and took it off. In attempt D the two nets and their neighbours are special while the router works, so it can neither take their wires off nor move them. Its first anchor for the select, on an OA332, then had no access point left (DRT-0073), and the anchors are now taken on cells of three inputs at most. Every joined net of attempt D kept its whole wire and gained a branch; only the tie nets and the old read data net were routed again whole.

.. code-block:: text

   branch of u_control.u_register_file._0323_ from u_control.u_register_file._1336_/B, 14.3 um from the cluster
   branch of u_control.u_register_file._0436_ from u_control.u_register_file._1736_/A, 30.3 um from the cluster
   held while routing: 2918 nets with wires within 3 um of 22.9 5.9 to 63.1 16.5 um
   routing: 0 wiring faults, 0 rule markers
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18
   fail layer/M1: 17 changes: _13692_ (VIA12 new at 35.019 13.113), full_seen_clear_n (VIA12 new at 37.881 12.609), ...
   pass layer/M5: 0 changes
   pass layer/V4: 0 changes

The held M1 cannot be met in the check's terms by any change on this kit: every cell pin is an M1 shape, so each new connection to a pin is a V1 via, and the check counts each V1 via as an M1 change. The project's own check (``make check-m1-vias GRADE=metal``) compares the M1 mask instead: each of the 54 V1 vias added or taken off has its M1 enclosure (0.018 by 0.022 um) inside the M1 shape of the pin that it lands on, so the M1 mask is unchanged. It fails on a copy with one new via moved by 5 nm. The frozen check's M1 item stands in ``signoff/pending`` with a reason that starts with 'tool:'.

.. code-block:: text

   CHECK m1_vias: PASS 54 V1 vias added or taken off, each with its M1 enclosure inside the M1 shape of the cell pin that it lands on, so the M1 mask is unchanged
   CHECK m1_vias: FAIL 1 of 54 changed V1 vias have M1 outside their pin: full_seen_flag (new at 34.700 12.771) reaches past spare_00_inv_0/Y
   M1 enclosure of a moved via: PASS, the fault was caught

The stage's stop on a base built from a changed input (release 1.5 laid out again with the read registers' clock buffer at BUFx6f) was seen once:

.. code-block:: text

   fingerprint: FAIL build/metal/case/flow/final/oaken_ha.def is 80c3df249895d9e3aaf05fe6b974929b9e5b48bf728f6086e7d0b363715bd6bc, release 1.5 has c497c7d7aa9f940a57cd1e42d970061d21f818aa2701fd76648c34c1bc526b58
   fingerprint: FAIL build/metal/case/flow/final/oaken_ha.gds is 59b9c05f15dcce527f861d295b9a22637a460d0957421da5d147a9d692799cdf, release 1.5 has b02dcb481660467988cb7e0fb16eba8ec8e15e508682db61013ca28069f9bb16
   make[1]: *** [tools/metal.mk:10: build/metal/case/layout/oaken_ha.odb] Error 1
   metal-only stage on a base built from a changed input: PASS, the fault was caught
