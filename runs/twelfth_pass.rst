Twelfth pass
============

The outline went back to the one fixed at RTL freeze, a 420 by 210 um die with a 140 by 105 um notch, in place of the 426 by 213 um die that had followed the RTL's area. Pass-17 took the RTL of commit 2961dea through placement and the clock tree on that outline and stopped in global routing with congestion at the notch's inner corner. Pass-18 carries the read-ahead mend and the corner relief.

Pass-17
-------

Synthesis gave 143,989 cells of 19,399 um2, so cells and macros start at 54.1% of the L (the floorplan check reads 70,706 um2 of core), 2.1 points over the 52% target and outside the check's 1.5 points. The check lists it as a miss and passed its other items. Placement on 8 threads took 33 minutes and gave 180,253 cells:

.. code-block:: text

   u_readeng.accept_addr[46]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1047.10 1112.36  -65.27 (VIOLATED)
   u_walk.g_ctx[15].u_step_icg.u_cell_clone_23/ENA (ICGx4_ASAP7_75t_L) 1036.92 1066.98  -30.06 (VIOLATED)
   u_walk.picked_owner[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1050.25 1066.34  -16.09 (VIOLATED)
   tns max -197.47

The worst path runs from ``u_walk.decide_kept`` to the read engine's copy of the unlink unit's accept address through a chain of 14 repeaters, about 520 ps of wire, so the placer put that copy far from the contexts. Only these three families fail, and pass-16 placed the same RTL at -12.9 ps on the larger die. The clock tree stage took 13 minutes. After its repairs the core clock stood at -63.9 ps (TNS -0.90 ns) at a step gate copy's enable, hold was met at both corners (+10.0 ps at the fast corner after 23,440 delay cells and 1,891 hold buffers), and the core clock reached its registers from 258.7 to 392.8 ps at the slow corner (133.1 ps of skew), with 208,629 cells.

Global routing failed:

.. code-block:: text

   Total          8812807       3342500           37.93%             5 /  5 / 64
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table:: Overflow in the congestion reports of pass-17's global routing
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
   * - Congested gcells
     - 128
     - 62
     - 50
     - 51
     - 39
     - 29
   * - Overflow
     - 169
     - 129
     - 76
     - 63
     - 44
     - 31

Every one of the last report's 33 gcells lies between x 272 and 282 um and y 102 and 128 um, within 12 um of the notch's inner corner at (280, 105). Every wire between the two arms passes that corner, and both pin rows end 5 um from it. Pass-16 routed the same RTL on the larger die after 18 extra iterations without overflow, so the two points of density decide it here.

Two changes followed. A partial placement blockage from 12 um west to 6 um east of the notch wall and from 6 um below to 26 um above the notch top holds the corner's cells to half density, and global routing may take 60 congestion iterations. Pass-17 was routed again with the 60 iterations alone, on its own placement. The overflow stayed at 32, 32 and 35 in the reports after 35, 40 and 45 extra iterations, so more iterations alone do not clear the corner, and the run was stopped.

Pass-18
-------

Pass-18 carries the read-ahead mend (commit 912d7ab) and the corner relief, on 6 threads. Its first detailed placement failed its row check on the 111 taps and end caps under the partial blockage:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (111).
   [ERROR DPL-0033] detailed placement checks failed.

Detailed placement takes every blockage as hard, so the hook ahead of the placement repair now removes the relief once global placement has spread the cells. Synthesis gave 146,454 cells of 19,613 um2 (54.4% of the L, a listed miss), and placement 183,027 cells:

.. code-block:: text

   u_cache.u_entry_0.u_macro/addr_in[1] (fakeram_256x128) 1028.00 1074.42  -46.42 (VIOLATED)
   u_walk.ls_wr_row[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1049.51 1066.23  -16.72 (VIOLATED)
   u_cache.next_slot[63][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1049.65 1055.84   -6.19 (VIOLATED)
   tns max -239.32

That is within the specification's -56 ps for placement. The read engine's accept copy that failed pass-17 by 65.3 ps is met, and the list-state write row, whose head slot now also selects the slot that a waiting walk was given, is the second family.

The clock tree stage on 6 threads ended at -59.3 ps (TNS -1.71 ns) at the read engine's ``fill_pred_valid``, a register that the fill's wait now reads in cycle A, with hold met at both corners (+13.7 ps at worst) after 23,571 delay cells and 1,582 hold buffers, and 211,955 cells. The core clock reached its registers and macros from 259.4 to 400.3 ps at the slow corner (138.0 ps of skew) and the host clock from 144.0 to 229.0 ps. Global routing with the corner relief ended without overflow after 12 extra iterations, with 2,265,728 um of wire (pass-17: 2,312,683 um and 64 overflows after 30), in 465 s on 8 threads. Before the route stage's repairs the core clock stood at:

.. code-block:: text

   u_walk.miss_addr[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1354.39 1490.17 -135.78 (VIOLATED)
   worst slack max -135.78
   tns max -16478.10
   worst slack min -8.57

The loss from -59.3 ps after the tree to -135.8 ps is the loss of the first global routing on paths across the context array that pass-15 showed, still not traced net by net. Hold missed by 8.6 ps at the fast corner on a scan input, and the core clock's insertion grew to 269.2 to 425.1 ps. The design repair then found 1,826 slew violations and put in 3,171 buffers on 1,698 nets. The setup repair against the placement estimate started at -126.3 ps and stood at -64.0 ps (``u_readeng.fill_pred_valid``) after about 530 iterations, 80 minutes into the stage, when the run was stopped at landing. No database of the stage was written, so the hold cells and the second routing of every net have not run on this outline.

Checks seen to fail
-------------------

The floorplan check now holds the frozen outline. On a copy of pass-17's placement whose die was set to 426 by 213 um it failed 7 items, the outline and the notch among them. The clock trunk check now fails on any trunk wire off M6 and M7. On a copy of pass-17's tree database with a 0.5 um M3 segment added on the ``clk`` net over the root buffer, which the earlier form counted as pin access, it failed:

.. code-block:: text

   FAIL layers/clk: 0.5 um of trunk wire off M6 and M7 in 1 segments clk M3 0.50 um at (202.76 207.50)

No routed database has been checked with the new form.

Read-ahead behind an emptied block
----------------------------------

A walk that emptied a block freed its slot, and the read engine took the freed slot as a change of the predecessor of the read behind it. The read of the successor lost its link-allowed flag, its block was dropped on return, and the next walk read it again. Three bench tests were written for this before the RTL changed, and all three failed on it: four arrivals empty an uncached head while its successor is read ahead (host latency 1 to 8 aclk), a walk empties a middle block while the read of the block behind it is out (24 rounds, one to three blocks deep), and one list of 50 uncached blocks takes 180 arrivals back to back on a host that answers in 1 aclk.

The read behind an emptied middle block now moves behind that block's predecessor, and the walk that empties the head joins the read of the new head and writes the list state with its slot. A walk that moves on to a block that is not cached joins the read behind its slot in its own cycle B, and a fill due behind the slot of the walk in cycle B waits one cycle instead of being dropped. Both Murphi models carried the old rule and were changed with the RTL; ``make model`` passes (message model 6,029,037 states in 84 s, pipeline model 5,848,802 in 91 s).

.. list-table:: Bench before and after the mend (test=hazards,seed=3, test=latency,seed=2, test=workload,seed=1)
   :header-rows: 1

   * - Case
     - RTL of 2961dea
     - RTL of 912d7ab
   * - Emptied head, reads of the new head at 3 to 8 aclk
     - 2
     - 1
   * - Emptied middle block, rounds with one read of the block behind it
     - 0 of 24
     - 24 of 24
   * - One uncached list of 50 blocks
     - 9.771 cycles per arrival, 82 reads for 45 blocks
     - 6.521 cycles per arrival, 46 reads, none twice
   * - Workload, 64 lists of 16 blocks
     - 2.062
     - 2.097
   * - Every match in the second slot
     - 3.232
     - 3.177

Over four seeds the workload went from 2.062 to 2.095 to 2.030 to 2.097 (``make rates``), so the mend moves the sustained rate by less than the spread between seeds. The second-slot case still misses its bound of 2.5 by 0.68 cycles, and we have not traced where the slot port spends them.

Two older directed tests looked for the second reads that the mend removed: ``refill_under_write`` expected a fill dropped by the guard in the match's cycle B, and ``join_beside_held_fill`` a walk's own read that found its row gone. A second read in those windows is now wrong, so both tests keep their sweeps and now require one read of the block in every round, with the return timed so that the rounds stay on the old windows. Scratch copies of the RTL with ``fill_wait`` held at 0, or with the cycle-B join turned off, failed them. Nothing at the ports shows the cycle-B join or a fill held by ``fill_wait``, so a one-cycle shift of the pipeline would fail the timing checks of these two tests rather than pass unseen.

The first mutant run on the mended RTL left survivors in the new logic: the join of one read tag (rows 19 and 25), the predecessor of a moved read in tag 29, and the head-wait wake of context 3. The tests then moved onto those tags and contexts, since every earlier test used tag 0 and context 0, and each mutation put by hand into a scratch copy failed its test. The run after them (mutants-19) caught 29 of 30 and 17 of 20 in control logic. Survivors 8, 91 and 96 are the older ones argued in ``runs.rst``, and 90 (the read engine's ``decide_load`` stuck at 1) is new. It acts only while a walk's own read waits with no free tag: the waiting walk then joins the read of whatever block the idle read-ahead register still names. A test that fills every tag, holds them at the host and frees one now requires the waiting walk to read its own head once, and mutants-20 caught 90 with it (29 of 30, 18 of 20, survivors 8, 91 and 96).
