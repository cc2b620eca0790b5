Second full pass
================

The pass took the RTL of place-5 through the whole flow with three fixes from pass-1 and place-5: each chain's scan pins moved over its ends, the clock gates copied once for every cluster of their registers, and leaf clusters of 16 sinks within 40 um. All figures are at the slow corner with the long-life derates and the setup uncertainty unless noted, and the flow ran on 8 threads.

.. image:: pass2.png
   :width: 600

The picture is the placement density of the globally routed database, drawn by ``scripts/layout_image.tcl`` (``IMAGE_ODB`` set to ``5_1_grt.odb``, run under ``xvfb-run`` as the Makefile's picture rule does).

Placement
---------

The stitcher now places ``scan_in[i]`` and ``scan_out[i]`` on the north edge above the first and last flop of chain i, and the scan outputs no longer fail. The clock-gate step after it turned the RTL's 129 gates into 958, with 13 to 24 registers each.

::

   Scan chains: 16, 25010 flops, clk 15, aclk 1
   Cloned 129 clock gates into 958 of at most 24 sinks in 1.0 s
   FLOORPLAN CHECK PASSED
   u_unlink.u_head_icg.u_cell_clone_7/ENA (ICGx4_ASAP7_75t_L) 1037.6 1518.1 -480.5 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - pass-2
   * - clk WNS, scan_en held low
     - -182.7 ps (scan outputs)
     - -480.5 ps (a clock gate's enable)
   * - clk failing endpoints, TNS
     - 153, -3.9 ns
     - 214, -11.2 ns
   * - aclk WNS
     - met
     - +205.8 ps
   * - instances placed
     - not counted
     - 168,800 (157,476 standard cells, 11,304 taps, 20 macros)

The copies cost the enables what they save the clocks. The enable of ``u_unlink.u_head_icg`` comes from ``cpl_ready``, which has 551 ps inside the block, and now runs through 24 repeaters to copies that sit among their registers, far from the enable logic, so it fails by 480.5 ps. The walk contexts' step gates fail by up to 118.7 ps for the same reason. The other failing groups are ``u_unlink.accept_link`` (-176.5 ps), ``u_readeng.decide_found`` (-60.6 ps), ``u_compare.key`` (-58.8 ps), the slot-entry macros' addresses (-79.0 ps) and ``u_walk.ls_wr_row`` (-31.4 ps). A gate whose enable arrives late needs its copies kept near the enable logic, or none. ``signoff run --early`` passed on this placement.

Clock tree
----------

The tree builder ran with its own latency balancing and without hold repair. Latency and skew come from ``report_clock_latency`` over every register and macro clock pin, with the derates, so they read about 10% above the specification's figures, which are without them.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-1
     - pass-2
     - Target
   * - clk latency, skew (slow)
     - 438 to 680 ps, 242 ps
     - 291 to 544 ps, 253 ps
     - 350 ps, 80 ps
   * - aclk latency, skew (slow)
     - 265 to 392 ps, 127 ps
     - 206 to 304 ps, 98 ps
     - 350 ps, 80 ps
   * - aclk skew (fast)
     - not measured
     - 73 ps
     - 80 ps
   * - setup WNS after the tree
     - -518 ps
     - -642 ps
     -
   * - hold WNS, TNS, endpoints (not repaired)
     - -160.8 ps, -385 ns, 22,113
     - -156.9 ps, -217 ns, 9,350
     - met

Of the core clock's free registers, 8,194 arrive between 450 and 500 ps, and most gated ones between 400 and 500 ps, so the bulk lies within about 100 ps. The extremes are about 270 gated registers between 291 and 400 ps, and the macro clock pins, up to 544 ps at ``u_ingress.u_state_1``. The clock pin's own wire costs about 50 ps: the BUFx2 that the specification drives each input with sees 17 fF, because the root buffer is legalised below the macro row, and its slew is 113 ps.

Hold misses fell from 22,113 to 9,350 endpoints. Of these, 6,122 are scan inputs, 1,593 data inputs and about 1,600 macro inputs, and 8,073 miss by less than 50 ps.

Global route
------------

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1548284        409064           26.42%             0 /  0 /  0
   M7             1552747        112314            7.23%             0 /  0 /  0
   Total          8831863       2706524           30.64%             0 /  0 /  0

The four-row via stacks and the channel blockages cleared the overflow of pass-1 in the flow's own routing, with pin access, in 29 minutes at 5.7 GB. After global routing, setup reads -659.7 ps and hold -169.1 ps, with clk at 307 to 562 ps (255 ps of skew) and aclk at 211 to 318 ps.

The first attempt stopped in the stage's report of trunk layers, because ``grt::route_layer_lengths`` returns a Tcl list with one entry for each layer of the technology where the report expected a vector object. The report was fixed and the stage run again from the clock tree's database through the flow's own targets, since the committed reset bounds had changed the constraints' digest after the pass began. The reset bounds have no effect before the tree, and the flow repairs no setup after it.

Detailed route
--------------

Detailed routing of the pass-2 database ran on 8 threads at about 23 GB. Pin access and track assignment took 31 minutes, then each iteration cut the violations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 47,556
     - 35 min
   * - 1
     - 7,189
     - 32 min
   * - 2
     - 5,535
     - 20 min
   * - 3
     - 165
     - 11 min

At the end of iteration 0, M2 held most of them (16,185 end-of-line keep-outs, 7,331 rechecks, 3,441 shorts), with M3 spacing next. After iteration 2, 946 of the 5,535 were M3 spacing and 1,983 M2 end-of-line keep-outs.

The first run was stopped at the start of iteration 4, after 2 hours, to free the machine for the bench builds. A second run from the same global route repeated iterations 0 to 3 exactly (47,556, 7,189, 5,535 and 165 violations) and went on to a clean route:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 4
     - 3
   * - 5 and 6 (guide tiles)
     - 2
   * - 7 (stubborn tiles)
     - 0

Pin access took 20 minutes and the iterations 1 h 40 min, 2 h 0 min in all at 23.8 GB on 8 threads. The route has 1,572,393 um of wire (M3 502,255 um, M4 344,667 um, M6 231,697 um, M2 229,282 um, M5 202,106 um, M7 62,383 um) and 1,871,245 vias, and neither stage found an antenna violation. Fill, the final report and the GDS took 18 minutes more. The flow ran these stages through its own targets from the saved global route, because the committed flow files had changed since the pass began.

.. image:: pass2_routed.png
   :width: 600

The picture shows the signal wires on M2 to M7 of ``6_final.odb``, drawn by ``scripts/layout_image.tcl`` with ``IMAGE_VIEW=routing``.

Final report
------------

The flow's own final report reads the extracted parasitics at the slow and fast corners:

::

   max_delay/setup group clk
   u_unlink.u_head_icg.u_cell_clone_7/ENA (ICGx4_ASAP7_75t_L) 1336.83 1987.92 -651.09 (VIOLATED)
   min_delay/hold group clk
   u_readeng.stage_high[381]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  521.76  383.11 -138.66 (VIOLATED)
   worst slack max -651.09
   worst slack min -138.66
   tns max -100873.27
   tns min -213789.86

The worst setup path is the enable of a copied clock gate, as at placement, and hold was not repaired. The ``scan_mode`` net, which no stage buffers, reaches 466 ps of slew at its loads.

Sign-off
--------

A whole ``signoff run signoff/tme.toml -j 8`` ran on the routed pass-2 database, the GDS and the pass-2 synthesis, with the RTL and bench of that pass. It took 3 hours. The tool's lines:

::

   PASS  size         2 of 2 items passed, 60 s
   PASS  design       14 of 14 items passed, 73 s
   FAIL  structure    5 of 7 items passed, 127 s
           fail constant_output: 24 constant outputs not listed under [[allow]] what = "constant_output": m_axi_wdata[132], ...
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": m_axi_bid[0], ...
   PASS  equiv        6 of 6 items passed, 1575 s
   PASS  placement    4 of 4 items passed, 1682 s
   PASS  crossings    7 of 7 items passed, 1770 s
   PASS  bench        16 of 16 items passed, 3673 s
   PASS  grid         7 of 7 items passed, 5075 s
   PASS  coverage     3 of 3 items passed, 5510 s
   FAIL  electrical   6 of 13 items passed, 5564 s
           fail slew/func/SS: 566 pins over; worst _147447_/A1 0.4666 ns (at most 0.1), _135031_/A1 0.4666 ns (at most 0.1)
           fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   PASS  parasitics   3 of 3 items passed, 5576 s
   PASS  corners      11 of 11 items passed, 5583 s
   OPEN  slack        27 of 36 items passed, 5586 s
   PASS  lvs          7 of 7 items passed, 5706 s
   PASS  gatesim      24 of 24 items passed, 6164 s
   PASS  macros       15 of 15 items passed, 6410 s
   PASS  power        4 of 4 items passed, 6590 s
   FAIL  ir           0 of 2 items passed, 6974 s
           fail drop/VDD: 6.015 % (at most 2), 42.1 mV at u_host.u_reorder_4.u_macro (18.34, 120.816)
           fail drop/VSS: 5.473 % (at most 2), 38.3 mV at u_host.u_reorder_2.u_macro (18.34, 88.848)
   PASS  drc          3 of 3 items passed, 7935 s
           note: the deck ran on 177 of the die's 882 windows; --seed draws others
   PASS  rtl          6 of 6 items passed, 8098 s
   OPEN  mutants      1 of 2 items passed, 8138 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   PASS  exceptions   3 of 3 items passed, 9703 s
   PASS  constrained  19 of 19 items passed, 9704 s
   FAIL  clocks       13 of 16 items passed, 9705 s
           fail port_skew/func/SS/clk: 0.068926 ns (at most 0.05555), u_unlink.cpl_data[126]$_DFF_P_/CLK at 0.3448, mean 0.4137; 9 of 431 port registers over
           fail slew/func/TT: 114.47 ps (at most 60), u_walk.g_ctx[8].prev_slot[4]$_DFF_P_/CLK; 186 of 25014 pins over
   PASS  sdc          23 of 23 items passed, 9707 s
   PASS  routing      6 of 6 items passed, 10782 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_cycles_per_arrival: 2.049 (at most 2)
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tme: run once with --record, and commit it
   figures: ... synth_cells=1.3907e+05 die_area_um2=88200 core_area_um2=85401 cell_area_um2=24435 wire_length_um=1.5724e+06 power_mw=167.36 period_ns=1.111 setup_slack_ns=-0.63849 hold_slack_ns=-0.14409 ...
   SIGNOFF FAIL tme (not signed off): 21 passed; failed: structure, ir, clocks, electrical, record; open: mutants, slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The structure check's misses are the link word's reserved bits 6:4, which are constant in each of the eight write-data lanes, and the write response ID, which the block never reads because every write uses ID 0. Both are now listed with their reasons in ``signoff/tme.toml``. The electrical misses are the ``scan_mode`` net, which no stage buffers, and nine scan inputs that the stitcher joins straight to a flop. The static drop at the workload's power misses its 2% by a factor of three, worst at the reorder register files by the west edge. We have not yet read the drop map for its cause. The mutant figure is that of the pass's bench and RTL; the frozen RTL with the restructured bench catches 29 of 30 (mutants-3). The record check fails because the project has no recorded figures yet: we record them with ``--record`` once a whole run is worth holding to. The power at the workload is 167.4 mW, which the static drop above was computed with.

The worst path of each mode and corner, from the slack check (shift-mode setup passes at every corner):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - -638.5 ps, ``cpl_ready`` to a copy of ``u_unlink.u_head_icg`` (ENA), 1,412 endpoints
     - -325.6 ps, same path, 8 endpoints
     - -147.8 ps, same path, 7 endpoints
   * - hold, func
     - -144.1 ps, ``scan_in[12]`` to ``u_readeng.stage_high[381]`` (SI), 5,099 endpoints
     - -115.9 ps, ``u_readeng.stage_high[402]`` to ``u_walk.e7_link[17]`` (SI), 6,855 endpoints
     - -112.9 ps, ``u_walk.ls_wr_row[31]`` to ``u_ingress.u_state_1`` (wd_in), 10,764 endpoints
   * - hold, shift
     - -144.1 ps, as in func, 5,100 endpoints
     - -115.9 ps, as in func, 6,856 endpoints
     - -112.9 ps, as in func, 10,766 endpoints

Our own checks on the routed database (``make checks``, ``make scan-shift``, ``make xcheck``):

::

   FAIL insertion/clk/func/SS: 475.8 ps (at most 350) at u_walk.e7_link[31]$_DFFE_PP_/CLK; 24076 sinks
   FAIL skew/clk/func/SS: 156.6 ps (at most 80)
   FAIL skew/aclk/func/SS: 82.5 ps (at most 80)
   FAIL transition/clk/func/SS: 176.4 ps (at most 60) at clkbuf_leaf_27_clk_root/A; 989 of 33733 tree pins over
   FAIL layers/clk: 1569.6 um of trunk wire off M6 and M7 in 1030 segments, 2106.5 um more as pin access
   PASS slvt_share: 0.00% of cells (at most 25%), 0.00% of their area
   FAIL start: 52.57% (synthesised cells 18294 + macros 18878 um2 over the L), target 52%
   SCAN SHIFT PASSED: 16 chains, 1668 edges
   XCHECK FAILED (cpl_valid unknown after reset)

The four-state check fails on the pass-2 synthesis: ``cpl_valid`` is unknown in 3,271 samples from 14.46 ns on. We have not traced the cause in that netlist. The check passes on the synthesis of the frozen RTL, whose unlink unit was restructured (1,810 clk and 1,609 aclk samples, none unknown).

What the pass leaves
--------------------

- Clock-gate copies must stay near their enable logic, or be left out, where the enable is late (``u_unlink.u_head_icg``, the walk contexts' step gates). Pass-3 holds them within a radius set by each gate's enable slack.
- The core clock's tree misses skew and insertion, with the macro clock pins and about 270 early gated registers at the extremes after the tree, and the leaf buffers' inputs miss the clock slew limit after routing. Pass-3 builds its own tree.
- Hold, with over 5,000 failing endpoints at each corner, most of them scan inputs, needs delay cells at the failing inputs ahead of the stock repair. Pass-3 does that after its tree.
- The ``scan_mode`` net and the scan inputs need buffers of their own.
- Detailed routing converges in about two hours on 8 threads, and the whole run to GDS fits in one session if started early. The whole sign-off run took 3 hours on 8 threads.
