Fifth pass
==========

Pass-5 is the RTL with the read-ahead fix, the registered clock-gate enables and the completion queue's two output registers (commit 01927f5), built by ``make final`` from a clean checkout on 8 threads. The checkout was moved to 3786b0e after global placement; that commit changes only run records and ``signoff/pending``, so every stage's content stamp stayed the same. Figures are at the slow corner with the long-life derates and the setup uncertainty unless noted.

Placement
---------

Synthesis gave 138,636 cells (37,225 um2 with the macros). The stitcher built 16 chains of 25,475 flops (15 on ``clk``, one on ``aclk``), and the 130 clock gates were copied into 977, with only ``u_ingress.u_item_icg`` (37.2 ps of enable slack) kept whole.

The core clock failed by far more than on place-6, the same RTL before the read-ahead fix, placed on 4 threads. Failing families at placement, ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Startpoint
     - Worst slack (ps)
     - Endpoints failing
   * - slot macros' address and chip enable (``u_cache.u_entry_0`` to ``_7``), link macro's address
     - ``u_host.u_host_request_sync.q`` (``host_in_reset``)
     - -267.3
     - 32
   * - slot macros' address
     - ``u_walk.g_ctx[*].ready_flag`` (slot arbiter)
     - -107.9
     - 4
   * - ``u_unlink.g_spare[*].data``, ``g_head[*].data``
     - ``u_walk.g_ctx[*].state``
     - -75.5
     - 40
   * - ``u_walk.wk_rec_wr_addr``
     - ``u_cache.a_slot``
     - -65.5
     - 48
   * - ``u_walk.miss_addr``
     - ``u_walk.g_ctx[*].state``
     - -61.3
     - 5
   * - ``cpl_valid``, ``arr_ready``
     - ``u_host.u_core_reset_bridge.second_stage``
     - -48.0, -41.1
     - 2
   * - ``u_walk.g_ctx[*].u_step_icg`` copies' enables
     - ``u_ingress.u_park.u_macro`` read data
     - -41.3
     - 6

The core clock's WNS was -267.3 ps and its TNS -6.54 ns, and ``aclk`` met with 216.0 ps. The worst path leaves the host reset handshake's synchroniser, passes six gates of the slot address select and then runs through nine repeaters, about 600 ps, to the west end of the slot macro row. On place-6 the same select was fed from the slot arbiter and failed by 60.9 ps. The placement of this block moves from run to run by more than the margins these paths have.

Clock tree and repair
---------------------

The tree was built as in pass-4, with the registered enables of place-6. Setup repair after it took 26 minutes and hold repair 7 minutes:

::

   [INFO RSZ-0094] Found 1889 endpoints with setup violations.
       final |       7 |     509 |       19 |      0 |    49 |    +0.1% | -191.954 |   -19457.8 |   -13329.4 |    463 | u_cache.u_entry_1.u_macro/addr_in[3]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Setup repair took 1537 s
   Hold delay cells: 22482 on 19849 pins, 127 pins left to the resizer for their setup slack, 0 without a cell pin, 44 s
   [INFO RSZ-0032] Inserted 1605 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-4
     - place-6
     - pass-5
   * - clk latency, slow corner (flow report, with the derates)
     - 264 to 672 ps
     - 274 to 528 ps
     - 273.9 to 573.1 ps
   * - aclk latency, slow corner
     - 158 to 287 ps
     - 151 to 245 ps
     - 161.2 to 311.4 ps
   * - setup WNS, TNS after repair
     - -173.2 ps, -27.6 ns
     - -86.9 ps, -3.83 ns
     - -192.4 ps, -13.5 ns
   * - hold WNS after repair, fast corner
     - -48.7 ps
     - -5.07 ps
     - +1.0 ps
   * - hold delay cells, resizer's hold buffers
     - 28,470 and 2,800
     - 23,465 and 1,555
     - 22,482 and 1,605

The late end of the core clock is the unlink unit's spare link registers (``u_unlink.g_spare[4].data``), the early end the read engine's staging registers. The slot address path from ``host_in_reset`` is still the worst setup path after the tree.

Global route
------------

Pin access took 22 minutes and global routing 21, ending without overflow after 19 of its 30 extra iterations:

::

   [INFO GRT-0096] Final congestion report:
   M2              910728        476546           52.33%             0 /  0 /  0
   M3             1732950        929161           53.62%             0 /  0 /  0
   M7             1551928        139104            8.96%             0 /  0 /  0
   Total          8810349       3109145           35.29%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2151612 um
   [INFO GRT-0303] Global routing runtime = 00:20:45

The design repair then took 17 minutes (1,452 slew violations, 1,027 cells resized and 910 buffers), and the route stage's delay cells went in without a crash:

::

   Hold delay cells: 4863 on 4017 pins, 116 pins left to the resizer for their setup slack, 0 without a cell pin, 42 s

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - before the route stage's repairs
     - after them
   * - clk latency, slow corner
     - 337.7 to 666.3 ps
     - 337.7 to 666.3 ps
   * - clk latency, fast corner
     -
     - 238.8 to 475.0 ps
   * - setup WNS, TNS
     - -243.5 ps, -65.5 ns
     - -257.5 ps, -64.9 ns
   * - hold WNS, TNS, fast corner
     - -96.9 ps, -32.8 ns
     - -67.7 ps, -1.19 ns

With the global routes' parasitics the core clock's tree became 64 to 93 ps later than its estimate, and setup TNS grew from -13.5 ns to -65.5 ns. How much of that growth the clock explains, and how much the signal wires, has not been measured. The trunk report counts 950 wires off M6 and M7 (1,796 um on M2 of 41,455 um of trunk wire), almost all pin access at the tree cells, and one 33 um run on M5.

Detailed route
--------------

Detailed routing ran on 8 threads from the saved global route, with a peak of 25.8 GB. Pin access took 18 minutes, and the iterations took the violations from 51,073 to none:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 51,073
     - 8,268
     - 6,226
     - 221
     - 12
     - 1
     - 1
     - 0

::

   [INFO DRT-0267] cpu time = 13:39:23, elapsed time = 01:54:31, memory = 23385.62 (MB), peak = 25806.12 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 45961 um^2 54% utilization.

The stage took 2 hours 16 minutes. The route has 1,812,368 um of wire (M3 552,530 um, M4 402,514 um, M6 285,353 um, M5 247,853 um, M2 244,357 um, M7 79,757 um) and 2,116,625 vias. The trunk report of the routed database counts 37,021 um of trunk wire on M6 and M7 and 2,227 um off them (3,228 wires, most of them pin access at the tree cells). Fill, the final report and the GDS followed in the same run. The flow's final report gave setup -183.0 ps and hold -2.26 ps, with the core clock at 174.1 to 413.3 ps, far below the global routes' estimate. That report read back its own SPEF with a thousand or more STA-1652 warnings (pins of the hold delay cells not found), but sign-off's own extraction gave the same setup and hold figures (below). The routed database has no whole sign-off run yet, and its tree cells have no supply connection (see the clock tree for pass-6).

A partial ``signoff run --only slack,clocks,electrical,structure -j 6`` on the GDS failed at once in the structure check:

::

   OPEN  structure    0 of 1 items passed, 40 s
           error run: yosys exited with 1: .../layout/final.v:702628: ERROR: Failed to detect width for identifier \route_hold_delay_1273!

The other checks ran on, in 24 minutes on 6 cores. Setup fails only at the slow corner, and hold by at most 14 ps, although the route stage's delay cells left -67.7 ps with the global routes' parasitics:

::

   OPEN  slack        30 of 36 items passed, 1423 s
           fail setup/func/SS: -0.18297 ns (at least 0), u_walk.from_pointer[14]$_SDFF_PP1_/QN to u_cache.u_entry_1.u_macro/addr_in[1]; 928 of 54149 endpoints miss, by 21.83 ns in all
           fail output_setup/func/SS: -0.004113 ns (at least 0), u_host.u_core_reset_bridge.second_stage$_DFF_P_/QN to cpl_valid; 2 of 758 endpoints miss
           fail hold/func/FF: -0.002263 ns (at least 0), u_walk.g_ctx[0].tail[48]$_DFF_P_/QN to u_walk.g_ctx[11].tail[55]$_DFF_P_/SI; 4 of 54141 endpoints miss
           fail hold/shift/FF: -0.013887 ns (at least 0), aresetn to u_host.u_host_reset_bridge.first_stage$_DFF_P_/D; 5 of 54143 endpoints miss
   OPEN  electrical   7 of 13 items passed, 1417 s
           fail slew/func/SS: 1092 pins over; worst place119483/A 0.6163 ns (at most 0.1), wire129572/A 0.4405 ns (at most 0.1)
           fail slew/func/TT: 103 pins over; worst place119483/A 0.5775 ns (at most 0.1)
           fail slew/func/FF: 68 pins over; worst place119483/A 0.5572 ns (at most 0.1)

Setup at the typical and fast corners passes, so the core clock misses only at the slow corner, by the slot macros' address and the paths that pass-5's placement left. Hold in shift mode misses where ``aresetn`` reaches the host reset bridge's first stage directly, which ``scan_mode`` allows. The worst slew misses are at the inputs of repair buffers (``place119483``, ``wire129572``), up to 616 ps at the slow corner. The clocks check had not ended after 40 minutes, when the run was stopped, so it has no result.

Each delay cell and clock pad that our scripts add drives a net of its own name, which Verilog does not allow beside the cell, and the same names made the final report's SPEF miss those pins. The final stage and the ECO now rename such nets with a suffix (29,286 on pass-5) and connect the supplies of dont_touch cells, which leaves none of the 411 tree cells unconnected. Pass-5's final stage has to run again before its sign-off run.

Whole sign-off run
------------------

The final stage ran again on the routed database with the net renaming and the supply connection (29,286 nets renamed), and a whole ``signoff run signoff/tme.toml -j 6`` followed, in 2 hours 33 minutes. Its verdict:

::

   SIGNOFF FAIL tme (not signed off): 20 passed; failed: structure, ir, drc; open: slack, clocks, electrical, goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The structure and IR checks failed only because their pending rows had nothing left to cover. Yosys now reads the netlist, and the static drop is within its limit:

::

   PASS  drop/VDD: 1.8326 % (at most 2), 12.8 mV at clock_leaf_1325 (25.164, 132.57)
   PASS  drop/VSS: 1.6863 % (at most 2), 11.8 mV at clock_leaf_1321 (25.164, 68.58)
   FAIL  drc          3 of 5 items passed, 5612 s
           fail rule/M7.W.3: 110 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (20.78, 115.91) in tme, (20.78, 115.61) in tme, (21.98, 115.91) in tme and 107 more; stock blocks have none
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (356.78, 160.55) in tme; stock blocks have none
   OPEN  slack        28 of 36 items passed, 2584 s
           fail setup/func/SS: -0.22285 ns (at least 0), u_walk.from_pointer[14]$_SDFF_PP1_/QN to u_cache.u_entry_1.u_macro/addr_in[1]; 2299 of 54149 endpoints miss, by 75.35 ns in all
           fail output_setup/func/SS: -0.016319 ns (at least 0), u_host.u_core_reset_bridge.second_stage$_DFF_P_/QN to cpl_valid; 2 of 758 endpoints miss
           fail hold/func/FF: -0.067568 ns (at least 0), u_walk.decide_tail[39]$_DFF_P_/QN to u_walk.g_ctx[0].tail[39]$_DFF_P_/D; 71 of 54141 endpoints miss, by 1.305 ns in all
           fail hold/shift/SS: -0.02646 ns (at least 0), aresetn to u_host.u_host_reset_bridge.first_stage$_DFF_P_/D; 5 of 54143 endpoints miss
   OPEN  clocks       12 of 16 items passed, 7472 s
           fail port_skew/func/SS/clk: 0.072705 ns (at most 0.05555), u_unlink.g_head[0].data[25]$_DFF_P_/CLK at 0.5105, mean 0.4378; 18 of 553 port registers over
           fail port_skew/func/SS/aclk: 0.063746 ns (at most 0.0625), u_host.write_address[55]$_DFF_P_/CLK at 0.312, mean 0.2482; 6 of 710 port registers over
           fail slew/func/TT: 127.18 ps (at most 60), u_walk.g_ctx[6].prev_addr[22]$_DFF_P_/CLK; 33 of 25479 pins over
   OPEN  electrical   7 of 13 items passed, 2561 s
           fail slew/func/SS: 1682 pins over; worst place119483/A 0.6163 ns (at most 0.1), wire129572/A 0.4405 ns (at most 0.1)

LVS, gate simulation, equivalence, crossings, the grid, power (168.6 mW at the workload), routing, placement, macros, corners, parasitics and the SDC checks passed, and so did the bench, coverage (99.2% of lines, 98.6% of branches) and mutants (29 of 30, 16 of 20 in control logic). The DRC ran on 177 of the die's 882 windows.

Setup and hold are worse than in the partial run: -222.8 ps against -183.0 ps, and -67.6 ps against -2.3 ps, with TT hold failing too. Between the two runs only the final stage changed (net renaming and supply connection). We have not traced which change moved the figures, and we quote the whole run's. The worst hold miss is clock skew inside the walk contexts: ``decide_tail[39]`` is clocked at 247 ps at the fast corner and ``g_ctx[0].tail[39]`` at 434 ps, behind an INVx13 of this pass's tree that drives 43 fF with 70 ps of slew. This tree is the one before the rebuild (see the clock tree for pass-6), and no hold ECO ran after detailed routing.

The M7.W.3 markers lie in pairs 1.2 um apart over the register files. They are the via stacks from the register-file straps to M8, whose three V6 and V7 cuts at 80 nm make M7 shapes 192 nm wide, six times the layer's 32 nm minimum. The grid now uses two cuts at 88 nm in six rows, which gives 120 nm on M7 and keeps twelve cuts a stack. The single V1.S.2 marker is a router fault at one pin and is left to the next route.

.. image:: pass5_routed.png

place-7
-------

Every family in pass-5's placement table was then taken in the RTL (commit f0326b9, with its text for the specification's sections on cycle B, the read engine and the reset bridges). The change is held back for now, as the sixth pass's record explains:

- The fill request comes from the staging register alone, so ``host_in_reset`` no longer reaches the slot port. A block staged when the host side enters reset is still filled in that first cycle.
- The slot arbiter starts from per-context flags (ready, ready without a step that waits for record room, and both at or above the round-robin pointer), and the contexts ahead of the deciding walk are registered in its cycle A. Head launches, entry macro 7 writes and fills are granted from registers, so their address is selected first, and the round-robin pick and the deciding walk's own step take the last two selects. The unlink unit gives the arbiter its own copy of the record room flag.
- The cache flags, for every slot, whether a consume empties its block, and the walk takes the record's write address from registers of cycle B.
- The miss request's fields take a tree of two-way selects, and the unlink unit's intake a registered flag of any reporting context.
- Each reset bridge has a second chain of two flops for the handshake outputs, which stands by those ports.
- The start and step gates of a walk context open on a registered superset of their condition, so the park macro's read no longer reaches them.

A placement of this RTL on 3 threads (place-7) gave clk WNS -45.5 ps and TNS -0.096 ns with three failing endpoints: ``u_readeng.candidate_hazard`` from ``u_unlink.accept_config`` (-45.5 ps, a path that did not fail before), ``u_walk.miss_addr`` (-43.2 ps, about 420 ps of wire to a register by the read engine) and ``u_unlink.head_show`` from ``cpl_ready`` (-7.4 ps). The slot macros' address has +36.2 ps and the record's write address +30.9 ps. ``aclk`` met with +261.4 ps. The RTL synthesises to 142,070 cells and 25,516 flops, against 138,636 and 25,479. The bench passes with unchanged figures, mutants-6 catches 28 of 30 and 17 of 20, and cov-5 covers 99.2% of lines and 98.6% of branches.

Clock tree for pass-6
---------------------

A trace of every register and macro clock pin of pass-5's tree to the root showed where its spread comes from. Every register sits 11 to 15 cells below the clock pin, and the gated ones lie one to four cells deeper than the rest. Of the 977 gate copies, 762 drove a BUFx12f below them, because the cut by count alone left a fifth of the copies spread over more than 60 um and the tree split them again. Held-back copies (``u_readeng.g_row[12]`` to ``[14]``, ``u_unlink.g_spare[4]``) stand up to 143 um from their registers behind one to three BUFx12f. BUFx24 nodes cost 42 to 49 ps against 22 to 32 ps for an INVx13 at the same load, and turning taps into inverters for parity tripled their input capacitance after the group drivers had been sized.

The global routes lengthen the clock wires rather than change their resistance or capacitance per micron (12.8 ohm and 0.158 fF per um routed against 12.2 and 0.16 estimated). Routed length over the half perimeter was 1.06 at the median and 1.8 at worst, and routing the clock nets alone kept the tree at its estimate, so the growth is detour around congestion on M6. The worst net, a last-level node driving eight groups, routed 209 um for an estimate of 117 um.

The tree now cuts gate copies at 24 registers and 45 um, halves down to 45 um boxes, drives loads up to 40 fF with an INVx13 and only heavier ones with a BUFx24, fixes parity at each group driver so taps stay buffers, and puts a BUFx12f every 100 um towards held-back gates' far clusters. Group and leaf drivers that are more than 38 ps early then get up to three BUFx4f towards the latest register of their clock, with macro clock pins kept 20 ps earlier. The tree's cells are dont_touch, and ``global_connect`` skips such cells (ODB-0383), so every tree cell of pass-5 was left without a supply connection in the database. The connection now comes before dont_touch is set.

On pass-5's placement, tree only and before any repair, at the slow corner (flow report, with the derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-5 tree
     - 45 um boxes and copies, no pads
     - with pads (pass-6)
   * - clk latency, placement parasitics
     - 273.9 to 573.1 ps (299)
     - 255.9 to 478.1 ps (222)
     - 314.8 to 469.4 ps (155)
   * - clk latency, global-route parasitics
     - 300.5 to 607.0 ps
     - 283.2 to 519.3 ps
     - 342.4 to 507.4 ps
   * - worst tree slew, global-route parasitics (pins over 60 ps)
     - 131.3 ps (462)
     - 103 ps (46)
     - 79.4 ps (39)
   * - setup WNS, TNS before repair
     - -337.0 ps, -64.3 ns
     - -319 ps, -69 ns
     - -346.3 ps, -107.9 ns
   * - hold WNS, TNS before repair
     - -166.2 ps, -123.1 ns
     - -126 ps, -93 ns
     - -119.1 ps, -105.1 ns

The gate copies in this table were cut again from pass-5's copies and legalised, not made by a new placement. Without the derates the padded tree spans 331.3 to 426.6 ps at the slow corner (95 ps of skew) and 214.3 to 278.4 ps at the fast one, still over the specification's 350 ps and 80 ps. The pads cost setup TNS before repair, and whether they pay for themselves can only be judged after the tree stage's repairs.
