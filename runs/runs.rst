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
     - detailed route, 165 violations after iteration 3, stopped
     - -480.5 placed, -642 after the tree, -659.7 after global route
     - -11.2 placed, -124 after global route
     - +205.8 placed
     - -169.1 ps after global route, not repaired
     - 0
     - 165, not finished
     - not counted
     - 168,800 placed

.. _place-1: first_placement.rst#place-1
.. _place-2: first_placement.rst#place-2
.. _place-3: first_pass.rst#place-3
.. _place-4: first_pass.rst#place-4
.. _pass-1: first_pass.rst#pass-1
.. _place-5: first_pass.rst#place-5
.. _pass-2: second_pass.rst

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
