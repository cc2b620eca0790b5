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

The run was stopped at the start of iteration 4, after 2 hours, to free the machine for the bench builds, before we had read that iteration 3 had left only 165 violations. So the pass has no routed database, fill, GDS, final report or whole sign-off run. At the rate seen, a rerun from the global route's database needs about 2 h 30 min to reach a clean route.

What the pass leaves
--------------------

- Clock-gate copies must stay near their enable logic, or be left out, where the enable is late (``u_unlink.u_head_icg``, the walk contexts' step gates).
- The core clock's tree misses skew (253 ps) and insertion (up to 544 ps) at the slow corner, with the macro clock pins and about 270 early gated registers at the extremes. The clock pins need to stand over a gap in the macro row, so that the root buffer sits at the pin.
- Hold, with 9,350 failing endpoints, most of them scan inputs that miss by less than 50 ps, needs a scripted delay insertion at the scan inputs ahead of the stock repair.
- Detailed routing converges, and a full run to GDS fits in one session if started early.
