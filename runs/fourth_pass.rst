Fourth pass
===========

Pass-4 is the frozen RTL built by ``make`` from a clean checkout: synthesis, floorplan and placement at commit 1bef74d, then the tree, routing and the final stages at 1005db3, whose changes touch only the tree stage and the documents, so make reused the placement. It carries three changes from pass-3: a stronger grid over the register files, buffers on the scan inputs and the ``scan_mode`` net, and a clock tree with repeaters on its long branches and setup repair after it. Every stage ran on 8 threads. Figures are at the slow corner with the long-life derates and the setup uncertainty unless noted.

Power grid
----------

Pass-2's whole sign-off run read 6.0% static drop on VDD and 5.5% on VSS, against 2%. The drop map from that run showed it local to the eight register files on the west edge, with the rest of the core under 1.6%. Over the west column the core grid put exactly one 0.12 um M5 strap of each rail on each register file, and at 0.463 ohm a square such a strap is about 3.9 ohm per um, while a register file draws about 4.7 mW. The grid now has a macro grid over the register files with seven pairs of 0.216 um M5 straps at 1.2 um, each tied to the M8 straps by stacks of 4 by 3 cuts in the core grid's rows, and 2 um M8 and M9 straps on the same centres as before, so the bump points still land on them. OpenROAD's drop analysis of the floorplan, with the macros at the sign-off run's power and 39 mW of cells spread over the rows, fed at the bump points:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD, worst register file
     - VSS, worst register file
     - worst anywhere
   * - pass-3 grid
     - 4.59%
     - 4.15%
     - at the register files
   * - register-file grid
     - 1.34%
     - 1.15%
     - 1.76% VDD, cells at the notch's corner
   * - register-file grid and 2 um M8 and M9 straps (pass-4)
     - 1.14%
     - 0.96%
     - 1.76% VDD, 1.61% VSS, cells at the notch's corner

This is an estimate with cell power spread evenly. The new straps take about 84 of the 174 M5 tracks over each register file, and the stack rows close about 70 of 130 M7 tracks there. The sign-off drop at the workload's power is the judge.

Scan ports
----------

Pass-2's electrical check failed on the ``scan_mode`` net (466 ps of slew) and on nine scan inputs that met a flop without a buffer. The stock port buffers come before the chains exist, and the flow's SDC holds ``scan_mode`` at 0, so no repair touched its net or the constant nets behind it. The stitcher now puts a BUFx2 at each ``scan_in`` pin and releases ``scan_mode`` for the placement repair, which put a chain of repeaters on it.

Placement
---------

Synthesis took 13 minutes and gave 139,888 cells, and placement took 44 minutes. The floorplan check and ``signoff run --early`` pass on the placement (16 chains, 15 of 1,625 or 1,626 ``clk`` flops and one of 956 ``aclk`` flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-3
     - pass-4
   * - clk WNS, TNS
     - -139.0 ps, -3.61 ns
     - -157.9 ps, -2.63 ns
   * - aclk WNS
     - +272.2 ps
     - +262.8 ps
   * - worst endpoints
     - slot macro address (-130.2 ps), write register's gate copies (-139.0 ps)
     - slot macro address (-157.9 ps at ``u_cache.u_entry_6``), write register's gate copy (-127.6 ps)
   * - instances after placement
     - not counted
     - 173,022
   * - design area, utilisation of the bounding box's core
     - not counted
     - 42,813 um2, 50%

The same two path families fail as in pass-3. The slot macros' address comes from about 660 ps of arbiter logic and then runs along the macro row, and the write register's gate is held near its enable logic, whose slack was measured before copying.

Clock tree and repair
---------------------

Global routing of pass-3's tree showed where its clock grew from 496 ps to 720 ps: the top level's two branches ran 350 um on M6 and M7 with their detours and the far inverter's input switched in 246 ps, the right half's node stood at the notch's corner, and each held-back gate drove buffers up to 255 um away through its own output, with up to 320 ps of slew at the far buffer. The tree now puts repeaters on every branch over 80 um, at the same points in each branch of a level, stands each node in the middle of its children, drives loads over 25 fF with a BUFx24 (its taps then fix each branch's parity), and takes a held-back gate to each far cluster through a BUFx12f every 60 um. The taps are now dont_touch, since the flow had cloned the inverting ones at their loads. On pass-3's placement, with global-route parasitics and before any repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-3 tree
     - pass-4 tree
   * - clk arrivals, slow corner with the derates
     - 294 to 720 ps
     - 390 to 693 ps (10% 427, median 451, 90% 559)
   * - tree pins over 60 ps, slow corner
     - 1,203
     - 652, worst 175 ps at a held-back gate's first repeater

Cell sizes were then raised one step, since many tree cells still drove 55 to 90 ps at their own pins with routed loads. The trunk's repeaters lift the earliest registers by about 100 ps, and the registers behind held-back gates still form the late tail.

Setup is now repaired after the tree, on the worst paths, for 40 passes of the resizer, and hold as before. On pass-4 (placement parasitics):

::

   Setup repair took 692 s
   Hold delay cells: 28470 on 22573 pins, 156 pins left to the resizer for their setup slack, 47 s
   [INFO RSZ-0032] Inserted 2800 hold buffers.
   Hold repair took 535 s

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-3
     - pass-4
   * - clk latency, skew, slow corner (flow report, with the derates)
     - 242 to 496 ps, 254 ps
     - 264 to 672 ps, 408 ps
   * - clk latency, fast corner
     - 161 to 335 ps
     - 172 to 441 ps
   * - aclk latency, slow corner
     - 138 to 243 ps
     - 158 to 287 ps
   * - setup WNS, TNS
     - -260.8 ps, -50.1 ns
     - -173.2 ps, -27.6 ns (``u_walk.u_write_icg`` copy's enable)
   * - hold WNS after repair
     - -26.3 ps
     - -48.7 ps at the fast corner (scan inputs)
   * - hold delay cells, resizer's hold buffers
     - 25,970 and 2,806
     - 28,470 and 2,800

The tree took 31 minutes with its repairs. The late end of the core clock is the unlink unit's completion registers behind the held-back head gate (``u_unlink.cpl_data``): the gate's enable had 9 ps of slack before copying, so all its copies stay at the gate, and the registers lie up to 230 um away behind chains of repeaters.

Global route
------------

::

   [INFO GRT-0096] Final congestion report:
   M2              911580        484552           53.16%             0 /  0 /  0
   M3             1732950        953130           55.00%             0 /  0 /  0
   M7             1551928        193618           12.48%             0 /  0 /  0
   Total          8811201       3309635           37.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2292580 um
   [INFO GRT-0303] Global routing runtime = 00:41:29

Global routing needed all 30 extra iterations and ended without overflow. The last overflows, ten at iteration 25, lay at the L's inner corner (x 276 to 280 um, y 105 to 125 um) and in one spot of the west arm. With the global routes' parasitics, before the repairs of the route stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-3
     - pass-4
   * - clk latency, slow corner (with the derates)
     - 294 to 720 ps
     - 302 to 781 ps
   * - clk latency, fast corner
     - 206 to 540 ps
     - 204 to 544 ps
   * - aclk latency, slow corner
     - 147 to 257 ps
     - 162 to 294 ps
   * - setup WNS
     - -307.2 ps
     - -289.8 ps (a read-engine row gate's copy, ``u_readeng.g_row[17]``)
   * - hold WNS
     - -167.6 ps
     - -130.9 ps (fast corner)

The earliest registers moved little, and the latest are still the completion registers behind the held-back head gate (``u_unlink.cpl_data``). The trunk's repeaters and sizes did not shorten the tree: its bulk now sits later, and the tail is set by the held-back gates. The tree can only meet its targets once those gates' enables are early enough for their copies to stand at their clusters. That is an RTL change to the enables of ``u_unlink.u_head_icg``, whose enable comes from ``cpl_ready`` with 560 ps of input delay, ``u_walk.u_write_icg`` and the gates whose enables had negative slack before copying.

Route-stage repairs
-------------------

The design repair with the global routes' parasitics took 37 minutes:

::

   [INFO RSZ-0034] Found 1975 slew violations.
   [INFO RSZ-0039] Resized 1288 instances.
   [INFO RSZ-0038] Inserted 1640 buffers in 895 nets.
   [INFO RSZ-0046] Found 7276 endpoints with hold violations.

Hold then failed at 7,276 endpoints (-130.0 ps, -86.1 ns), against 2,324 after the tree with placement parasitics, because the late end of the tree moved from 672 ps to 781 ps. The resizer's hold repair, which this stage ran alone, made its first ten moves in more than ten minutes, so we stopped the run there, 2 hours 40 minutes into the route stage. No global-route database was written and detailed routing was not started. The route stage now puts delay cells on each failing input first, as after the tree, and bounds the resizer at 200 iterations. A trial of that step on pass-4's tree database, with placement parasitics and without the global routes, ran to its end after its delay cells were given names of their own (the tree stage's names were taken, and the first trial stopped there). Global routing of that step has not been run. Global routing and detailed routing are now separate make stages, so a stopped detailed route restarts from the saved global route.

Route stage, second attempt
---------------------------

We ran the route stage again from pass-4's tree database, with the delay cells ahead of the resizer. Pin access, global routing and the design repair repeated the first attempt's figures (24, 39 and 38 minutes). The delay cells then went in, and the detailed placement after them crashed inside the router:

::

   Hold delay cells: 7217 on 5657 pins, 1617 pins left to the resizer for their setup slack, 0 without a cell pin, 41 s
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The delay cells and their nets are made by odb, and the router learns of a new net only in incremental mode, which the script started after the cells. On pass-4's tree database with a global route of no extra iterations (35 seconds), the old order crashed in the same place and the new order, which starts incremental mode first, ran through. The stage now uses the new order.

The resizer's hold pass was also moved to placement parasitics, because with the global routes' parasitics each move re-routed the nets that it touched. That choice is wrong, as the third attempt showed.

Route stage, third attempt
--------------------------

With the new order the delay cells went in without a crash. The resizer then timed hold with placement parasitics for the whole design, the clock tree included, and found 9,889 failing endpoints (-224.8 ps), against 7,274 failing inputs with the global routes' parasitics (5,657 given delay cells and 1,617 left for their setup slack). It made about four moves a second, and its table passed 5,000 iterations although it was given 500. We stopped it after 7,360 moves, 35 minutes in, with hold at -202.3 ps and -14.3 ns on those parasitics (2,775 buffers in its last pass), so the route stage again wrote no database. The stage now leaves the resizer out and puts in only the delay cells, which the global routes' parasitics size. Pass-4's route stage has to be run again with it.

place-6
-------

Pass-4's tree was late behind gates that had to stay near their late enables: the completion head's gate, whose enable came from ``cpl_ready`` with 560 ps of input delay, and the write request, list-state write, read return and skid buffer gates. Their enables are now registered conditions that cover every load, and the late signal selects between new and old data at the registers. The completion queue now has two output registers that take turns at the port, so ``cpl_ready`` moves only the select and the flags. The accept registers take both records' address and link word and pick after the registers, and the list-state bank select has a register of its own. The bench figures did not change, and a side-by-side simulation of the new unlink unit against the old one matched every output over eight seeds of 400,000 cycles.

The RTL was synthesised, placed and given its tree on 4 threads, before the read-ahead fix was added:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-4
     - place-6
   * - clk WNS, TNS at placement
     - -157.9 ps, -2.63 ns
     - -78.5 ps, -3.60 ns (``u_walk.wk_rec_wr_addr`` from ``u_cache.a_slot``)
   * - gates held back near their enables
     - several (56 of 130 on pass-3)
     - none (984 copies of 130 gates)
   * - clk latency after the tree, slow corner
     - 264 to 672 ps
     - 274 to 528 ps
   * - clk latency, fast corner
     - 172 to 441 ps
     - 180 to 339 ps
   * - aclk latency, slow corner
     - 158 to 287 ps
     - 151 to 245 ps
   * - hold delay cells, resizer's hold buffers
     - 28,470 and 2,800
     - 23,465 and 1,555
   * - setup after the tree's repairs
     - -173.2 ps, -27.6 ns
     - -86.9 ps, -3.83 ns
   * - hold after repair
     - -48.7 ps
     - -5.07 ps (fast corner)
   * - cells synthesised, placed
     - 139,888, 173,022
     - 139,051, 171,896

The late end of the tree is now the read engine's row gates (``u_readeng.g_row[21]``), whose copies reach 75 to 105 um. Insertion and skew still miss the specification's 350 ps and 80 ps. The failing paths at placement are the record's write address from the cache's ``a_slot`` (57 bits), the slot macros' address (-60.9 ps), ``decide_emptied`` (-51.5 ps), and ``cpl_valid`` and ``arr_ready`` (-42.6 and -36.0 ps) from the core reset's bridge on the west side. This is one placement: two earlier ones of the same change failed elsewhere (the completion registers at -189 and -121 ps) until those paths were restructured, and ``cpl_ready`` to the show flag has only 2.2 ps. The tree report also shows slews over the limit, up to 176 ps at a buffer's input. The clocks and structure checks of sign-off have not run on it.
