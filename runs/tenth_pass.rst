Tenth pass
==========

Pass-12 carries the RTL change for the worst families of pass-8's timing sign-off run: the step, read-row and chase gates open on registered terms, a walk starts from a registered one-hot of its context and from flags of the list-state row, ``running`` is registered and the owner check has a select copy of its own (commit 9531faa). Its flow is that of pass-11 with tie cells pulled back after global placement. It ran on 4 threads to its tree and on 8 threads from there.

Placement
---------

The placement met every family that the change aimed at. The worst core clock paths are now the read engine's accept register, loaded from the walks' ``decide_emptied``, and the wake path from the read engine's staged fill into every context's flags, which earlier placements showed at -48 to -69 ps.

.. list-table::
   :header-rows: 1

   * - Family, placement parasitics, ideal clocks
     - pass-9
     - pass-12
   * - whole design, clk WNS (ps)
     - -92.3
     - -82.0
   * - whole design, clk TNS (ns)
     - -11.1
     - -2.6
   * - ``accept_addr`` from ``decide_emptied`` (4 endpoints)
     - not failing
     - -82.0
   * - wake path from ``u_readeng.stage`` (about 100 endpoints)
     - -15.6
     - -66.0 to -45.0
   * - aclk WNS (ps)
     - +298.0
     - +211.7

The block has 179,017 placed standard cells (24,818.7 um2), 522 more than pass-9. Tie cells were pulled back with the other stray cells.

Clock tree
----------

With the faster enables, gate placement holds fewer gates by their enable logic, so the tree has 21 held-back gates against 54 on pass-11's placement. The padding put in 2,443 pads at the leaf level (pass-11: 1,576) towards a target of 417.7 ps. Before its repairs the tree stage stood at -151.0 ps (``accept_addr``), and after them at -93.6 ps at ``u_walk.report_any`` (TNS -6.9 ns, pass-11 -120.8 ps and -7.6 ns), with hold met after 23,332 delay cells on 20,649 pins. The core clock spans 274.3 to 413.2 ps at the slow corner with the derates (skew 138.9 ps). The slot macros' address inputs, which set pass-9's and pass-11's worst paths, stand at -60.0 ps (entry 0) and -63.4 ps (entry 1) with placement parasitics, their clocks at 345 to 395 ps.

Macro clocks by their own timing (tree-10)
------------------------------------------

The slot macros did not end early by a fault in the padding. In the padding's own measure, pass-11's slot macros ended 38 to 52 ps below the target of 395.8 ps, which is the 20 ps by which macro pins were kept early, the registers' 10 ps margin and the pad count rounded down. The rest of the gap that pass-9's analysis showed has two causes:

- A setup check at a macro input takes the macro's early arrival against the launching flop's late one. At the slow corner the early arrival at a macro clock pin is about 21% below its late arrival, about 75 ps, and the common path near the pin gives back only about 12 ps.
- That analysis timed every clock net with the platform's default clock wire RC, four times the M6/M7 value that the flow uses. With the flow's estimate, pass-9's ready flag and entry 0 are 25 ps apart in late arrival, and 24 ps after global routing. Between the tree and global routing entry 0's address went from -134 to -189 ps in its data path, not its clock.

Macro clock pins are now padded last, from their own slacks before any repair (``flow/cts_pre.tcl``, MACRO CLOCKS). Each pin moves so that its input setup slack less 125 ps and its output setup slack less 70 ps end equal, and it stays between 38 and 14 ps below the latest register, so the macros add neither skew nor insertion. The margins are the largest losses of setup slack at the slot macros from the tree to global routing on pass-9. On pass-11's placement (4 threads, 67 minutes) the slot macros moved 19 to 40 ps later and their address inputs gained about as much:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass-11
     - tree-10
   * - setup after the tree, before repair (ps / ns)
     - -171.4 / -47.4
     - -155.9 / -47.0
   * - setup after repair (ps / ns)
     - -120.8 / -7.6
     - -96.1 / -7.3
   * - hold after repair (ps)
     - +14.3
     - +14.3
   * - address setup at entry 0 / 1 / 2 (ps)
     - -120.8 / -118.4 / -49.9
     - -96.1 / -93.4 / -18.5
   * - worst slot macro output setup (ps)
     - 54.9
     - 35.7
   * - delay cells ahead of slot macro inputs
     - 320
     - 633
   * - clk insertion / skew at SS, no derates, our own check (ps)
     - 355.7 / 80.5
     - 355.7 / 79.6
   * - clk insertion / skew at FF (ps)
     - 239.6 / 75.1
     - 239.6 / 71.1
   * - after global routing, before its repairs (ps / ns)
     - -163.9 / -22.7
     - -123.3 / -18.7
   * - after global routing, clk at SS with the derates (skew)
     - 267.0 to 424.5 (157.6)
     - 271.8 to 457.3 (185.4)

On the worst path the ready flag and the macro are now level in late arrival. The 67 ps still against it, after the common path's 12 ps, is the early and late spread, which no place of the macro's clock within the targets removes. The insertion delay is still over the specification's 350 ps at the tree stage, and after global routing the latest register came out 33 ps later than in pass-11's route, although both tree stages had the same latest register. We have not traced why. The stage's own repairs after global routing were stopped before they finished.

Across every clock pin of pass-9, global routing makes the clock 19.2 ps later than the tree stage's estimate on average (standard deviation 10.3 ps, 95th percentile 44.1 ps, worst 87.8 ps behind a held-back gate). The trunk on M6 and M7 carries 14.7 ps of the mean, because trunk nets route at 1.21 times their bounding box on average and up to twice it. Leaf nets add 0.6 ps on average. Scaling the clock wire RC moves the mean but not the spread, and the padding works on differences, so its estimate is unchanged.

Global route
------------

Pass-12's global route stage (8 threads, 1 h 32 min, 65 minutes of it the stage's repairs) ended without overflow at 2,197,455 um. Before the stage's repairs setup stood at -97.1 ps at ``u_walk.report_any`` (TNS -11.7 ns), against -163.9 ps and -22.7 ns for pass-11 at the same point, so the RTL change holds after routing and the slot macros are no longer the worst endpoints. The repairs (2,986 buffers for 1,799 slew violations, 1,561 hold delay cells on 1,556 pins) ended the stage at -140.7 ps (TNS -23.3 ns) and -1.6 ps of hold. On pass-9 and pass-11 the repairs cost 9 ps. Here the worst path is the same before and after them, the wake path from the read engine's staged fill, and it lost 43.6 ps. We have not traced whether the incremental global route after the repairs detoured its nets.

.. list-table::
   :header-rows: 1

   * - After global route, slow corner
     - pass-11
     - pass-12
   * - setup before the stage's repairs (ps / ns)
     - -163.9 / -22.7
     - -97.1 / -11.7
   * - setup after them (ps / ns)
     - -173.0 / -68.8
     - -140.7 / -23.3
   * - hold after them (ps)
     - met
     - -1.6
   * - clk with the derates (skew, ps)
     - 269.0 to 424.5 (155.5)
     - 286.7 to 440.0 (153.3)
   * - clk at the fast corner (skew, ps)
     - 160.9 to 287.2 (126.4)
     - 168.6 to 291.5 (122.9)

The worst path launches from a register of the read engine's stage at x = 100 um, whose clock comes through two relays on the tree's western branch at 501 ps (late, with the derates), and ends at ``report_any`` among the walk contexts at x = 240 um, clocked at 330 ps (early). Its data takes about 1,030 ps, 190 ps of it four buffers on the wire between the two units. A register copy of the staged fill among the walk contexts would remove both the wire and most of the clock difference. The tree-10 macro rule ran on pass-12's placement as pass-13, which ended its tree stage at -93.6 ps (TNS -6.8 ns), the same worst path as pass-12, and stood at -100.2 ps (TNS -11.3 ns) after global routing before the stage's repairs, on the wake path again. Its slot macros were padded to 4 ps below the registers' aim, with input setup at -79 ps and output setup at 165 ps or more before any repair. Its repairs were stopped for pass-14 before they finished.

Wake path and write address (place-9)
--------------------------------------

Two families failed pass-12's placement. The read engine's registered full stage sits by the fill arbiter at x = 199 um, the wake logic (finish, the waiter's select, the merge) by the read table at x = 92 um and the contexts at x = 240 um, so the wake went 200 ps of wire west and 260 ps back east. The select of the walks' record write address, from ``decide_emptied``, went 230 um east to the address registers and the address 350 um back west to the read engine's accept register.

The RTL of place-9 keeps the staged row's waiter as a one-hot register, loaded in the stage's second read cycle and followed on an own read that joins the row, so a fill's wake is the grant ANDed with that register. The decision's fresh row is a one-hot register as well, and the write address is selected by an inverted copy of ``decide_emptied``. Cell area grew by 42.5 um2 and the flops by 38. The placement (``make synth floorplan place``, 4 threads) gave:

.. list-table::
   :header-rows: 1

   * - Endpoint group, placement parasitics, ideal clocks (ps)
     - pass-12
     - place-9
   * - ``u_readeng.accept_addr``
     - -82.0
     - +85.9
   * - walk flags (``upper_plain_flag``, worst of the flags)
     - -66.0
     - +21.3
   * - ``report_any``
     - -60.9
     - +20.8
   * - ``cur_slot``
     - -49.2
     - +127.2
   * - step gate copies' enables
     - +73.9
     - -11.3
   * - ``u_ingress.l_bank``
     - +52.0
     - -5.5
   * - whole design, WNS / TNS
     - -82.0 / -2.637 ns
     - -11.3 / -0.017 ns

The wake family's own start went from -66.0 to +294.4 ps, and the flags are now limited by the walks' cycle B decision (``b_is_tail``, +15 to +33 ps). The step gate and ``l_bank`` families did not change in the RTL and fell below zero because the context array was placed lower (y = 89 to 122 um against 68 to 106 um), which we take for placement variation without proof.

Each new form has an assertion against its plain form. Each copy of the RTL broken by hand ran the sign-off bench:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Assertion that fired
     - Bench runs failed
     - Bench without assertions
   * - staged waiter loaded without the waiting flag
     - ``staged_waiter_check``
     - 11 of 12
     - fails 5 of 12
   * - join in the second read cycle not followed
     - ``staged_waiter_check``
     - 2 of 12
     - fails 2 of 12
   * - join while the stage is full not followed
     - none
     - 0 of 12
     - passes
   * - merge without the staged row's compare
     - ``wake_select_check``
     - 4 of 12
     - fails 1 of 12
   * - dropped return woken from the staged row
     - ``wake_select_check``
     - 9 of 12
     - fails 9 of 12
   * - wake kind never an error
     - ``wake_kind_check``
     - 3 of 12
     - fails 1 of 12
   * - write address select from cycle A
     - ``write_address_check``
     - 12 of 12
     - fails 12 of 12
   * - fresh row select with every free row
     - ``free_select_check``
     - 12 of 12
     - passes

No bench run reaches an own read that joins the staged row while the stage is full and waits for the slot port, so the third copy passes. The assertion would catch it. A directed test needs a fill held off the slot port by head launches or entry macro 7 writes while a walk misses on the staged block, and the bench has none yet. The bench also never wakes a waiting walk with a fill dropped at the slot port, which is the one new uncovered branch (cov-10). Place-9 has not been through the tree or routing.

Pass-14
-------

Pass-14 takes place-9's placement through the tree with the macro rule of tree-10 (8 threads, 25 minutes). The tree holds 11 held-back gates on ``clk`` against 21 on pass-12, and the enables' new slack left the setup repair little to do (225 s):

.. list-table::
   :header-rows: 1

   * - After the tree stage, slow corner
     - pass-12
     - pass-14
   * - setup before repair (ps)
     - -151.0
     - -139.0
   * - setup after repair (ps / ns)
     - -93.6 / -6.9
     - -25.0 / -0.29
   * - worst endpoint after repair
     - ``u_walk.report_any``
     - ``u_ingress.l_bank``
   * - hold after repair
     - met, 23,332 delay cells
     - met, 23,277 delay cells
   * - clk with the derates (skew, ps)
     - 274.3 to 413.2 (138.9)
     - 259.6 to 390.7 (131.1)
   * - clk at the fast corner (skew, ps)
     -
     - 156.3 to 262.0 (105.7)

The worst endpoint is one of the two families that fell below zero at place-9's placement without a change to their logic. Its path is the ingress busy lookup from the skid head register ``head_fields``: 23 cells and 1,042 ps from the register's clock pin, ten of the cells buffers (three for the register's fan-out at its start), and 37 ps of clock against it (launch at 355.6 ps late, capture at 318.3 ps early after the common path's credit). Pass-14's global route (8 threads) ended without overflow at 2,179,102 um, after 18 extra iterations against pass-12's five. Before the stage's repairs setup stood at -125.4 ps (TNS -10.0 ns) at the segment cache's owner check, ``b_owner_ok``, from the walks' select copy across the context array. That family was -96.6 ps on pass-8's routed database and the first RTL change did not fix it. Hold stood at -21.6 ps before the hold cells. The stage's repairs were stopped at landing.
