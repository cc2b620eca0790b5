Thirteenth pass
===============

Pass-18, the RTL of this checkout on the outline fixed at RTL freeze, was placed and given its clock tree in the twelfth pass. This record covers its route stage, run again from the tree database, its detailed routing and the ECO on the routed block, and the setup repair by threshold flavour that the ECO now makes. Figures are at the slow corner with the long-life derates and the setup uncertainty unless stated.

Route stage
-----------

The stage's setup repair against the placement estimate ran for over an hour on the first attempt, and all of it in the repair's last phase, which sizes cells on every failing endpoint: the worst slack stood at -64.0 ps from the 47th iteration to the 544th. The repair now leaves that phase out. Run again from the tree database on 8 threads, the stage took 78 minutes:

.. list-table:: Pass-18's route stage
   :header-rows: 1

   * - Step
     - Result
   * - First global routing (12 extra iterations, no overflow)
     - -135.8 ps (TNS -16.5 ns) at ``u_walk.miss_addr``, hold -8.6 ps, 2,265,728 um
   * - Design repair
     - 3,171 buffers on 1,698 nets, 334 cells resized, for 1,826 slew violations
   * - Setup repair against the placement estimate
     - -126.3 ps to -64.5 ps (``u_readeng.fill_pred_valid``) in 40 iterations, 16 buffers, 12 cells resized, 7 pin swaps
   * - Hold delay cells
     - 1,544 on 1,535 pins; 22 pins left out for their setup slack
   * - Second global routing of every net (no overflow)
     - -149.9 ps (TNS -22.7 ns) at ``u_walk.miss_addr[39]``, hold -6.4 ps (TNS -0.11 ns), 2,293,673 um, 207,961 nets

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              913175        504139           55.21%             0 /  0 /  0
   M3             1732950        987471           56.98%             0 /  0 /  0
   M4             1467915        668459           45.54%             0 /  0 /  0
   M5             1599316        482471           30.17%             0 /  0 /  0
   M6             1546873        507631           32.82%             0 /  0 /  0
   M7             1552251        155043            9.99%             0 /  0 /  0

The second routing of every net did not win back the repair's gain here, unlike on pass-14's database (route-1), so the setup repair against the placement estimate is no help on this netlist once the nets are routed again. The core clock reached its registers and macros from 270.2 to 423.2 ps at the slow corner (153.1 ps of skew) and the host clock from 150.8 to 236.9 ps. Our trunk report on the global routes gives 3,165.8 um of clock trunk route on M2, 31.9 um on M4 and 67.8 um on M5, beside 8,950.4 um on M6 and 9,619.3 um on M7. The M2 share is the router's access to the tree cells' pins.

Setup repair by threshold flavour
---------------------------------

The platform's cells come in LVT and SLVT flavours of the same outline and pins, and the flow so far used LVT alone. Swapping a cell for its SLVT twin moves nothing and changes no wire, so it is the one setup repair that a routed block takes with no new routing. Trials on pass-18's tree database with the placement estimate, 4 threads:

.. list-table:: Setup repairs tried on pass-18's tree database (-59.3 ps, 127 failing endpoints)
   :header-rows: 1

   * - Repair
     - Cells changed
     - Setup after
     - Hold after
   * - ``repair_timing`` sizing only (no buffers, clones, pin swaps or size-down), 529 s
     - 154 resized up
     - -44.7 ps, 14 endpoints
     - not read
   * - Every cell of each failing path to SLVT, four rounds
     - 804 (0.4%)
     - -3.0 ps, 1 endpoint
     - not read
   * - Every cell of each path under +15 ps to SLVT, until none is left (``flow/eco.tcl``)
     - 2,619 (1.2%) in three rounds
     - +20.5 ps
     - +7.1 ps slow, -3.1 ps fast on 2 endpoints

The sizing stopped on ``fill_pred_valid``, whose path from ``u_ingress.clear_list`` through the list-cleared compare has 89 ps of clock skew against it (launch at 360.3 ps, capture at 270.9 ps). The ECO now starts with the third repair on the extracted parasitics of the routed block, before its hold delay cells. Clock gates and the tree's cells keep their flavour, so the clock network does not change. The scan shift simulation now has models of the SLVT cells too.

Detailed routing
----------------

Detailed routing of the route stage's database took 51 minutes on 12 threads (2,967 s in the router, 27.9 GB at the peak), against 2 h 59 min on 8 threads for pass-8, and ended clean:

.. code-block:: text

   0th iteration   56876 violations
   1st              9979
   2nd              7756
   3rd               207
   4th                10
   5th, 6th           8   (guides tiles)
   7th                 0   (stubborn tiles)
   [INFO ANT-0002] Found 0 net violations.

The flow's trunk report on the detailed routes gives 7,332.1 um of clock trunk wire on M6 and 7,930.2 um on M7, and 2,894.6 um off them: 592.7 um on M2, 1,440.5 um on M3, 532.8 um on M4 and 328.6 um on M5. Our trunk check fails on any of it.

ECO
---

The ECO read the routed block's extraction in 191 s, on 8 threads:

.. code-block:: text

   ECO before slow hold: WNS -11.2 ps, TNS -32.3 ps, 5 failing endpoints
   ECO before slow setup: WNS -178.9 ps, TNS -23597.1 ps, 807 failing endpoints
   ECO before fast hold: WNS -26.7 ps, TNS -1015.8 ps, 161 failing endpoints
   ECO before fast setup: WNS 232.5 ps, TNS 0.0 ps, 0 failing endpoints
   ECO SLVT round 1: 4696 cells swapped, 4696 in all, worst setup -22.0 ps
   ECO SLVT round 2: 255 cells swapped, 4951 in all, worst setup -18.6 ps
   ECO SLVT round 3: 17 cells swapped, 4968 in all, worst setup -4.7 ps
   ECO SLVT round 4: 18 cells swapped, 4986 in all, worst setup -4.7 ps
   ECO SLVT round 5: 18 cells swapped, 5004 in all, worst setup -4.7 ps
   ECO SLVT round 6: 16 cells swapped, 5020 in all, worst setup -4.7 ps
   ECO SLVT round 7: 0 cells swapped, 5020 in all, worst setup -4.7 ps
   ECO slvt slow setup: WNS -4.7 ps, TNS -4.7 ps, 1 failing endpoints
   ECO slvt fast hold: WNS -26.7 ps, TNS -1015.7 ps, 161 failing endpoints

The routed block lost 29.0 ps against the second global routing's estimate (-149.9 ps). The swaps took 5,020 cells (2.4%) and all but one endpoint above zero, and changed hold by no more than 0.1 ps. From round 3 on, each round swapped the same handful of cells on the one endpoint left, which is SLVT from end to end. The hold delay cells then went onto 1,208 pins (1,403 cells), all of which kept enough setup slack. The router stopped twice on DRT-1231, each time on the scan enable pin of a register beside the new cells (``u_unlink.g_head[0].data[119]``, then ``u_walk.g_ctx[13].list[3]``), and the stage's retry took the wires of those registers' nets away and routed again. The third run, the last the stage allows, went through.

The third route run took 59 minutes and stopped improving after its fourth iteration:

.. code-block:: text

   iterations 0 to 4: 3718, 2042, 2000, 1951, 1947 violations; 1947 from there to the 64th
   ECO after slow hold: WNS 23.9 ps, TNS 0.0 ps, 0 failing endpoints
   ECO after slow setup: WNS -26.0 ps, TNS -354.4 ps, 37 failing endpoints
   ECO after fast hold: WNS -6.1 ps, TNS -37.0 ps, 19 failing endpoints
   ECO setup below 30 ps: 179 endpoints, 96 lost more than 5 ps, worst loss 61.6 ps at u_walk.g_ctx[0].plain_flag$_SDFF_PP0_/D (now -9.5 ps)
   ECO cells added: 1403 (HB1xp67 891, BUFx2 477, HB2xp67 27, HB3xp67 6, HB4xp67 2)

The 1,947 violations are 950 shorts, 630 end-of-line keep-outs, 167 metal spacings, 115 end-of-line spacings, 56 cut spacings and 29 cut shorts, on M2 (629) to M6 (136), spread over the whole die with most between y = 140 and 200 um. 458 of them involve an ECO delay cell's net. The SLVT masters have the LVT masters' outline, pins and obstructions, and differ only in their threshold layers, so the swaps alone change no routing shape. The stage wrote ``5_route.odb`` with the violations in it, and no GDS was made from it. Their cause and the ECO's mend follow.


Where the ECO's route violations came from
-------------------------------------------

We read the 1,947 markers against the nets that the ECO had changed. About half lie on the detailed router's worker boundaries, at multiples of 3.99 um (seven routing tiles) in x (991 markers) or in y (1,033). Most pairs are a rerouted or new net against a net whose wires the ECO had kept: 515 shorts between a changed and an untouched net and 244 between a new and an untouched net, with 286 untouched nets involved. The router's first iteration made 3,718 markers around the new routes, and its later iterations took 8 s each and never worked on them. The SLVT swaps play no part.

The ECO now takes the wires of every signal net away after its incremental global route, so the detailed route starts from the guides alone, as the route stage's own detailed route does. Because the new routes move setup again, the ECO swaps to SLVT a second time on the routed and extracted block, with the same margin, and writes the database again.

Pass-19
-------

Pass-19 is pass-18's RTL and flow, built again from synthesis with the mended ECO on 12 threads for every stage. Placement gave the same -46.4 ps and 183,027 cells, and the route stage the same -149.9 ps (TNS -22.7 ns), 2,293,673 um of global routes and core clock span (270.2 to 423.2 ps at the slow corner). Detailed routing took 41 min 50 s and was clean after its seventh iteration (56,838 violations in the first). The ECO took 60 minutes:

.. code-block:: text

   ECO before slow setup: WNS -176.4 ps, TNS -23799.1 ps, 831 failing endpoints
   ECO before fast hold: WNS -26.7 ps, TNS -1014.6 ps, 159 failing endpoints
   ECO slvt slow setup: WNS -2.3 ps, TNS -2.3 ps, 1 failing endpoints          (5,100 cells in six rounds)
   Hold delay cells: 1404 on 1212 pins, 0 pins left to the resizer for their setup slack
   ECO wires removed from all 206749 routed signal nets
   detailed route: 57204, 10033, 8067, 252, 28, 3, 3, 0 violations           (2,922 s, 31.7 GB peak)
   ECO after slow hold: WNS 23.4 ps, TNS 0.0 ps, 0 failing endpoints
   ECO after slow setup: WNS -18.9 ps, TNS -214.4 ps, 25 failing endpoints
   ECO after fast hold: WNS -6.6 ps, TNS -53.2 ps, 23 failing endpoints
   ECO SLVT routed round 1: 359 cells swapped, 5459 in all, worst setup 13.5 ps
   ECO SLVT routed round 2: 37 cells swapped, 5496 in all, worst setup 15.3 ps
   ECO routed_slvt slow setup: WNS 15.3 ps, TNS 0.0 ps, 0 failing endpoints
   ECO routed_slvt fast hold: WNS -6.6 ps, TNS -53.2 ps, 23 failing endpoints

.. list-table:: The ECO on pass-18 and pass-19 (flow's extraction, func mode)
   :header-rows: 1

   * - Step
     - Pass-18
     - Pass-19
   * - Routed block, setup SS
     - -178.9 ps, 807 endpoints
     - -176.4 ps, 831 endpoints
   * - Routed block, hold FF
     - -26.7 ps, 161 endpoints
     - -26.7 ps, 159 endpoints
   * - Route of the delay cells
     - 1,947 violations after three runs
     - none, in one run
   * - Setup SS after the route
     - -26.0 ps, 37 endpoints
     - -18.9 ps, 25 endpoints
   * - Setup SS after the second swaps
     - not run
     - +15.3 ps
   * - Hold FF at the end
     - -6.1 ps, 19 endpoints
     - -6.6 ps, 23 endpoints
   * - SLVT cells
     - 5,020
     - 5,496

The ECO sizes its delay cells once, on the extraction before its route, and does not repair hold again, so the 23 fast-corner misses stay. They were not traced further. The new route cost 89 endpoints more than 5 ps of setup (63.4 ps at worst, at ``u_walk.g_ctx[0].plain_flag``), and the second swaps brought every endpoint above zero again.

The final stage wrote the GDS. Its clock report gives the core clock 268.9 to 418.3 ps at the slow corner (149.4 ps of skew) and the host clock 149.6 to 243.9 ps. Our trunk check (``make checks``) finds 2,835.4 um of core clock trunk wire off M6 and M7 in 14,321 segments, beside 14,177.1 um on them, and 63.3 um of host clock trunk wire off them.

Sign-off
--------

The whole sign-off run on pass-19's GDS (``signoff run signoff/tme.toml -j 12``) passed the function, logic, placement, grid, LVS, power, IR and parasitics checks in about 36 minutes. Setup is met at every corner in both modes. The tool's lines for what failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1809 s
     fail pending/*: nothing fails under the pending row tme:drc: remove the row
     note: the deck ran on 177 of the die's 882 windows; --seed draws others
   OPEN  electrical   7 of 13 items passed, 2057 s
     fail slew/func/SS: 771 pins over; worst hold_delay_468/A 0.3655 ns (at most 0.1)
     fail slew/func/TT: 225 pins over; worst place128824/A 0.2935 ns (at most 0.1)
     fail slew/func/FF: 164 pins over; worst place128824/A 0.2736 ns (at most 0.1)
   OPEN  slack        34 of 36 items passed, 2068 s
     fail hold/func/FF: -0.006613 ns (at least 0), u_readeng.g_row[17].addr[36]$_DFF_P_/QN to u_readeng.g_row[16].addr[46]$_DFF_P_/SI; 23 of 56731 endpoints miss
     fail hold/shift/FF: -0.006613 ns (at least 0), the same path; 23 of 56735 endpoints miss
   PASS  ir           2 of 2 items passed, 2141 s

The shift mode fails its slew items with the same pins. The sampled DRC windows found nothing beyond a stock block's classes, so the ``tme:drc`` row was taken out of ``signoff/pending``. The hold misses are the same 23 fast-corner endpoints as the flow's figure after the ECO, so the sign-off extraction agrees with the flow's there. The IR drop is 1.90% on VDD and 1.95% on VSS at 172 mW. The clocks check failed on one register clock pin at the typical corner (62.9 ps against 60 ps at ``u_walk.picked_owner[55]``), and the port registers' clock arrivals now lie within their budget. The routing check passed. The run took 96 minutes and ended ``SIGNOFF FAIL tme (not signed off): 23 passed; failed: drc; open: slack, clocks, electrical, goals, record``. Its one failure is the ``tme:drc`` row, so with that row removed the same results leave the run open rather than failed.

Our own checks on the same database: the scan shift simulation passed on 16 chains (956 to 1,674 flops), the four-state reset check passed, and the SLVT share is 2.66% of the cells. The clock tree, clock slew and trunk layer checks fail with the figures in the README.

.. image:: route.png
   :width: 420

The picture shows pass-19's routed database after the ECO (signal wires on M2 to M7), made by ``make runs/route.png``.
