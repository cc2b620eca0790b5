TME design review
=================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was raised later against the plan and the requirements. Every finding below has the case that fails, its severity, what we changed or why we changed nothing, and the test or run that covers it. Bench runs are named by their plusargs (``test=hazards``). Findings 1 to 13 are from the first review, R1 to R5 from the second.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Arrival X on list 5 accepted at edge 0 and Y on list 5 at edge 2. Y's busy check runs before X's context holds list 5, so two walks run on one list and one receive is matched twice.
     - high
     - Busy bits per list in flops, set in the cycle after acceptance together with the context allocation, and a bypass to the item directly behind.
     - ``test=hazards``: same-list arrivals one and two cycles apart, one walk at a time, MPI order.
   * - 2
     - List 9 is idle with head slot 40 linking to slot 41. Slot 41 is refilled for list 3, and the next walk on list 9 steps into list 3's block and consumes its entry.
     - high
     - The link macro holds each slot's owning list and block address. Every cached step checks both against the walk's expectation, and a mismatch is a miss.
     - ``test=hazards``: forces replacement of an idle list's slots, then walks that list.
   * - 3
     - A fill writes the new slot's link row and its predecessor's, and a non-head unlink rewrites a row, so an arrival costs 2.0 to 2.125 port cycles instead of 1.75.
     - high
     - Next slot and next valid are flops (256 x 9). The link macro is written only by a fill.
     - ``test=workload``, ``FIGURE cycles_per_arrival`` against the goal of 2.0.
   * - 4
     - With every match in the second slot, two reads and a quarter fill per arrival give 2.25 cycles per arrival on single-port macros.
     - high
     - No fix within the required macros. The specification states the bound, which the entry macro 7 write of R1 raises to 2.5. The sustained goal is measured on the even mix over 64 lists.
     - ``test=latency`` prints ``FIGURE second_slot_cycles_per_arrival``.
   * - 5
     - Same-list arrivals are serialised by the walk, about one per five cycles, and the 64 parked rows fill in about 210 cycles. Linking behind the park tail would need a read and a write of the 64x256 macro, which has no write mask.
     - high
     - Queue links are flops. The specification states the single-list rate.
     - ``test=latency`` prints ``FIGURE single_list_cycles_per_arrival`` and fills the park store to its limit.
   * - 6
     - List 7 is H then T. A match empties T and H's link word is zeroed, but the tail still names T. A parked append then links the new block behind T and its receives are lost.
     - high
     - Each walk writes its list-state change before its list is released. Unlinking the tail moves the tail to the predecessor. The busy bit clears only after that write and after the link-word write has been accepted.
     - ``test=hazards``: empties the tail block and appends behind it in the next cycle.
   * - 7
     - Walk X on list 4 ends while its read-ahead of block 3 is outstanding. Its context goes to walk Z on list 8, which is handed list 4's block.
     - high
     - Outstanding reads belong to the read engine and record list, block address and predecessor slot. A late block is linked into the cache or dropped, and never handed to a context.
     - ``test=hazards``: long host latency, walks ending with read-ahead outstanding, contexts reused.
   * - 8
     - With 15 walks on long cached lists, round robin delays a new walk's head launch by up to 15 grants, about 22 cycles.
     - high
     - New walks' head launches win the arbiter, list-state reads win over writes, and ingress starts at most one walk every two cycles.
     - ``test=latency``, ``FIGURE hit_latency_cycles`` against the goal of 8.
   * - 9
     - About 2,400 macro inputs each need 50 ps of hold. A flop gives 27 to 58 ps at FF after derate, so up to five buffers per input appear after synthesis.
     - medium
     - Macro clock pins hang on the register tree a little early. ``WALK_CONTEXTS`` is set from the placed count.
     - First placement run, then the clock-tree run, which records the hold buffers.
   * - 10
     - Below the cache row, x 120 to 240 holds 11,520 um2 for about 13,350 um2 of macros, channels and logic.
     - medium
     - List-state macros sit in the north-east arm beside the link macro, the parked macro on the south core edge, contexts at x 160 to 240, halos 2 um.
     - Floorplan and placement run with its density picture in runs/.
   * - 11
     - A host reset alone sets a write pointer from 9 to 0 while the core's read pointer stays at 9, so the core pops entries that were never written and frees tags twice. A core reset alone can reuse a tag that is still outstanding.
     - high
     - Both ends of every crossing FIFO are reset together through a four-phase handshake, the host side drains outstanding transactions after a core reset, and ``arr_ready`` waits for the drain and the list-state sweep.
     - ``test=reset_core``, ``test=reset_host``, ``test=reset_both``.
   * - 12
     - The completion leaves before the link-word write lands. The write gets SLVERR, is lost to a host reset, or is overtaken by a later write, and the block is read back with the entry still valid.
     - high
     - One fixed write ID. The slot stays pinned until the write response. An error or a host reset with writes outstanding marks the list failed. A read of a block waits while a write of its link word is outstanding.
     - ``test=axi`` (write errors), ``test=reset_host`` (host reset with writes outstanding).
   * - 13
     - ``rst_n`` falls with ``arr_ready`` high. Through a two-stage synchroniser ``arr_ready`` clears three edges later, and arrivals taken meanwhile vanish.
     - medium
     - The reset bridges gate the handshake outputs. Assertion is synchronised too (see R4), and the interface note states that items accepted before the synchronised reset are dropped.
     - ``test=reset_core``, ``test=reset_host`` with valid asserted on every port, AXI protocol assertions in the bench.
   * - R1
     - List A, B, C is cached. B's last entry is consumed, so A's link word is rewritten in host memory, but the entry macros keep A's old link word. The next walk past A expects B, finds C, takes it as a miss, reads B from host and matches the consumed receive again. After an append to a cached tail, walks read a zero next pointer.
     - high
     - An unlink of a middle or tail block rewrites the predecessor's link word in entry macro 7 before the list is released, costing one slot-port cycle. A cached zero next pointer on a block that is not the list's tail makes the walk read the block again.
     - ``test=hazards``: middle unlink then a walk past the predecessor, and an append to a cached tail then a walk.
   * - R2
     - Walk 1 reads C as read-ahead (tag 3) and ends. Walk 2 needs C and reads it again (tag 7), which returns first, is linked and loses an entry. Tag 3 then returns with the old mask and replaces the newer copy.
     - high
     - At most one outstanding read per block. A walk that needs a block being read waits until that read is linked or dropped, and after a drop asks for the block again. A read-ahead is also dropped when its block is linked behind its predecessor before the request is searched, because that read has then left the table and the block would be read again while cached.
     - ``test=hazards``, and the bench's AXI assertion of one read per block address. The refill test of ``test=hazards`` returns the first read around the match that asks for the read-ahead.
   * - R3
     - A core reset clears list state and valid masks, but the link macro still names list L and block H in slot 0. Software sets L up again at H, and the first walk trusts slot 0 with its cleared mask and misses a posted receive.
     - high
     - A head-slot valid flag in the list-state row, cleared by reset, set-up, flush and append to an empty list, and ``slot_valid`` flops that a core reset clears and an unlink of the block clears.
     - ``test=hazards``: a head block reused after a core reset and after being emptied, then an arrival.
   * - R4
     - ``rst_n`` falls just before a ``clk`` edge. The asynchronously asserted bridge output lowers ``arr_ready`` inside the setup window of the upstream parser, and timing analysis does not see that edge.
     - high
     - The reset bridges synchronise assertion as well as release, and drive the port gates and the domain reset from the second flop.
     - ``test=sweep`` moves each reset over consecutive cycles of a transfer. Timing covers the bridge outputs as ordinary register paths.
   * - R5
     - A walk reads list L's row while an earlier link-word write of L returns an error. The error handler sets the failed flag in the row, and the walk writes back its row with the flag clear.
     - high
     - Failed flags are 512 flops outside the rows, set by write errors and host resets, cleared only by a set-up or a core reset.
     - ``test=axi``: write errors racing walks on the same list.
