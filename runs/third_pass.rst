Third pass
==========

The pass takes the frozen RTL through placement with the clock-gate copies held near their enables, the clock tree built by our own script, hold repair with delay cells, and global routing. Figures are at the slow corner with the long-life derates and the setup uncertainty unless noted. Placement ran on 2 threads, the later stages on 4.

Placement
---------

The placement is the frozen RTL's run of the RTL work (``make synth floorplan place``), with the flow of this checkout. The gate-copy step now reads each gate's enable slack with placement parasitics and keeps every copy within (slack - 40 ps) / 1.6 ps per um of its gate:

.. list-table::
   :header-rows: 1

   * - Figure
     - restructured RTL, copies at cluster centres
     - restructured RTL, copies held
     - frozen RTL, copies held
   * - clk WNS, TNS, failing endpoints
     - -212.3 ps, -5.27 ns, 83
     - -139.7 ps, -2.06 ns, 34
     - -139.0 ps, -3.61 ns, 83
   * - enable pins failing
     - 46
     - 0
     - 7 (``u_walk.u_write_icg`` copies, -139.0 ps)
   * - aclk WNS
     - +249.2 ps
     - +249.2 ps
     - +272.2 ps

The restructured RTL is the frozen RTL before its last change (the read engine's own select of the write address, and cycle-A registers for the block's emptying and the record's write address). On the frozen RTL both accept-address paths pass (-135.5 and -98.2 ps before). The slot macros' address from the arbiter still fails (-130.2 ps at ``u_cache.u_entry_6``): about 660 ps of arbiter logic, then the address net runs along the top of the macro row. Flipping the slot macros so that their pins face the logic cleared the address but moved the compare logic up to the read-data pins, and the compare paths then failed by up to 216 ps, so the floorplan was kept. The enables of the write register's gate copies fail on the frozen RTL although their radius was set from the measured slack, so the 1.6 ps per um is not a safe bound for every gate.

``signoff run --early`` and the floorplan check pass on this placement (53.3% starting utilisation on the L, 15 clk chains of 1,625 or 1,626 flops and one aclk chain of 956).

Clock tree and hold
-------------------

Our own script built both trees (1,474 leaf drivers on clk, 932 of them gates, 285 taps under five levels of halving; 74 on aclk), and the hold step put 25,970 delay cells on 22,224 inputs in 13 s before the resizer's repair added 2,806 buffers in 566 s. The stage took 17 minutes at 3.4 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-2 after the tree
     - pass-3 after the tree
   * - clk latency, skew (flow report, with the derates)
     - 291 to 544 ps, 253 ps
     - 242 to 496 ps, 254 ps
   * - clk latency without the derates
     - not measured
     - 284 to 454 ps
   * - aclk latency, skew (flow report)
     - 206 to 304 ps, 98 ps
     - 138 to 243 ps, 105 ps
   * - setup WNS, TNS
     - -642 ps
     - -260.8 ps, -50.1 ns
   * - hold WNS, TNS
     - -156.9 ps, -217 ns, not repaired
     - -26.3 ps, -71 ps (fast corner)
   * - instances
     - not counted
     - 192,161

The late tail is the registers of the gates whose copies are held near their enables: each such gate drives a buffer at its cluster, so 6,665 registers sit one cell deeper (325 to 450 ps without the derates) than the bulk (300 to 350 ps). Balancing them, by tapping those gates a level higher, is the next step. The worst setup path is again a gate-copy enable, ``u_walk.u_write_icg.u_cell_clone_4`` at -260.8 ps, which now also pays the tree's skew. After hold repair the worst endpoints are scan inputs at -26.3 ps (clk) and -14.2 ps (aclk) at the fast corner.

Global route
------------

::

   [INFO GRT-0096] Final congestion report:
   M2              911242        479639           52.64%             0 /  0 /  0
   M3             1732950        938584           54.16%             0 /  0 /  0
   M6             1548284        533009           34.43%             0 /  0 /  0
   Total          8823994       3241621           36.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2244969 um
   [INFO GRT-0303] Global routing runtime = 00:36:40

Global routing needed 30 extra iterations (pass-2 needed 4) and ended without overflow, with 19% more wire than pass-2 (1,884,372 um) for the 26,000 delay cells and the tree. With the global routes' parasitics the clock tree reads far worse than at the tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree
     - after global route
   * - clk latency, skew (slow, with the derates)
     - 242 to 496 ps, 254 ps
     - 294 to 720 ps, 426 ps
   * - clk latency, skew (fast)
     - 161 to 335 ps, 174 ps
     - 206 to 540 ps, 333 ps
   * - aclk latency, skew (slow)
     - 138 to 243 ps, 105 ps
     - 147 to 257 ps, 110 ps
   * - setup WNS
     - -260.8 ps
     - -307.2 ps (the same gate-copy enable)
   * - hold WNS
     - -26.3 ps
     - -167.6 ps at ``u_ingress.cf_rec_wr_list[2]`` (SI, fast corner), the latest clock pin

The latest clock pin is a register of the deeper level behind a held-back gate copy (``cf_rec_wr_list`` arrived at 400 to 450 ps without the derates after the tree). The tree was sized with placement estimates of its wires, and with the global routes' parasitics the latest pins moved most. We have not yet read the cause, nor how the arrivals spread between the two extremes. The pass stops here: its tree must be sized against routed wire before detailed routing is worth its two hours.
