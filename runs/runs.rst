Runs
====

One row for each run that decided something. Timing is at the slow corner with the long-life derates and setup uncertainty, with estimated parasitics, and with an ideal clock before the clock tree. Placement timing holds scan_en low. Hold, overflow and DRC have no figure before the clock tree and routing. Cell area is the standard cells' alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - clk WNS (ps)
     - clk TNS (ns)
     - aclk WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - `place-1`_ (RTL of the first integration)
     - detailed placement
     - -159.0
     - -437
     - 0
     - not run
     - not run
     - not run
     - 17,566 synthesised
     - 137,277 synthesised, 166,099 placed
   * - `place-2`_ (RTL after the first timing restructuring)
     - detailed placement
     - -236.1
     - -88.4
     - 0
     - not run
     - not run
     - not run
     - 17,343 synthesised
     - 134,843 synthesised, 163,223 placed

   * - `place-3`_ (RTL after the second review)
     - detailed placement
     - -247.4
     - -667
     - 0
     - not run
     - not run
     - not run
     - 17,483 synthesised
     - 138,835 synthesised
   * - `place-4`_ (restructured RTL)
     - detailed placement
     - -47.9
     - -0.1
     - +275.6
     - not run
     - not run
     - not run
     - not counted
     - 138,959 synthesised, 165,281 placed
   * - `pass-1`_ (place-3 stitched, clock tree, global route)
     - global route, 663 overflowed gcells
     - -518 after the tree
     - -2,516
     - not separated
     - -160.8 ps, not repaired
     - 663
     - not run
     - 22,567 placed
     - 160,877 placed before the tree
   * - `place-5`_ (place-4 RTL, stitched)
     - detailed placement
     - -182.7 (-73.6 on functional paths)
     - -3.9
     - met
     - not run
     - not run
     - not run
     - 18,294 synthesised
     - not counted

   * - `pass-2`_ (place-5 RTL, scan pins over chain ends, clock gates copied, whole flow)
     - GDS, whole sign-off run
     - -480.5 placed, -659.7 after global route, -651.1 routed
     - -11.2 placed, -100.9 routed
     - +205.8 placed, +174.7 routed
     - -138.7 ps routed, not repaired
     - 0
     - 0 after iteration 7
     - 24,435 routed
     - 168,800 placed
   * - `pass-3`_ (frozen RTL, held gate copies, own clock tree, hold delay cells)
     - global route
     - -139.0 placed, -260.8 after the tree, -307.2 after global route
     - -3.61 placed, -50.1 after the tree, -119.7 after global route
     - +272.2 placed
     - -26.3 ps after repair (fast corner), -167.6 ps after global route
     - 0
     - not run
     - not counted
     - 192,161 after the tree

   * - `pass-4`_ (frozen RTL from a clean checkout, register-file grid, repeated clock branches, setup repair)
     - global route, stopped in the hold repair that follows it
     - -157.9 placed, -173.2 after the tree, -289.8 after global route
     - -2.63 placed, -27.6 after the tree, -308.6 after global route
     - +262.8 placed
     - -48.7 ps after repair (fast corner), -130.9 ps after global route
     - 0
     - not run
     - 23,935 placed (design area less the macros)
     - 173,022 placed

   * - `place-6`_ (registered gate enables, completion queue with two output registers, before the read-ahead fix)
     - clock tree with its repairs
     - -78.5 placed, -86.9 after the tree
     - -3.60 placed, -3.83 after the tree
     - +251.8 placed
     - -5.07 ps after repair (fast corner)
     - not run
     - not run
     - not counted
     - 139,051 synthesised, 171,896 placed

   * - `pass-5`_ (place-6 RTL with the read-ahead fix, from a clean checkout)
     - GDS
     - -267.3 placed, -192.4 after the tree, -257.5 after global route, -222.8 at sign-off (whole run; -183.0 in the partial run)
     - -6.54 placed, -13.5 after the tree, -64.9 after global route, -75.4 at sign-off
     - +216.0 placed
     - +1.0 ps after the tree's repairs, -67.7 ps after global route and its delay cells (fast corner), -67.6 ps func FF and -26.5 ps shift SS at sign-off
     - 0
     - 0 after iteration 7; sign-off DRC 110 M7.W.3 and 1 V1.S.2
     - 45,961 routed (design area)
     - 138,636 synthesised, 187,367 after the tree

   * - `place-7`_ (every failing family of pass-5's placement, 3 threads)
     - detailed placement
     - -45.5
     - -0.096
     - +261.4
     - not run
     - not run
     - not run
     - 42,991 placed
     - 142,070 synthesised

   * - `pass-6`_ (place-7 RTL, gate copies cut at 45 um, tree with 45 um boxes and padding, from a clean checkout)
     - clock tree with its repairs
     - -46.7 placed
     - -0.164 placed
     - +261.4 placed
     - -46.8 ps after repair (fast corner), at one scan input
     - not run
     - not run
     - not counted
     - not counted

   * - `pass-7`_ (place-7 RTL on the 426 um outline, from a clean checkout, 8 threads)
     - detailed route running at landing
     - -68.6 placed, -104.6 after the tree's repairs
     - -0.275 placed, -9.11 after the tree's repairs
     - +279.3 after the tree
     - -67.1 ps after the tree's repairs (slow corner), at the aclk chain's scan input
     - not read
     - not run
     - 24,343 placed
     - 142,090 synthesised, 174,708 placed

   * - `place-8`_ (last failing families of pass-6, 426 um outline, 4 threads)
     - detailed placement
     - +10.0
     - 0
     - met
     - not run
     - not run
     - not run
     - 24,357 placed
     - 140,958 synthesised, 174,903 placed

   * - `pass-8`_ (place-8 RTL, scan ports on their chain's clock, two-by-six register-file stacks, 8 threads)
     - GDS, partial sign-off run (slack, clocks, electrical), no hold ECO
     - -83.5 placed, -53.6 after the tree's repairs, -84.4 after global route, -100.5 at sign-off
     - -0.165 placed, -0.98 after the tree's repairs, -5.79 after global route, -8.73 at sign-off (488 endpoints)
     - met placed, +203.9 after the tree
     - -2.4 ps func FF (5 endpoints), -32.2 ps shift SS (``aresetn`` into the host reset bridge) at sign-off
     - none
     - 0 after the router's seventh pass; sign-off DRC not run
     - 24,349 placed
     - 140,958 synthesised, 174,855 placed, 193,439 routed
   * - `pass-9`_ (second fill request register, failed-list fix, tree built from the pin, stray cells pulled back after global placement, 4 threads)
     - global route (not routed in detail, timing too far off)
     - -92.3 placed (``u_cache.hand`` to ``referenced[204]``); -134.0 after the tree; -189.1 after global route (entry 0's address)
     - -11.1 placed, -10.4 after the tree, -72.9 after global route
     - +298.0 placed (-263.0 before the stray cells were pulled back)
     - -4.4 after global route
     - none
     - not run
     - not counted
     - 178,495 placed
   * - `pass-10`_ (pass-9's inputs on 8 threads, tree pads kept one site clear)
     - clock tree (global route stopped, a repeat of pass-9's)
     - -92.3 placed (identical global placement); -134.0 after the tree
     - -11.1 placed, -10.8 after the tree
     - +298.0 placed
     - not run
     - not run
     - not run
     - not counted
     - 178,495 placed
   * - `pass-11`_ (pass-10's placement, ICGx5 gate copies and BUFx5 leaf drivers, 8 threads)
     - global route (not routed in detail, timing too far off)
     - -162.9 after the tree before repair, -120.8 after repair; -173.0 after global route (entry 0's address)
     - -7.6 after repair, -68.8 after global route
     -
     - met after 22,920 delay cells, met after global route
     - none
     - not run
     - not counted
     - not counted
   * - `pass-12`_ (RTL of 9531faa, gate enables and starts from registers, tie cells pulled back, 4 threads, 8 from the tree)
     - global route (not routed in detail at landing)
     - -82.0 placed (``decide_emptied`` to ``accept_addr``); -151.0 after the tree before repair, -93.6 after repair (``report_any``); -97.1 after global route before its repairs, -140.7 after them
     - -2.6 placed, -6.9 after repair, -23.3 after global route
     - +211.7 placed
     - met after 23,332 delay cells; -1.6 after global route
     - none
     - not run
     - 24,818.7 placed
     - 142,750 synthesised, 179,017 placed
   * - `place-9`_ (RTL of pass-12 with the wake and write-address selects moved beside the contexts, 4 threads)
     - detailed placement
     - -11.3 (a step gate copy's enable from ``start_open_select``)
     - -0.017
     -
     - not run
     - not run
     - not run
     - not counted
     - 143,009 synthesised
   * - `pass-13`_ (pass-12's placement with tree-10's macro rule, 4 threads, 8 for global route)
     - global route, stopped in its repairs for pass-14
     - -93.6 after the tree (``report_any``); -100.2 after global route before its repairs (``upper_plain_flag``)
     - -6.8 after the tree, -11.3 after global route before its repairs
     -
     - met after 24,011 delay cells
     - none
     - not run
     - not counted
     - 179,017 placed
   * - `pass-14`_ (RTL of place-9 and its placement, tree-10's macro rule, 8 threads)
     - global route
     - -11.3 placed; -139.0 after the tree before repair (a step gate copy's enable), -25.0 after repair (``u_ingress.l_bank``); -125.4 after global route before its repairs (``u_cache.b_owner_ok``), -152.9 after them (``u_ingress.u_state_1`` address)
     - -0.017 placed, -4.7 after the tree before repair, -0.29 after repair, -10.0 after global route before its repairs, -21.2 after them
     - +256.7 after repair
     - met after 23,277 delay cells; -21.6 after global route before its repairs, +7.6 after them
     - none
     - not run
     - 24,679.9 placed
     - 143,009 synthesised, 178,257 placed
   * - `pass-15`_ (RTL of f7d14a1, 8 threads)
     - global route, stopped in the changed stage's repairs
     - -7.9 placed (``u_readeng.hazard_addr`` from ``issue_pointer``); -114.2 after the tree before repair (the chase gate's enable), -18.5 after repair (``u_ingress.head_busy``); -155.1 after global route before its repairs (``u_walk.picked_owner``)
     - -0.020 placed, -2.7 after the tree before repair, -0.080 after repair, -4.6 after global route before its repairs
     - +242.8 after repair
     - met after 23,744 delay cells; -24.4 after global route before its repairs
     - none after extra iterations
     - not run
     - 24,864.1 placed
     - 143,902 synthesised, 179,524 placed
   * - `pass-16`_ (RTL of 2961dea, 4 threads to placement, 8 for the tree)
     - clock tree
     - -12.9 placed (``u_unlink.head_show`` from the ``cpl_ready`` port); -78.5 after the tree before repair (a read engine gate copy's enable), -21.7 after repair (``u_walk.report_any``)
     - -0.013 placed, -4.0 after the tree before repair, -0.18 after repair
     - +204.5 after repair
     - met after 24,238 delay cells
     - not run
     - not run
     - 24,987.5 placed
     - 143,989 synthesised, 180,409 placed
   * - `pass-17`_ (RTL of 2961dea on the 420 by 210 um outline fixed at RTL freeze, 8 threads)
     - global route, failed with 64 overflows at the notch's inner corner
     - -65.3 placed (``u_readeng.accept_addr`` from ``u_walk.decide_kept``); -63.9 after the tree and its repairs (a step gate copy's enable)
     - -0.20 placed, -0.90 after the tree
     - +262.2 placed
     - met after 23,440 delay cells and 1,891 hold buffers
     - 64 after 30 extra iterations; 35 after 45 of 60 in a second run, stopped
     - not run
     - 19,399 synthesised, 25,005.7 placed
     - 143,989 synthesised, 180,253 placed, 208,629 after the tree
   * - `pass-18`_ (RTL of 912d7ab, reads kept behind emptied blocks, half density at the notch's inner corner, 6 threads, 8 for global route and the ECO, 12 for detailed route)
     - ECO on the routed block (route stage, detailed route and ECO in ``thirteenth_pass.rst``)
     - -46.4 placed (the slot entry macros' address); -59.3 after the tree and its repairs (``u_readeng.fill_pred_valid``); -135.8 after global route before its repairs (``u_walk.miss_addr``), -149.9 after the route stage (``u_walk.miss_addr[39]``); -178.9 routed and extracted, -4.7 after the ECO's 5,020 SLVT swaps, -26.0 after its hold cells and routing (37 endpoints)
     - -0.24 placed, -1.71 after the tree, -16.5 after global route before its repairs, -22.7 after the route stage, -23.6 routed and extracted, -0.35 after the ECO
     - +252.5 placed
     - met after 23,571 delay cells and 1,582 hold buffers; -8.6 after global route before its repairs, -6.4 after the route stage's 1,544 delay cells; -26.7 FF routed and extracted (161 endpoints), 1,403 ECO delay cells on 1,208 pins, -6.1 FF after them (19 endpoints)
     - none after 12 extra iterations, none in the second routing
     - none after the router's seventh pass (51 minutes); 1,947 after the ECO's route
     - 19,613 synthesised, 25,291.4 placed
     - 146,454 synthesised, 183,027 placed, 211,955 after the tree
   * - `pass-19`_ (pass-18 built again from synthesis on 12 threads, with the ECO that routes every net again)
     - whole sign-off run: setup met, hold -6.6 FF on 23 endpoints (route stage, ECO, final and sign-off in ``thirteenth_pass.rst``)
     - -46.4 placed, -149.9 after the route stage, as pass-18; -176.4 routed and extracted, -2.3 after the ECO's first SLVT swaps, -18.9 after its route, +15.3 after its second swaps (5,496 SLVT cells)
     - -23.8 routed and extracted, 0 after the ECO
     - +252.5 placed
     - -26.7 FF routed and extracted (159 endpoints), 1,404 ECO delay cells on 1,212 pins, -6.6 FF after them (23 endpoints)
     - none
     - none after the router's seventh pass (42 minutes), none after the ECO's route (49 minutes); sign-off DRC none beyond a stock block's on 177 of 882 windows
     - 19,613 synthesised, 25,291.4 placed
     - 183,027 placed, 1,404 ECO delay cells more
   * - `route-1`_ (pass-14's route stage database: setup repair against the placement estimate, then every net routed again, 4 and 6 threads)
     - global route
     - -56.2 after the repair on the placement estimate, -181.1 on its incremental routes, -54.5 routed again (``u_ingress.l_bank``, then the owner check at -49.2)
     - -0.4, -14.9, -1.8
     -
     - +5.2 on the incremental routes, +0.4 routed again
     - not recorded
     - not run
     - not counted
     - not counted
   * - `place-10`_ (owner check against registered fields, 4 threads)
     - detailed placement
     - -107.3 (the read engine's chase gate enable, logic unchanged); owner check +263.7
     -
     -
     - not run
     - not run
     - not run
     - not counted
     - 143,335 synthesised
   * - `place-11`_ (busy bit per skid entry, 3 threads)
     - detailed placement
     - -130.4 (output ports without the tree's budgets); ``head_busy`` -28.5, ``l_bank`` +163.1
     - -0.8
     -
     - not run
     - not run
     - not run
     - not counted
     - 142,578 synthesised
   * - `tree-10`_ (macro clocks padded by their own timing, on pass-11's placement, 4 threads, 3 for global route)
     - global route, stopped in its repairs
     - -155.9 after the tree before repair, -96.1 after repair; -123.3 after global route before its repairs
     - -7.3 after repair, -18.7 after global route before its repairs
     -
     - met after 23,893 delay cells
     - none
     - not run
     - not counted
     - not counted
   * - `tree-9`_ (new tree script on pass-8's placement, tree stage and global route only, 4 threads)
     - global route
     - -221.5 before repair
     -
     -
     - -103.6 ps before repair
     - not recorded
     - not run
     -
     -
   * - `fence-1`_ (RTL of 122b541, walk unit fenced under the cache row, 3 threads)
     - detailed placement
     - -2,288.6
     - -1,223
     -
     - not run
     - not run
     - not run
     -
     -
   * - `fence-2`_ (the same, repair in global placement virtual)
     - detailed placement
     - -2,991.4
     - -6,549
     -
     - not run
     - not run
     - not run
     -
     -

.. _place-1: first_placement.rst#place-1
.. _place-2: first_placement.rst#place-2
.. _place-3: first_pass.rst#place-3
.. _place-4: first_pass.rst#place-4
.. _pass-1: first_pass.rst#pass-1
.. _place-5: first_pass.rst#place-5
.. _pass-2: second_pass.rst
.. _pass-3: third_pass.rst
.. _pass-4: fourth_pass.rst
.. _place-6: fourth_pass.rst#place-6
.. _pass-5: fifth_pass.rst
.. _place-7: fifth_pass.rst#place-7
.. _pass-6: sixth_pass.rst
.. _pass-7: seventh_pass.rst
.. _place-8: seventh_pass.rst#place-8
.. _pass-8: seventh_pass.rst#pass-8
.. _pass-9: ninth_pass.rst
.. _pass-10: ninth_pass.rst#clock-tree-and-global-route
.. _pass-11: ninth_pass.rst#clock-gates-with-a-shorter-enable-setup
.. _pass-12: tenth_pass.rst
.. _tree-10: tenth_pass.rst#macro-clocks-by-their-own-timing-tree-10
.. _pass-13: tenth_pass.rst#global-route
.. _place-9: tenth_pass.rst#wake-path-and-write-address-place-9
.. _pass-14: tenth_pass.rst#pass-14
.. _pass-15: eleventh_pass.rst#pass-15
.. _pass-16: eleventh_pass.rst#pass-16
.. _pass-17: twelfth_pass.rst#pass-17
.. _pass-18: twelfth_pass.rst#pass-18
.. _pass-19: thirteenth_pass.rst#pass-19
.. _route-1: eleventh_pass.rst#where-the-repairs-lose
.. _place-10: eleventh_pass.rst#owner-check-and-busy-lookup
.. _place-11: eleventh_pass.rst#owner-check-and-busy-lookup
.. _tree-9: eighth_pass.rst#clock-tree-from-the-pin-outward-tree-9
.. _fence-1: eighth_pass.rst#fence-for-the-walk-contexts-fence-1-fence-2
.. _fence-2: eighth_pass.rst#fence-for-the-walk-contexts-fence-1-fence-2

Function and crossing runs
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - mutants-1
     - ``signoff run --only mutants`` on the RTL and bench of the second review, 4 cores, 21 minutes
     - 19 of 30 caught (at least 26), 16 of 20 in control logic (at least 14)
   * - cross-3
     - ``signoff run --only crossings`` on the global placement of place-3, with the crossing entries of ``signoff/tme.toml``
     - passed, 7 of 7 items
   * - cov-1
     - ``signoff run --only coverage`` on the restructured RTL and the bench with the counterexample tests, 3 cores, 25 minutes
     - lines 98.7% (1,172 of 1,188), branches 98.3% (568 of 578)
   * - mutants-2
     - ``signoff run --only lock,design,bench,mutants`` on the restructured RTL and the bench with the counterexample tests, 4 cores, 71 minutes
     - 22 of 30 caught (at least 26), 16 of 20 in control logic (at least 14)
   * - mutants-3
     - ``signoff run --only lock,design,bench,mutants`` on the frozen RTL and the bench with functions as class methods, 4 cores, 19 minutes
     - 29 of 30 caught (at least 26), 16 of 20 in control logic (at least 14)
   * - cov-2
     - ``signoff run --only lock,design,bench,coverage`` on the frozen RTL and the same bench, 3 cores, 10 minutes
     - lines 99.1% (1,280 of 1,291), branches 98.7% (603 of 611)
   * - refill-1
     - ``signoff run --only lock,design,bench,mutants,coverage`` on the frozen RTL with the refill test at the end of the hazards run, 8 cores
     - the hazards run fails (an arrival is given a handle already returned), so the bench is open and the mutant and coverage checks cannot run
   * - mutants-4
     - ``signoff run --only lock,design,bench,mutants`` on the RTL with the read-ahead drop on a link behind its predecessor, and the refill test that holds the second read, 4 cores, 18 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 16 of 20 in control logic (at least 14)
   * - cov-3
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 4 cores, 10 minutes
     - lines 99.1% (1,283 of 1,294), branches 98.7% (603 of 611)
   * - mutants-5
     - ``signoff run --only lock,design,bench,mutants`` on the RTL with the registered gate enables and the completion queue's two output registers, 4 cores, 18 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 16 of 20 in control logic (at least 14), the same five survivors
   * - cov-4
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 4 cores, 10 minutes
     - lines 99.2% (1,311 of 1,322), branches 98.6% (622 of 631)
   * - mutants-6
     - ``signoff run --only lock,design,bench,mutants`` on the RTL of place-7, 4 cores, 18 minutes
     - bench passed, 16 of 16 runs; 28 of 30 caught (at least 26), 17 of 20 in control logic (at least 14), survivors 8, 27, 91, 94 and 97
   * - mutants-7
     - ``signoff run --only lock,design,bench,mutants`` on the same RTL with a test of a woken walk while the record queue is full, 2 cores
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 17 of 20 in control logic (at least 14), survivors 8, 91, 94 and 97
   * - mutants-8
     - ``signoff run --only lock,design,bench,mutants`` on the RTL of pass-5 (the held-back change reverted) with the bench of mutants-7, 6 cores, 11 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 16 of 20 in control logic (at least 14), the survivors of mutants-5
   * - cov-6
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 6 cores, 2 minutes
     - lines 99.2% (1,311 of 1,322), branches 98.6% (622 of 631)
   * - cov-5
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 4 cores, 5 minutes
     - lines 99.2% (1,334 of 1,345), branches 98.6% (630 of 639)
   * - mutants-9
     - ``signoff run --only lock,design,bench,mutants,coverage`` on the RTL of place-8 with the bench of mutants-7, 3 cores, 23 minutes
     - bench passed, 16 of 16 runs; 28 of 30 caught (at least 26), 17 of 20 in control logic (at least 14), survivors 8, 20, 91, 94 and 97; lines 99.2%, branches 98.6%
   * - mutants-10
     - ``signoff run --only lock,design,bench,mutants`` on the RTL with the second fill request register and the failed-list check of the cycle before, with the bench's rate ceilings and the three read-engine tests, 2 cores, 33 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96
   * - cov-7
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL with the append sweep that reaches the unfill, 2 cores
     - lines 99.3% (1,365 of 1,374), branches 98.8% (640 of 648)
   * - mutants-11
     - ``signoff run --only lock,design,bench,mutants`` on the same RTL with the bench of cov-7 and the cheaper quiet-point check and shorter idle waits, 2 cores, 25 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96
   * - mutants-12
     - ``signoff run --only lock,design,bench,mutants`` on the same RTL with the refill test aligned to ``aclk`` and the chase sweep, 2 cores
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96
   * - cov-8
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 2 cores
     - lines 99.3% (1,365 of 1,374), branches 98.8% (640 of 648)
   * - mutants-13
     - ``signoff run --only lock,design,bench,mutants`` on the RTL of pass-12 (gate enables and start paths from registers) with its nine assertions, 2 cores, 25 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96
   * - cov-9
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 1 core
     - lines 99.4% (1,391 of 1,400), branches 98.8% (649 of 657)
   * - mutants-14
     - ``signoff run --only lock,design,bench,mutants`` on the RTL of place-9 with its five further assertions, 2 cores, 23 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96
   * - cov-10
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 1 core
     - lines 99.4% (1,414 of 1,423), branches 98.6% (657 of 666)
   * - mutants-15
     - ``signoff run --only lock,design,bench,mutants`` on the same RTL with the two directed wake tests (a walk joining the staged row while the full stage waits for the slot port, a fill dropped at the slot port that wakes a walk), 2 cores, 24 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96; no drawn mutant falls in the wake or staging lines
   * - cov-11
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 2 cores
     - lines 99.4% (1,414 of 1,423), branches 98.8% (658 of 666); the fill dropped at the slot port with a waiting walk is now covered
   * - mutants-16
     - ``signoff run --only lock,design,bench,mutants`` on the owner check against registered fields alone (place-10's RTL), 2 cores
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96; no mutant drawn in the new logic
   * - cov-12
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL, 1 core
     - lines 99.4% (1,441 of 1,450), branches 98.7% (669 of 678)
   * - mutants-17
     - ``signoff run --only lock,design,bench,mutants`` on the busy bit per skid entry alone (place-11's RTL), 3 cores
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96; no mutant drawn in the new logic
   * - cov-13
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL, 1 core
     - lines 99.4% (1,436 of 1,445), branches 98.7% (671 of 680)
   * - mutants-18
     - ``signoff run --only lock,design,bench,mutants`` on both changes with the head register's split (2961dea) and the bench of mutants-15, 3 cores, 17 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96
   * - cov-14
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 3 cores, 6 minutes
     - lines 99.4%, branches 98.8%
   * - mutants-19
     - ``signoff run --only lock,design,bench,mutants`` on the RTL that keeps reads behind emptied blocks (912d7ab) with the bench that moves the read-ahead tests onto read tags 19, 25 and 29 and every walk context, 4 cores, 11 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 17 of 20 in control logic (at least 14), survivors 8, 90, 91 and 96
   * - mutants-20
     - ``signoff run --only lock,design,bench,mutants`` on the same RTL with the walk that waits for a free tag and must then read its own head (``own_read_without_tag``), 4 cores, 14 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96
   * - cov-15
     - ``signoff run --only lock,design,bench,coverage`` on the same RTL and bench, 4 cores
     - lines 99.4% (1,528 of 1,537), branches 98.9% (711 of 719)
   * - seeds-1
     - the seven rows of ``make rates`` on seeds 321 to 600 with the RTL of pass-19, 1,960 runs on a Verilator build, 11 at a time
     - 1,958 completed; ``fill_wait_check`` stopped seed 442 at 1 aclk and seed 368 at 10 aclk, as it stops seed 242 at 1 aclk in ``make rates``
   * - seeds-2
     - the same RTL in a scratch copy at 32 walk contexts: ``test=latency`` (all matches in the second slot) on seeds 1 to 400, and the seven rows on seeds 1 to 150, 1,450 runs
     - all completed, none stopped
   * - regress-1
     - ``make regress`` with the three stopped runs on the RTL of pass-19
     - 3 of 3 failed on ``fill_wait_check``
   * - regress-2
     - ``make regress`` with ``fill_wait_check`` restated to test the two fill grants
     - 3 of 3 passed
   * - rates-2
     - ``make rates`` on the same RTL, seeds 1 to 320, 2,240 runs
     - all completed; 1 aclk 2.056 to 2.181 (seed 242 2.085), the other rows as before
   * - seeds-3
     - the runs of seeds-1 on the same RTL
     - all 1,960 completed, seeds 368 and 442 among them
   * - grant-1
     - a scratch copy of the same RTL without ``!fill_wait`` in either fill grant, workload on seeds 1 to 20 and ``test=latency,seed=2``
     - 21 of 21 stopped on ``fill_wait_check``; with a restatement that tested ``fill_wait`` alone, the 20 workload runs passed and ``test=latency`` failed only on blocks read twice
   * - grant-2
     - a scratch copy of the same RTL with ``fill_wait`` held at 0, the same runs
     - 21 of 21 stopped on ``fill_wait_check``
   * - synth-33
     - ``make synth`` on the RTL of pass-19 and on the restated assertion, 2 cores each, 12 minutes
     - the two netlists are identical apart from the source-line attributes
   * - mutants-21
     - ``signoff run --only lock,design,bench,mutants`` on the restated assertion, 8 cores, 15 minutes
     - bench passed, 16 of 16 runs; 29 of 30 caught (at least 26), 18 of 20 in control logic (at least 14), survivors 8, 91 and 96

``fill_wait_check`` stopped 3 of 4,200 workload runs of legal traffic at 16 walk contexts (seeds-1 and ``make rates``, regress-1), and none of 1,450 at 32 (seeds-2). In each, a walk in cycle B emptied a middle block and relinked its predecessor to the staged fill, while another list's walk, there on a stale hint, was in cycle A on that predecessor. ``fill_wait`` for the next cycle was formed from the fill's old predecessor and was clear. The relink always sets ``e7_valid`` for the next cycle, and both fill grants exclude that cycle, so the fill still waited and no data was wrong. The old assertion tested ``fill_wait`` in every cycle with a fill request behind the slot in cycle B, also where a head launch or an entry macro 7 write holds the port and ``fill_wait`` decides nothing. It now tests the grants themselves: with a fill request behind that slot, neither ``fill_grant`` nor ``macro_fill`` is set. A form that tested ``fill_wait`` only in the cycles where a grant was possible passed a copy with the term taken out of the grants (grant-1), so the grants are named. The netlist is unchanged (synth-33), so pass-19's layout and sign-off run stand. The three stopped runs are kept in ``tests/cases/regressions.txt``, which ``make regress`` runs in CI. We read the other 19 assertions against the cycles in which their forms are used. Thirteen test exactly those cycles, or a form that is used in every cycle. Six test more cycles than their use. ``free_select_check`` and ``second_chance_check`` compare two combinational forms of the same registers, and in ``write_address_check`` ``decide_kept`` is loaded as the inverse of ``decide_emptied`` on the same clock, so these three are equal in every cycle. ``stage_pred_check`` and ``staged_waiter_check`` compare registers loaded from the same terms as the staged row's fields, and ``running_check`` compares a compare made a cycle early against a list that has stood since the read was staged. None of the 19 stopped any of the 7,610 runs of seeds-1, seeds-2, rates-2 and seeds-3, so none was restated. This is reasoning from the RTL and these runs, not a proof.

The RTL of pass-12 opens the step, read-row and chase gates on registered terms, and starts a walk from a registered one-hot of the start context and from flags of the list-state row (mutants-13). The bench sees little of the difference between these forms and the plain ones: of nine copies of the RTL broken by hand, one fault each, the bench alone failed only four. Each new form now has an assertion in the RTL against its plain form, for simulation only, and each copy failed the sign-off bench on its own assertion:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Assertion that fired
     - Bench runs failed
     - Bench without assertions
   * - ``running`` registered from the current state, not the next
     - ``running_check``
     - 7 of 12
     - passes
   * - second-chance window without its candidate term
     - ``second_chance_check``
     - 12 of 12
     - passes
   * - start one-hot set without the item's valid
     - ``start_select_check``
     - 12 of 12
     - passes
   * - owner-check copy without the relaunch term
     - ``check_select_check``
     - 11 of 12
     - fails 2 of 12
   * - row fold without ``step_kept`` on a consume
     - ``step_hold_check``
     - 10 of 12
     - passes
   * - read-row gates open on every decision
     - ``row_keep_check``
     - 12 of 12
     - fails 12 of 12
   * - skid read pointer that never moves
     - ``head_fields_check``
     - 12 of 12
     - passes
   * - start flags from the other bank
     - ``start_flags_check``
     - 12 of 12
     - fails 12 of 12
   * - lowest-free-row search off by one row
     - ``row_open_check``
     - 12 of 12
     - fails 12 of 12

The assertions assume that the simulator starts from zeros for the first two edges, as the bench does. From a random start, ``start_select_check`` fires at the first edge in every run, so a bench with a random power-up state would need them held off until the first reset. Survivor 91 of mutants-13 lies on a line the change touched (the row fold's ``step_kept`` term), but the mutated value is the older dirty term. Put in by hand it gives 2.081, 7, 3.024 and 7.000, so the single-list rate lands exactly on the bench's ceiling of 7.0. A tighter ceiling needs a tighter bound in the specification than one arrival every six or seven cycles, and we have not set one.

The refill test of the hazards run no longer depends on the traffic before it (mutants-12). Each of its nine rounds now starts on an ``aclk`` edge in a fixed phase, releases the held read 16 ``aclk`` cycles later and sends the match a round-dependent count of ``clk`` cycles after that edge, so round r always returns at count 21 - r. The rounds cover counts 4 to -4 around the fill guard's -1. The same counts came out with the wait before the test at 1,500 or 600 cycles and on seeds 1 to 4 alone, which start at four different ``aclk`` phases, so the run's wait is now 600 cycles. A scratch copy of the RTL without the fill guard fails the test, and so does a window moved by nine rounds.

The axi run now also reaches the read engine's ``chase_linked`` term in the pick cycle. With the read table full and eight walks joining reads, the chase's search is held for a whole host read and freed in the cycle of its predecessor's fill. The sweep runs five offsets, and a probe in a scratch copy showed that offsets 13 and 14 reach the term's use in the waiting chase, 15 its use in the pick, and 16 and 17 find the read already in the table, on seed 22 and on seeds 1 to 4. Each round checks that the chased block is read exactly once. A scratch copy without the term in ``decide_allowed`` failed at offset 15 and passed every run of the earlier bench. A copy without the term in the chase's drop failed at offsets 13 and 14. No port check shows which offset reaches the pick, so a pipeline change that moves it out of the five offsets would pass unseen.

``refresh_failed`` of the walks is still never reached, and we believe legal traffic cannot reach it. A walk takes a second refresh only on a copy of a block that is not the list's tail and was read after the response to the last write of its link word. That write gives a nonzero next pointer (only a walk that consumes in the block or empties its successor writes it, and a zero there makes the block the tail), and a response with an error marks the list failed before the read can be issued, which ends the walk with error code 1. A host reset marks the lists of every outstanding write within its acknowledge. Only a host that acknowledges a write and later returns the old link word, or software that rewrites a linked block, reaches it, and both break the interface's rules. This is an argument, not a proof, and the twelve runs count 1,256 refreshes, none of them a second one. The two lines stay uncovered.

The second fill request register moved the draw again (mutants-10). Survivors 8 and 91 are those of mutants-7 below. Survivor 96 is the unfill flop's input stuck at 0, the class of 92, 97 and 99. Before it, no run reached the unfill. The axi run now ends with an append swept over 13 offsets around the return of a held read-ahead of the list's tail, and one round reaches the unfill on every seed tried (seeds 1 to 6 and 22), so coverage now takes in its branch. Put in by hand, the mutation gives the same port traffic in every cycle of that test. The copy it leaves linked is the one that a fill one cycle earlier leaves legally, and the next walk refreshes that copy and reaches the miss state in the same cycle with the same read. With the walk's refresh also turned off, the round fails, so the unfill does guard the stale copy. Only a host that acknowledges a write and then returns the old link word would separate the two designs, and the specification gives no outcome for it. This is reasoning checked by simulation, not a proof. Survivor 20 of mutants-9 is caught.

Mutants-10 also runs the bench's new checks. A copy of the RTL whose slot macros' fill grant ignored head launches had passed every run, at 5.172 cycles per arrival, because a slot corrupted by a stray fill fails the owner check and is read again. The workload, second-slot and single-list figures now have ceilings of 2.3, 3.75 and 7.0 cycles per arrival, the single-list phase must read nothing from the host, and a walk over an uncached 20-block list must read each block once. Three directed tests at the end of the axi run reach a chased read-ahead linked while it waits with every tag in use, the accept-register term of a candidate's first hazard check, and a list marked failed beside a read-ahead request. Each check failed on a copy of the RTL changed by hand. The last one failed on the real RTL too: a mark in the walk's cycle A still started a read-ahead of the list's tail, which the RTL now refuses (the read engine compares the mark of the cycle before as well). The term of ``decide_allowed`` that fires when a chased block is linked in the chase's own search cycle is still not reached.

The RTL of place-8 added survivor 20 of mutants-9: ``pick_forward`` of the read engine loses its ``!chase_valid`` term, so a chased read-ahead's search also takes in the forward register's compare and is dropped when the forward register's block still has a read out. The walk then reads the block itself a few cycles later, so only timing shows at the ports. A test at the end of the latency run now walks three lists of 20 uncached blocks alone and again beside a read-ahead held at the host, at a fixed read latency, and fails when the walks beside the held read take more than 20 cycles longer. Put in by hand, the mutation took them from 1,480 to 1,710 cycles and failed the latency run alone of the 12 runs. The other four survivors are those of mutants-7 below. The mutant run has not been repeated with the new test.

The RTL of place-7 moved the draw. Its survivors in mutants-7, and what the bench does about them. Each was put into a scratch copy of the RTL by hand, at the point that the mutated netlist shows, and all 12 runs passed:

- 8 (clock of the read-ahead register's gate inverted): the register loads half a cycle early, and a read-ahead that meets a busy register is dropped. At the ports this only loses a read-ahead, which the specification allows, so it shows as performance alone. No test yet forces the one-cycle coincidence that would make it visible.
- 91 (``row_dirty`` set on every step that does not consume): a walk with more than one step, or one that ends with no match, writes back its own copy of the list-state row, which equals the stored row because a list has one walk at a time and configuration packets wait behind it. The only effect is an extra write that delays the list's release: a single list with matches in the second block went from 8.25 to 9.0 cycles per arrival in a scratch test. The specification gives no bound for that case. This is reasoning, not a proof.
- 94 (the entry macros' chip enable stuck on): an equivalent by inspection of the RTL, not a machine proof. Every launch reads in both designs, the macro outputs are taken only in cycle A under ``a_valid``, and the compare results are used only under ``b_valid``, so the extra reads reach no output.
- 97 (the unfill flop's input stuck at 0): the same class as 92 and 99 below, argued the same way.

Survivor 27 of mutants-6 (the level-1 valid flag of contexts 12 and 13 in the plain ready pick stuck at 1) is caught by a test at the start of the backpressure run. With the record queue full and the round-robin pointer on context 15, a walk on context 14 is woken by each of six read-ahead fills, and each block must be read exactly once. With the mutation, blocks 1 to 5 were read 8, 7, 6, 5 and 3 times.

Survivors of mutants-3, mutants-4 and mutants-5 (the same five), and what the bench does about them:

- 8 (clock of the read-ahead register's gate inverted): the register loads half a cycle early, and a read-ahead that meets a busy register is dropped. At the ports this only loses a read-ahead, which the specification allows, so it shows as performance alone. No test yet forces the one-cycle coincidence that would make it visible.
- 92 and 99 (the unfill path disabled): the refill test at the end of the hazards run reached this case on the frozen RTL, where a block read a second time was filled in the cycle after a consume's write was taken. With a gap of two cycles that test failed on the frozen RTL itself (refill-1): a read-ahead that missed its first copy's fill read the block again, and the second copy was linked with the consumed receive still in it. The read engine now drops a read-ahead when a block is linked behind its predecessor, so a second copy can only come from an append to a tail whose read-ahead is still out. In that case the unfill fired in 2 of 40 attempts of a scratch bench, and a copy of the RTL with the unfill stuck off gave the same reads and outcome, because the stale copy differs only in its zero next pointer, which the next walk refreshes in the same cycle. No test at the ports separates them while software keeps to the interface rules. This is reasoning from that bench, not a proof.
- 93 (a list-state write after every consume): performance only. Put in by hand, the single-list rate goes from 6.25 to 7.0 cycles per arrival and the workload from 2.049 to 2.097. The specification's one write every six or seven cycles allows 7.0, so no stated bound separates them.
- 96 (slot-macro chip enable stuck on): an equivalent. The extra reads fall in cycles with no launch, and their data is never used.
