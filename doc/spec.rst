TME design specification
========================

The TME block is the host-resident MPI tag-matching engine of the NIC. The NIC carries two such engines, one per network port. Posted-receive lists that are too long for the die live in host memory as chains of 128-byte blocks, and the engine walks them on behalf of each arriving message. It caches the head blocks of hot lists, compares four entries per cycle, consumes the first matching receive and writes the updated link word back to host memory.

The block is one flat hardened level, ``tme``, in ASAP7. The core clock ``clk`` runs at 900 MHz at the slow corner with the long-life aging derate, and the host AXI clock ``aclk`` at 800 MHz, asynchronous to it. What is seen at the ports, the block and packet formats and the match rule are given in the TME interface note. This note covers how the engine works inside.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingress
     - ``tme_ingress``
     - Takes arrivals and configuration packets, keeps a busy bit per list, parks items behind a running walk, owns list state and the failed flags, runs configuration packets, starts walks
   * - walk contexts
     - ``tme_walk``
     - ``WALK_CONTEXTS`` contexts (16) with key and pointers, and the slot arbiter
   * - segment cache
     - ``tme_cache``
     - 256 slots of one block, slot state flops, link and entry macros, fill, replacement, pinning
   * - compare array
     - ``tme_compare``
     - Four masked comparators and first-match select on one 1024-bit slot read
   * - read engine
     - ``tme_readeng``
     - Read tags, the outstanding-read table, read-ahead, fill staging from the reorder buffer
   * - unlink
     - ``tme_unlink``
     - Link-word writes and their responses, pinning release, completion queue and port
   * - host side
     - ``tme_host``
     - AXI master on ``aclk``, reorder and crossing buffer, crossing FIFOs, host reset handshake

Everything except ``tme_host`` runs on ``clk``.

Walks
-----

A walk serves one arrival on one list. It starts with the list's state row, follows the list block by block, and ends with one completion. Every step of a walk goes through the cache: a block that is not cached is read from host memory into a slot first, and the step is then taken on that slot.

A cached step is fixed at two cycles.

* Cycle A. The slot address is in the macros. The eight entry macros return the whole block (1024 bits), which goes straight to the four comparators, and the match vector is registered. The link macro returns the slot's owning list and block address, which are checked against the context's expectation and registered with the slot's next slot, next valid and valid mask from flops, and the link word from entry macro 7. Whether any valid entry matches, and whether the block has a cached successor and is not the tail, are registered as well, so that cycle B starts its decision to move on from registers.
* Cycle B. The context takes its decision. The arbiter picks one ready context, and its slot address is launched into the macros and its key into the compare key register. A walk that moves on to a cached next block and wins the arbiter in the same cycle is launched with its own key, which the compare array keeps from cycle A, so that its late decision drives only the last stage of the address and key selects. The round-robin pick drives the stage before it. It starts from flags that each context registers with its state (ready, ready without a step that waits for record room, and both again at or above the round-robin pointer), and the contexts ahead of the deciding walk are worked out in its cycle A. Head launches, entry macro 7 writes and fills are granted from registers alone, so their address is selected first.

With two or more walks in flight the arbiter fills every cycle, so the cache compares four entries per cycle.

Step check
~~~~~~~~~~

Each context holds the address that it expects in the slot: the list's head address for the first step, and the previous block's next pointer after that. Whether that block is the list's tail is worked out when the expected address is loaded, and kept with it as a flag. A step on slot ``s`` is a hit when all of the following hold:

* ``slot_valid[s]`` is set,
* the link macro's owning list equals the walk's list,
* the link macro's block address equals the expected address,
* the slot's cached next pointer is not zero, or the block is the list's tail.

The last condition catches a tail block whose link word was rewritten by an append while the block stayed cached. Appends do not search the cache for the old tail, so a cached copy can keep next pointer zero after its host copy has been linked on. A block that fails only this condition is refreshed: the walk clears ``slot_valid[s]`` and reads the block again. Any other failed condition is a miss, and the walk reads the expected block from host memory. A block that a refresh has just read, and that still has next pointer zero while it is not the list's tail, can only come from an append whose link-word write failed, so the walk ends with error code 1 instead of refreshing again. The write error marks the list failed as well.

The walk's list, expected address and tail flag come to the check from registers by the cache, loaded at the launch edge, so that cycle A compares the link macro with flops. Selecting them in cycle A with the context's one-hot register took the select across the whole context array and the fields back again.

* A head launch or a round-robin pick is loaded into ``picked_owner`` through a tree of two-way selects on the pool that the arbiter picks from: the head launch's context, or else the ready contexts at or above the pointer, or all ready ones when none is, each with or without the contexts that wait for record room. This is the form of the launched slot. The one-hot pick arrives too late to cross the array in the same cycle. The pool is formed from copies of the four ready flags, held inverted so that synthesis keeps them apart, because the tree's selects on the flags themselves pulled the round-robin pick away from the slot port and the compare key. The fields of these contexts do not change at the launch edge, because only an idle context and the context in cycle B have their field gates open.
* A walk launched again moves on at that same edge, so its fields are the ones its step writes: its list, the next block's address and whether that block is the tail. They are registered in ``again_owner`` in every cycle B, and a flop loaded with ``launch_again`` chooses between the two registers in cycle A.

A slot that was replaced or freed while its list was idle fails the owner or address check. A slot of a list that was reset or set up again fails through the head-slot valid flag in list state, and through ``slot_valid``, which a core reset clears.

Match and consume
~~~~~~~~~~~~~~~~~

On a hit the four entries are compared in cycle A. In cycle B the walk masks the match vector with the slot's valid mask and picks the lowest index. With no match the walk moves on. It ends with no match when the block is the list's tail, and otherwise takes the next step: on ``next_slot[s]`` when ``next_valid[s]`` is set, else through the read engine (Joins in cycle B).

On a match the walk clears the entry's valid bit in ``valid_mask[s]``, sends its completion and any link-word write to the unlink unit, writes its list-state row if it changed, and ends. What it writes depends on whether the block is now empty and where it lies.

.. list-table:: Consume cases (block X in slot s, predecessor P in slot p)
   :header-rows: 1

   * - Case
     - Host write
     - Entry macro 7 write
     - Slot flops
     - List state
   * - X not emptied
     - X's link word, new mask
     - none
     - ``valid_mask[s]``
     - tail mask, if X is the tail
   * - X emptied, X is the head
     - none
     - none
     - free s
     - head := X.next, head slot := ``next_slot[s]``, head valid := ``next_valid[s]``. List empty if X was the tail. While X.next is being read, the slot that its fill takes (Ending a walk).
   * - X emptied, not the head
     - P's link word: X.next and P's mask
     - row p: P's new link word
     - ``next_slot[p]`` := ``next_slot[s]``, ``next_valid[p]`` := ``next_valid[s]``, free s
     - tail := P and tail mask := P's mask, if X was the tail

Freeing a slot clears ``slot_valid``. A read of X's successor is kept when X is emptied (Read engine). The entry macro 7 write keeps the cached copy of P's link word equal to the host copy. Without it, the next walk past P would expect X, find the slot that held X's successor, and take it as a miss. It would then read X from host memory, where X's mask still shows the consumed entry as valid, and match that receive a second time.

Each host write pins its slot (X, or P) until the write's response. A pinned slot or a slot held by a walk is never replaced.

Ending a walk
~~~~~~~~~~~~~

A walk ends in this order: its completion and link-word write are accepted by the unlink unit, its list-state write (if any) is written, and only then is the context reported done to ingress. Ingress then starts the next parked item on the list, or clears the list's busy bit. The list is therefore never released while its state or its host copy is about to change.

A walk that empties the head while X.next is not cached and a read of it is out joins that read in cycle B (Joins in cycle B) and waits for it after its record has been taken. A fill gives the row the filled slot with head valid set. A drop, a read error, a host reset, a list marked failed, or no read to join leaves head valid clear. The list stays busy meanwhile, so the next walk on it launches on the filled slot.

A walk changes its list-state row when it moves the head or tail, changes the tail mask, or finds the head in a different slot than the row says (after a head miss, a refresh or a replacement). Every other walk ends without a list-state write.

The row goes to the list-state banks from a register in the walk contexts. A step that ends with a row to write loads that register in cycle B when it is free, and otherwise the context waits in its own state for its turn.

The record's write address (``wk_rec_wr_addr``) is selected by an inverted copy of the emptied flag, which is placed by the address registers by the unlink unit. The flag itself stays by the contexts with its other users, and the address runs straight to the unlink unit's accept registers and to the read engine's copy of them.

A context's step fields are written in every cycle B of its walk, whether or not the step is kept. A step that is given up for want of record room (Unlink and completions) or for a busy entry macro 7 write writes back the list-state fields that the context copied in cycle A. Its other step fields are written with their own values, because a step that ends the walk never moves on.

A walk whose list is marked failed while it runs carries on over cached blocks, which hold the engine's own copy. It takes no block from host memory from then on and starts no read-ahead: a miss, a refresh or the end of a wait for a read ends it with error code 1. The host copy of a block whose link-word write failed may be older than the cached copy, and a walk that read it again could match a consumed receive a second time.

Read engine
-----------

The read engine owns 32 read tags, which are the AXI read IDs. Each outstanding read has a row in the outstanding-read table.

.. list-table:: Outstanding-read row
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - The tag is in use
   * - list
     - 9
     - List of the block
   * - address
     - 57
     - Block address
   * - predecessor slot
     - 8
     - Slot whose next pointer names this block
   * - predecessor valid
     - 1
     - The block has a predecessor (clear for a head read)
   * - link allowed
     - 1
     - The predecessor still names this block
   * - depth
     - 3
     - 0 for a walk's own read, 1 to 4 for read-ahead
   * - waiter
     - 1 + context
     - A context waits for this block
   * - blocking
     - 1
     - The read was issued before a write of its block was accepted, so its data is dropped

A row's list, address, predecessor and depth fields are written whenever a decision waits and the row is the lowest free one, whether or not the decision allocates it, because they count only while the row is valid. The allocation depends on the walks' cycle B and comes too late for the row's clock gate. The row's flags and waiter are still written only on allocation. The predecessor fields also change while the row is valid (Joins in cycle B), so they have no clock gate.

A walk that misses asks for its expected block. The walks' request register stands among the contexts, and the read engine registers the request again before its search, so a walk's own read reaches the search two cycles after the context enters its miss state. The read engine takes one request a cycle, a walk's own read ahead of read-ahead, and searches the table for the block address, whatever the list. The search result is registered and acted on in the next cycle, together with a compare against the row allocated in the search cycle, which is registered as a one-hot row select. If a read is outstanding, the walk waits for it, and no second read of the block is issued. An own read whose block already has a waiting walk stays in the request register until that read has finished. Otherwise a free tag is taken and a read issued. A read is held back while the unlink unit holds a write of the same block's link word, queued or issued. That comparison is made in the cycle after the read is picked as the next request, and its result is registered before the request goes to the host side. A write accepted after the comparison holds the read back as well, and a write accepted in the cycle in which the read goes out marks the read blocking. A read-ahead that is held back is not issued. In the other direction, the unlink unit holds a link-word write back while a read of the same block is issued and not yet returned, and that read is marked blocking, so its data is dropped on return, head reads included. Reads and writes of one block therefore never overlap on the AXI master, and a copy read before a write is never filled.

Read-ahead chases next pointers. A walk that consumes a receive in a block and leaves valid entries in it asks for a read of the block's successor at depth 1, if the block is not the list's tail, its next pointer is not zero and its ``next_valid`` is clear. A step that consumes nothing or empties its block asks for none. The search finds a successor that already has an outstanding read, and then no read is issued. Otherwise the read is issued at depth 1 if a tag is free. When a block of depth below 4 is filled and a walk on its list is still running, its own successor is read at the next depth, so the fill of a walk's own read (depth 0) starts a chase at depth 1 as well. The walks register whether a walk on the staged block's list runs (``running``), from each context's next state and list. The staged list has stood unchanged for at least a cycle whenever a fill is requested, and the register then holds the current answer. The read engine holds one read-ahead request at a time, and a request that finds that register busy is dropped, so a successor can go unread until a walk misses on it. A walk therefore runs up to four blocks ahead. Read-ahead never takes the last four free tags. A walk's own read that still finds none, because more than four walks miss at once, waits in the request register until a tag is freed.

The table's link-allowed flag is cleared when the predecessor slot is replaced, refreshed or freed, or when its link word is rewritten by an unlink, and for every outstanding read of a list when a set-up or a flush of that list runs or the list is marked failed. A slot freed because a walk emptied its block is the exception. The successor's data does not change, so its read is kept as Joins in cycle B describes. A read-ahead request that has not reached the table yet is dropped in all these cases, an emptied predecessor included, and also when a fill links a block behind its predecessor slot. A walk copies its failed flag into the decision at the end of cycle A, so a mark in cycle A would miss its decision. The request register therefore also refuses a read-ahead of a list marked failed in the cycle before, besides one marked in the same cycle. A blocking read is never linked. A returned block is then

* linked, when its link-allowed flag is set: it is filled into a slot, and for a read with a predecessor ``next_slot`` and ``next_valid`` of that slot are set,
* dropped otherwise, head reads included. Its tag is freed with no fill.

Either way a waiting context is woken. After a link it steps onto the new slot. After a drop it asks the read engine for the block again. A late read-ahead block is never handed to a context directly, so it cannot reach a walk of another list.

The wake goes to the contexts as a one-hot select with its kind. A fill wakes the waiter of the staged row, or a walk whose own read joins that row in the cycle of the fill. The staged row's waiter is registered in the second read cycle and kept up to date while the block waits for its slot. A fill's wake is therefore formed from the fill grant and registers, and neither the grant nor the staging state, which both stand by the slot-port arbiter beside the contexts, passes through the table on its way back. A dropped return wakes from the table, because no fill is granted in that cycle.

A walk decides on a read-ahead from ``next_valid`` of its slot as read in cycle A, and the request reaches the table one cycle after cycle B at the earliest. A fill linked behind the slot in cycle A is passed to the decision, and one due in cycle B waits a cycle (Fill), so the request register sees it. A read of the block that is linked later has left the table by the time of the search, so without a further rule the block is read a second time while it is cached, which returned a receive handle twice (see Counterexamples). The request register therefore drops a read-ahead when a block is linked behind its predecessor, and a read-ahead whose block is linked in its search cycle gets its link-allowed flag clear and no tag. In the decision cycle the row is still in the table, so no check is needed there. A walk's own read keeps its flag in the same case, because the walk waits for it and steps onto the newer copy, so it costs one read. A read-ahead therefore never reads a block that is cached behind its predecessor.

A read that returns an error response is dropped, and a waiting context ends with error code 2. While the host side is in reset, no read is issued, every outstanding read is forgotten and waiting contexts end with error code 3. A block that is already staged when ``host_in_reset`` rises is still filled in that first cycle and wakes its walk, because both of its rows have left the reorder buffer. The fill request therefore comes from a register alone, a copy of the staging state kept for the slot-port arbiter, and the host reset does not reach the arbiter. A second such register drives the slot macros' enables (Slot port).

Joins in cycle B
~~~~~~~~~~~~~~~~

A walk in cycle B on slot s that goes on to a block that is not cached joins the read that is out behind s, if one is there and can still link (link-allowed set, not blocking, no waiter, not finishing in that cycle). This holds for a walk that moves on with no match, and for a walk that empties the head (Ending a walk). The walk becomes the row's waiter and waits in its wait state. Only when no row qualifies does the walk ask through the request register, one cycle later. The block could otherwise be filled between the walk's cycle A and the search, and the request would find the row gone and read the block a second time. The lowest qualifying row is joined, and a staged row's registered waiter is updated in the same cycle.

A walk that empties block X in slot s changes the reads behind s as follows.

.. list-table::
   :header-rows: 1

   * - X
     - Reads behind s
   * - in the middle, predecessor P in slot p
     - Every one takes p as its predecessor and keeps its flag. The entry macro 7 write of p in the same cycle clears only the reads that were behind p before. Fills wait for that write, which is granted ahead of them, and a moved read then sets ``next_slot[p]``.
   * - the head
     - The read that the walk joins loses its predecessor and keeps its flag. Any other read is dropped.

A staged block's predecessor fields follow its row.

Fill
~~~~

A block arrives in the reorder buffer as two beats in rows {tag, beat}. When its tag crosses to ``clk``, it is registered, and the read engine then reads both rows (two cycles) into a 1024-bit staging register. The cache writes the block into the victim slot: the eight entry macros take the block, and the link macro takes the owning list and block address. A fill takes one slot-port cycle, and a tag is freed only after both rows are read. A granted fill always writes the macros. A dropped block leaves the victim slot free. A block whose link-word write was accepted in the cycle before its fill has not been marked blocking yet, so it is linked and its slot freed again in the next cycle, before any walk can step onto it. A fill whose predecessor is the slot of the walk in cycle B waits one cycle, because that walk may free the slot, move the read or join it. The compare is made in cycle A and registered (``fill_wait``), so that the grant still comes from registers, and the slot port stays idle in that cycle; a fill moved behind that slot by a relink in cycle A is held by the relink's entry macro 7 write. A fill whose predecessor is that walk's previous slot is dropped, because the decision may relink that slot. With the read-ahead rule of the read engine, no walk writes a block's link word while a read of that block is out, so the unfill is left for an append's write of the old tail's link word while a read-ahead of the tail is out. A copy linked there would also be read again by the next walk for its zero next pointer.

Segment cache
-------------

The cache has 256 slots. Its state is in flops, so a match costs no macro cycle.

.. list-table:: Slot state
   :header-rows: 1

   * - Field
     - Storage
     - Meaning
   * - ``slot_valid``
     - 256 flops
     - The slot holds a live block
   * - ``valid_mask``
     - 256 x 4 flops
     - Entry valid bits, the authoritative copy while cached
   * - ``next_slot``, ``next_valid``
     - 256 x 9 flops
     - The slot that holds the block's successor
   * - ``pinned``
     - 256 flops
     - A link-word write of this slot is outstanding
   * - ``referenced``
     - 256 flops
     - Second-chance bit for replacement
   * - entries
     - 8 x fakeram_256x128
     - The block's 128 bytes, 16 bytes a macro, macro 7 holding bytes 112 to 127
   * - link
     - 1 x fakeram_256x128
     - Owning list (9 bits) and block address (57 bits), written only by a fill

The mask bits of the link word in entry macro 7 are not used. ``valid_mask`` is.

Replacement uses a clock hand, which searches its aligned group of 16 slots each cycle and moves to the next group when the group has no candidate. A slot is a candidate when it is not valid, or when it is valid, not pinned, not held by any context (as current or previous slot) and not referenced. Invalid slots are taken first. Passing a referenced candidate clears its bit, and every hit sets it. The next victim is computed one cycle ahead and held in a register, so a fill never waits for the search. The victim register is loaded every cycle from the holds and pins of that cycle. A context holds its current slot from the moment it is loaded with a cached head or becomes ready, so a walk launched in a cycle already holds its slot in the search of that cycle, and the slot that a deciding walk may step onto counts as held. The only walk that holds a slot without having passed a search is a new walk whose context is loaded at the end of cycle 3, and its head launch in cycle 4 takes the slot port from any fill in that cycle. The registered victim is therefore still free in the fill's grant cycle, and the fill does not check it again. A fill clears ``next_valid`` of the slot that it writes. With 256 slots, 16 contexts holding two each and 32 writes pinning one each, a victim always exists.

Slot port
~~~~~~~~~

The nine macros of a slot are one port. Each cycle the arbiter grants one of these, in this priority:

#. a new walk's head-slot launch,
#. an entry macro 7 write for an unlink,
#. a fill,
#. a continuing walk step, round robin over the ready contexts.

The first rule holds the hit latency at any load while a context is free. A fill waits at most for the launches of that cycle and for one cycle B on its predecessor, and a continuing walk for the other contexts.

The macros' enables and the fill's stage of their address select take the fill grant again, from the read engine's second fill request register, the victim register and the launch and entry macro 7 registers. The grant that updates the slot state is kept off their net, because its fan-out spans the cache, and the link macro's write enable at the end of that tree missed placement timing by 38 ps (pass-8).

Compare array
-------------

Four comparators take the 1024-bit row and the registered key. Each computes the match rule of the interface note for one entry: a 64-bit masked equality, a 32-bit source compare and a 16-bit context compare with their wildcards. The four match bits are registered at the end of cycle A, together with one bit that says whether any of them is set in the slot's ``valid_mask``. The first-match select, masked with ``valid_mask``, is in cycle B.

Unlink and completions
----------------------

The unlink unit takes one record from each ending walk and from each configuration packet: the completion, and at most one link-word write with its list and pinned slot. Walk records have priority over configuration records.

Writes go to the host side in order, at most 32 outstanding. The unit keeps the list, slot and block address of each outstanding write, in issue order, because responses return in order with the single write ID. On each response it

* unpins the slot, unless a later outstanding write has the same slot,
* on an error response, marks the write's list failed (sent to ingress).

On a host reset it marks failed the list of every outstanding write, one per cycle, unpins every slot and empties its table. It answers the read engine's question whether a write of a given block is outstanding, by comparing against all 32 rows. A row that is being written from the accept registers is compared by the read engine instead, against its own copy of the accepted block address, so that the select between the walk's and the configuration record's address stays off that path. In the other direction, the block of each accepted write is compared with the read engine's issued reads in the cycle after acceptance. A write that finds one is not sent to the host side until those reads have returned, and those reads are marked blocking and dropped. The result of the comparison is registered in the read engine and reaches the write table a cycle later, and a write request loaded in the cycle of the comparison waits for it before it is sent. Reads that are not yet issued cannot overtake the write, because the first check holds them.

Completions go through an eight-entry queue, made of two output registers and six entries behind them. The output registers take turns at the ``cpl_`` port, which the front one drives through a two-way select. A pop moves only the select and the flags, and the popped register is refilled in the next cycle, from the oldest entry or from the record taken in that cycle, while the other register is shown. The queue therefore still gives a completion in every cycle, and ``cpl_ready`` never selects data. A done completion waits in the queue until every write issued before it, its own included, has been answered. The wait is checked against the registered oldest row of the write table, so a done completion can leave one cycle after the response it waited for, and the queue takes nothing from the responses of the same cycle. Whether the next front completion waits is worked out from registered fields for both outcomes of ``cpl_ready``, which picks one at the end. The unlink unit's ready to the walks is registered and promises one place in the queue, the write table and the link store. It does not count a pop of the same cycle, so that ``cpl_ready`` reaches only the queue's own flags, and it falls a cycle early when the queue fills. A walk that finds the queue full in cycle B gives up its step and launches it again once a place is free, so that it leaves the slot port to the other walks meanwhile.

Link words of writes that have not yet gone to the host side wait in a four-entry store, and the write table keeps only list, slot, pin flag and block address. A record's write is counted in the table from the cycle in which the record is taken, and its row and link word are written from registers in the next cycle. Those accept registers take the address and link word of the walk's record and of the configuration record alike, and the record is picked after them, because the walks' valid arrives late and the registers stand far from the walks. The hazard comparison and the response handling take those registers in that cycle. A response unpins its slot two cycles later, after the search for a later write of the same slot, and a pin always wins over an unpin in the same cycle.

Ingress
-------

Ingress takes at most one new item every two cycles from its input register and restarts parked items in the cycles between. A two-entry skid buffer drives ``arr_ready`` from a register. The kind and list bits of the entry at the buffer's head are kept in a register of their own, loaded from the port or the entries together with the read pointer, so that the dispatch decision starts from flops.

Busy bits and parking
~~~~~~~~~~~~~~~~~~~~~

Ingress keeps a busy bit for each of the 512 lists in flops. An item on an idle list sets the bit in the cycle after it is accepted, and a context is allocated to the list in the same cycle. A context released by an ending walk with nothing parked can be allocated in the cycle of its release. An item on a busy list is parked: its 128 bits go to a free row of the parked-arrival macro (64 rows), and the row is linked at the tail of the park queue of the list's context. The queue links (64 x 6) and each context's queue head, tail and count are flops. A list's context is found by comparing the list with every context's list.

When a walk ends, ingress takes the next parked item of the same context in arrival order. An arrival starts a new walk on that context, and a configuration packet runs in ingress. When the queue is empty the context is freed and the busy bit cleared. An item that reaches decode in the cycle of the walk's end keeps the context instead of parking on it, so it can never be left on a context that is being freed. A restart takes a cycle in which no new item can be taken, and its park and list-state reads fall in the cycle in which the next new item is taken. A new item that can be taken is never delayed by a restart, and a restart and a new item may start walks in consecutive cycles. Because a restart's kind is known only after its park row has been read, nothing is taken two cycles after a restart, and neither a restart nor a configuration packet is taken one cycle after it. When the park macro is full, or no context is free for an idle list, ingress stops taking items.

Two items on one list accepted one or two cycles apart never start two walks, because the second sees the busy bit that the first set, or the bypass from the first when they are in consecutive pipeline stages.

The busy bit is looked up when an item enters the skid buffer, on the list bits at the port, and each entry keeps its own copy (``skid_busy``). The lookup decodes list bits 8:4 and 3:0 to one-hot and reduces the busy bits in groups of 16. At every edge the copies take the same set and clears as the busy bits, with the set winning, so each copy always equals the busy bit of its entry's list. The head's bit (``head_busy``) is selected after the edge from three registers: the port lookup, which stays by the pins, the copy of the entry that the read pointer selects, and whether the head is the entry just written. Dispatch therefore reads the busy bit through one mux from flops.

The ending walk's context (``done_ctx``) comes late from the walks. Whether the head can go and whether a restart fires are worked out for every context that may end and for no end, and ``done_ctx`` and ``done_valid`` pick the result last.

List state
~~~~~~~~~~

List state is two fakeram_256x128 banks, bank chosen by list bit 0 and row by list bits 8:1. The failed flags are 512 flops outside the rows, so that a write error can never race with a walk's read-modify-write of the row. Write errors and host resets set them. Only a set-up and a core reset clear them.

.. list-table:: List-state row
   :header-rows: 1

   * - Bits
     - Field
   * - 56:0
     - Head block address
   * - 113:57
     - Tail block address
   * - 121:114
     - Head slot
   * - 122
     - Head slot valid
   * - 123
     - Enabled
   * - 127:124
     - Tail valid mask

The head slot valid flag is cleared by a core reset, a set-up, a flush and an append to an empty list, and set only by a walk that steps onto the head block in a cached slot. The tail mask lets an append rewrite the old tail's link word without reading it.

A start takes its row from the bank that was read, through a select that fans out to every bit of the row and to every context. The flags that decide a start or a configuration packet (enabled, head slot valid, an empty list, and a head block that is also the tail) are therefore worked out on each bank's output and selected by a bank register of their own. Each start also carries a registered one-hot of its context (``start_open_select``), from which each context decodes its load and opens its gates.

Reads of list state have priority over writes. A walk's write waits for a free cycle of its bank, and the walk ends only after it. After a core reset, a sweep writes zero to all 256 rows of both banks.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Configuration packets run in ingress, in order with the walks on their list. Set-up writes the row (head and tail the block, head slot not valid, enabled, tail mask from the packet) and clears the failed flag. Flush writes zero to the row. Append reads the row. On a list that is not set up or is failed it ends with an error. On an empty list it writes head and tail as for a set-up. Otherwise it sends a write of the old tail's link word (next pointer the new block, mask the tail mask) to the unlink unit, and writes the new tail and mask. Each packet gives its completion through the unlink unit as a done completion, which waits for the writes before it.

Hit latency
~~~~~~~~~~~

A hit on an idle list, with the match in the head slot, runs as follows (edge 0 accepts the arrival into the input register, which is the arrival's port transfer unless the skid buffer holds it behind an earlier item).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - Decode, busy bit read and set, context allocated
   * - 2
     - List-state read launched
   * - 3
     - List state registered, context loaded
   * - 4
     - Arbiter grants the new walk, head slot launched
   * - 5
     - Slot read, compare, match vector registered (cycle A)
   * - 6
     - First-match select, valid bit cleared, record to unlink (cycle B)
   * - 7
     - Completion registered, ``cpl_valid`` high

That is seven cycles from acceptance to ``cpl_valid``, against the required eight. The head launch wins the arbiter, so the figure holds under load from other walks while a context is free.

Throughput
~~~~~~~~~~

Per arrival the slot port spends one cycle for each block compared, one for each entry macro 7 write, and a quarter of a fill (a block holds four entries). List state costs one read per arrival and a write only when the row changes, on two banks. The sustained workload spreads arrivals over 64 lists of 16 blocks with matches evenly in the first and second cached slot, offers the lists in one random order that repeats every round, and answers reads after 20 to 60 ``aclk`` cycles. The bench offers 3,257 arrivals (about 51 per list, and 20 per list on lists of 6 blocks, which hold no more) and takes the rate on acceptance from the 256th arrival to the last. It costs 1.5 compare cycles, 0.25 fill cycles and 0.125 entry macro 7 writes (half of the emptied blocks are second blocks, whose predecessor's link word is rewritten), 1.875 slot-port cycles per arrival against the goal of 2.0.

The goal of 2.0 is missed by up to 7.5%. Over seeds 1 to 320 the bench's workload gives 2.005 to 2.134 cycles per arrival, and we state 2.15 at most. The rate grows with list length and host latency, as ``make rates`` measures it on the same seeds. Each bound leaves at least 0.015 over the largest figure seen:

.. list-table:: Sustained rate by list length and read latency (make rates, seeds 1 to 320)
   :header-rows: 1

   * - Blocks per list
     - Read latency (aclk)
     - Cycles per arrival
   * - 6
     - 20 to 60
     - 2.09 at most (2.000 to 2.054)
   * - 16
     - 20 to 60
     - 2.15 at most (2.005 to 2.134)
   * - 22
     - 20 to 60
     - 2.17 at most (2.006 to 2.145)
   * - 50
     - 20 to 60
     - 2.17 at most (2.006 to 2.147)
   * - 16
     - 1
     - 2.20 at most (2.056 to 2.181)
   * - 16
     - 10
     - 2.18 at most (2.020 to 2.153)
   * - 16
     - 100
     - 2.45 at most (2.037 to 2.394)

Two limits follow from the single-port macros.

* With every match in the second slot, a steady state costs 2 compare cycles, a quarter of a fill and a quarter of an entry macro 7 write, 2.5 cycles per arrival. The bench's case gives 3.177 (``test=latency,seed=2``), so the design misses this bound.
* Arrivals on one list are serialised by its walk. Each needs the park queue pop, a park macro read, a list-state read and the walk itself, one every six or seven cycles. The bench gives 6.25 on a cached list and 6.521 on a list of 50 blocks that is read ahead as it is walked (``test=latency,seed=2``).

Model checking
--------------

The list and cache protocol was model-checked with Rumur, before the RTL was relied on, in two Murphi models in ``model/``. ``make model`` generates, compiles and runs both with four threads, outside CI, and writes its logs to ``build/model/``. ``make model-counterexamples`` builds each counterexample below from the same sources with one setting flipped, and fails unless each one reports its error. Both need the Debian package ``rumur``.

Message model
~~~~~~~~~~~~~

``tme_protocol.m`` treats each unit as a state machine that exchanges messages, and a message that a state does not expect is an error. It covers arrivals and set-up, append and flush packets on two lists, busy bits and parking, walks with cached steps, misses and the stale-zero refresh, read-ahead with chained depth, reads that take the host copy at any time between issue and return and come back in any order, link or drop by the link-allowed flag, replacement of any unpinned slot that no walk holds, the four consume cases with the entry macro 7 write, reads kept behind an emptied block (moved behind the predecessor, or joined by the walk that empties the head), link-word writes with in-order responses and pinning, the read-versus-write hazard, done completions that wait for earlier writes, and block reuse by software after a done completion. Software zeroes a block when it gets it back, which stands for any content it may leave.

It leaves out read and write errors, both resets and the failed flags. Set-up is sent only to a list that is not set up, and appends and arrivals only to a list that is. Referenced bits are not modelled, so any candidate may be the victim, which covers the clock hand. A walk's decision and its record to unlink are one step, and so are its list-state write and release. The pipeline model covers the cycles in between.

Pipeline model
~~~~~~~~~~~~~~

``tme_walk_pipe.m`` advances one clock cycle per rule, with the arrival, the host event and ``cpl_ready`` chosen freely each cycle. It holds the input, decode, list-state read and register stages of ingress, the busy bits, the park queues and the restart of parked items ahead of new arrivals, the list-state bank with reads ahead of writes, the two-cycle step with the values registered in cycle A, the slot-port arbiter in its stated priority with round robin over continuing steps, the victim register loaded one cycle ahead, ``slot_valid``, ``valid_mask``, ``next_slot``, ``next_valid`` and ``pinned``, the outstanding-read table with the reads kept behind an emptied block and the wait for a new head, the queue of entry macro 7 writes and the unlink unit. Both lists share one list-state bank.

It starts from fixed lists (list 0 is block 1 then block 2, list 1 is block 3) and a cold cache, and takes arrivals only, so appends, flushes, the stale-zero refresh and block reuse are left to the message model. The victim is the lowest candidate, and referenced bits are not modelled. A returned block is staged in one cycle instead of two row reads. A read-ahead searches the read table in the walk's cycle B, with no request register or search stage between, so a read of the block that is linked between the walk's cycle A and the search, which caused the refill case below, cannot arise. Errors, resets and the input skid buffer are left out.

Sizes and results
~~~~~~~~~~~~~~~~~

.. list-table:: Sizes checked
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
     - Specification
   * - lists, blocks, slots
     - 2, 3, 3
     - 2, 3, 3
     - 512, any, 256
   * - walk contexts, read tags, outstanding writes
     - 2, 2, 2
     - 2, 2, 2
     - 16, 32, 32
   * - tags kept from read-ahead, read-ahead depth
     - 1, 2
     - 1, 2
     - 4, 4
   * - entries per block
     - 2
     - 2
     - 4
   * - parked items, completion queue
     - 1, 1
     - 2, 1
     - 64, 8
   * - items in one run
     - 4 packets (3 in the progress run), arrivals unbounded
     - 5 arrivals (4 in the progress run)
     -

Block 1 holds two receives for key 0, block 2 two for key 1 and block 3 one of each. A walk can therefore skip a block that still holds receives, which the emptied-middle and emptied-tail cases need, and the lowest-index select within a block is exercised. With one receive per key in every block those two cases cannot be reached.

.. list-table:: Results (four threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - message model
     - 6,029,037
     - 22,918,725
     - 84 s
   * - message model, progress
     - 1,891,728
     - 7,287,080
     - 110 s
   * - pipeline model
     - 5,848,802
     - 24,246,627
     - 91 s
   * - pipeline model, progress
     - 857,663
     - 3,164,381
     - 72 s

Five configuration packets in the message model give 17.6 million states in 288 s without the progress proof, which leaves no room for the proof, so runs were cut to four packets. Proving progress costs about three times the search, so the progress runs are one packet or one arrival smaller.

Both models check the following.

* Ownership. A walk consumes only an entry of a block on its own list (reference list kept beside the model), and a link-word write goes only to a block on the writer's list.
* Data. A receive is consumed at most once. The valid mask and next pointer that a walk uses equal the host copy, taking outstanding writes in order. Every cached block on the path of an idle list agrees with the host in the same way. A linked fill of a block on its list equals the host copy. A slot is pinned exactly while a write with that slot is outstanding. At most one read is outstanding for a block address. A write never lands on a block that software has back.
* Order. Completions of a list leave in acceptance order, and every match is the first posted receive in list order (no match only when there is none).
* Progress. From every state a state with every item completed can be reached. The message model also fails on any state without an enabled rule other than its quiet end.
* Pipeline only. A list has at most one walk. An idle list's row in list state equals the reference list, so its write is done before release. A fill never replaces a valid slot that a walk holds, or a pinned one. No item is parked on a free context.

Faults put in by hand were caught. Without the entry macro 7 write the coherence check fails, without the done completion's wait a write lands on a block that software has back, without the stale-zero refresh a walk sees a stale next pointer, without the list-state write before release the list-state check fails, and with restarted items that never reach their list-state read the progress check fails. The counterexamples below exercise the read, fill and parking checks.

Decisions
~~~~~~~~~

The specification leaves the following open, and the models take these choices.

* A fill clears ``next_valid`` of its own slot. The message model passes either way (16.3 million states without the clear).
* The read table is searched by block address alone (see counterexample 1).
* A walk holds a slot from the moment it takes the slot as its next step, ahead of the launch, and a woken walk holds the filled slot from the fill on.
* A read-ahead that the read-versus-write hazard holds back is not issued.
* The hazard compares against every write that the unlink unit holds, queued or issued.
* After a drop the walk steps on ``next_slot`` of its previous slot when ``next_valid`` is set, and otherwise reads again.
* A head block that is emptied while it is also the tail leaves head, tail and tail mask at zero.
* The done completion of a flush is a later done completion for the blocks that it flushed. Reuse after it is safe with counterexample 2 fixed.
* A parked item takes the list-state read ahead of a new arrival's decode, and parking itself never waits for that read.
* The list is released before its entry macro 7 write is done. The pipeline model passes either way, because the write is granted within two cycles of cycle B (head launches come at most every other cycle), and the next walk on the list launches at least four cycles after release.
* A fill sees a link-allowed flag that cycle B clears in its own cycle. The pipeline model passes either way.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below is a directed test in the hazards run (``test=hazards``). The first fails the bench's check of one read per block address, the second the reference model's completion check, the third the check that every item completes, and the fourth the model's link-word write and completion checks. The first two failed on the RTL before its read engine took these rules and pass now. The fourth is reached on the RTL: the hazards run counts the head launches that found their slot refilled first, 17 of 32 on the frozen RTL, and the workload and hazards runs failed on a copy of the RTL in which a walk's slot is not held from replacement in the cycle of its head launch.

#. Two reads of one block address (message model, specification as written). List A is set up at block 1, and block 2 is appended. An arrival misses on block 1, consumes a receive and starts a read-ahead of block 2. A is flushed, and its done completion returns after the link-word write, so software has both blocks back while the read-ahead is still out. Software sets up list B at block 2. An arrival on B misses on its head, searches the read table for list B and block 2, finds nothing and issues a second read of block 2. This breaks the rule of at most one read for any block address (TME interface, Ordering and outcomes). We search the table by block address alone. The walk on B then waits for the old read, which is dropped by the fix of counterexample 2, and reads the block again.

#. A read-ahead from before a flush reaches a walk after it (message model, specification as written). List A is set up at block 2, and block 1 is appended. An arrival reads block 2 into slot s, consumes a receive and starts a read-ahead of block 1 with predecessor slot s. A is flushed and its done completion returns, so software owns blocks 1 and 2 again, and the read-ahead takes block 1's old content from host memory. Software writes block 1 with two new receives and sets A up at block 1. The next arrival on A finds no valid head slot, asks for block 1 of list A and waits for the old read. The read returns, slot s has not changed, so its link-allowed flag is still set, and the block is linked and stepped on. The walk sees the old valid mask and reports no match with two receives posted. With other timing it returns a receive handle of the block's previous use. A set-up or a flush must clear the link-allowed flag of every outstanding read of its list.

#. A parked item is lost (pipeline model, same-cycle case left open). Arrival X on list 0 matches in its head block and sends its record to unlink. Arrival Y on list 0 reaches decode in the cycle in which X's context is reported done. Decode reads the busy bit, which is still set, and parks Y on X's context. In the same cycle the context finds its park queue empty, frees itself and clears the busy bit. Y never starts and never gets a completion. The test sweeps the gap between two arrivals on one list over 0 to 10 cycles, with and without a list-state write at the first walk's end.

#. A fill replaces a slot under a walk (pipeline model, specification as written). In cycle N the arbiter launches list 1's new walk onto its head slot 1, which is valid, unpinned and held by no walk at the start of the cycle. The victim register is loaded in the same cycle from that state and names slot 1. In cycle N+1 the walk is in cycle A on slot 1, and a returned read-ahead block of list 0 is staged. No head launch or entry macro 7 write competes, so the fill is granted and writes slot 1. In cycle B the walk decides on list 1's old block and clears a bit of ``valid_mask[1]``, which now belongs to list 0's block. The RTL closes this without a second check: the victim register is loaded from the holds of the same cycle, and a walk launched in a cycle already holds its slot in that cycle's search (Segment cache). A check in the grant cycle put the pin and hold compares on the macro enables (919 ps at synthesis). The test launches a new walk onto a cached head slot that is the only candidate, with a read-ahead return timed to stage in the same cycle.

Two more results need no change. Clearing link-allowed when a predecessor's link word is rewritten by an unlink never changed a state at these sizes, because the model never reached an outstanding read whose predecessor was the rewritten slot. We keep the rule, since a larger cache may reach one. In the models, a fill that links a block behind a slot in the same cycle as a walk's cycle A on that slot is not seen by the registered ``next_valid``, so the walk reads the block a second time and the cache holds two copies, of which only the newer one is reachable. The RTL passes such a fill straight to the values registered for cycle B (``a_relinked`` in ``tme_cache``).

The refill test of the hazards run found a duplicate receive handle that neither model could reach. List L is H then X, with H in slot p and a read of X outstanding from the walk before. A walk matches in H, finds ``next_valid[p]`` clear in cycle A and asks for a read-ahead of X. The read of X is linked behind p in the cycle in which the read-ahead searches the table, and its row is gone in the decision, so X is read a second time. The next walk consumes in the first copy of X. The second copy is filled in that walk's cycle A, which neither the fill guard (cycle B) nor the unfill (the cycle after the write is taken) covers, and is linked with the consumed receive still valid, so the arrival after it matches that receive again. The read engine now drops such a read-ahead (Read engine). The test steps the first read's return over the walk's decision, with an arrival on another list that makes the read-ahead wait a cycle in its register, so that the link falls both in the wait and in the search. Any second read is then held while the next walk asks for X. Before the rule, that walk took its receive from the first copy while the read was held. A fill due in the walk's cycle B now waits a cycle instead of being dropped, so the test reaches no second read at all.

RTL assertions
--------------

Several units compute a signal in a faster form than its plain definition, to shorten placed paths. For each such form, a simulation-only assertion compares it with the plain one whenever it is used. The assertions are concurrent, clocked by ``clk``, disabled while ``core_rst`` is high and left out of synthesis by ``ifndef SYNTHESIS``. A failing one ends the bench run with an error. The bench's checks at the ports miss several faults in these forms, which the assertions catch. They rely on the simulator starting from zeros for the first two cycles, before the reset bridge has passed ``rst_n`` on.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Unit
     - Rule
   * - ``start_select_check``
     - ingress
     - ``e_open_select`` is the one-hot of ``e_ctx`` while ``e_valid``, and zero otherwise
   * - ``start_flags_check``
     - ingress
     - with ``e_valid``, the enabled, head slot valid, empty and head-is-tail flags equal those worked out on ``e_row``
   * - ``head_fields_check``
     - ingress
     - with a valid head, ``head_fields`` holds the kind and list bits of the skid entry at ``skid_read``
   * - ``head_busy_check``
     - ingress
     - with a valid head, ``head_busy`` equals the busy bit of the head's list
   * - ``dispatch_check``
     - ingress
     - ``head_go`` and ``restart_fire`` equal their forms worked out from ``takeover``, ``reuse`` and the queue flag of ``done_ctx``
   * - ``owner_flags_check``
     - walks
     - whenever a launch may come, the owner pool's copies of the four ready flags equal the flags
   * - ``launch_owner_check``
     - walks
     - at a launch that is not a walk launched again, the tree's pick of list, expected address and tail flag equals the one-hot select of them by ``other_select``
   * - ``owner_fields_check``
     - walks
     - in cycle A, ``a_list``, ``a_addr`` and ``a_at_tail`` equal the fields of the context in ``a_select``
   * - ``running_check``
     - walks
     - with ``fill_req``, ``running`` is set when a context that is neither idle nor failed is on ``running_list``
   * - ``step_hold_check``
     - walks
     - a context in cycle B whose step is not kept writes back the values that its step fields hold
   * - ``stage_pred_check``
     - read engine
     - with a stage that is not idle, the staged predecessor valid flag and slot equal those of the staged row
   * - ``fill_wait_check``
     - segment cache
     - with a fill request whose predecessor is the slot of the walk in cycle B, neither ``fill_grant`` nor the macros' own grant ``macro_fill`` is set
   * - ``row_open_check``
     - read engine
     - every allocation opens the gate of its row
   * - ``row_keep_check``
     - read engine
     - no gate of a valid row opens
   * - ``second_chance_check``
     - segment cache
     - ``window_passed`` marks the referenced candidates that lie before the window's first eligible slot
   * - ``write_address_check``
     - walks
     - in cycle B, ``wk_rec_wr_addr`` is the predecessor's address when the block empties, and the expected address otherwise
   * - ``free_select_check``
     - read engine
     - ``free_select`` is the one-hot of ``free_row``, and zero without a free row
   * - ``staged_waiter_check``
     - read engine
     - with a full stage, ``wake_staged`` is the one-hot of the staged row's waiter, and zero when the row has none
   * - ``wake_select_check``
     - read engine
     - ``wake_select`` is the one-hot of the woken context, worked out from the stage, ``finish`` and the table, and zero without a wake
   * - ``wake_kind_check``
     - read engine
     - with a wake, ``wake_kind`` is the kind worked out from the stage

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Count
     - Clock
     - Wrapper and instances
   * - slot entries
     - fakeram_256x128
     - 8
     - clk
     - ``tme_sram_256x128``: ``u_cache.u_entry_0`` to ``u_entry_7``
   * - slot links
     - fakeram_256x128
     - 1
     - clk
     - ``tme_sram_256x128``: ``u_cache.u_link``
   * - list state
     - fakeram_256x128
     - 2
     - clk
     - ``tme_sram_256x128``: ``u_ingress.u_state_0``, ``u_state_1``
   * - reorder and crossing buffer
     - fakeregfile_64x64
     - 8
     - write aclk, read clk
     - ``tme_rf_64x64``: ``u_host.u_reorder_0`` to ``u_reorder_7``
   * - parked arrivals
     - fakeram7_64x256
     - 1
     - clk
     - ``tme_sram_64x256``: ``u_ingress.u_park``

Every macro read returns its data 218 ps after the clock edge that takes the address (254 ps with the derate), and every input needs 50 ps of setup and 50 ps of hold. A read and a write never share a cycle of one single-port macro. Wrappers carry the kit macro's pins unchanged and hold the macro as ``u_macro``. Our own models of the macros, with the LEF's pins, stand in simulation.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - core
     - ``clk``
     - 1.111 ns
     - 10 ns
   * - host AXI
     - ``aclk``
     - 1.25 ns, asynchronous to ``clk``
     - 10 ns

Reset bridges
~~~~~~~~~~~~~

Each domain has a reset bridge of two flops with no reset of their own, which synchronises assertion as well as release. Its output is the domain's reset, which every other flop applies synchronously. A second chain of two flops in the bridge synchronises the same reset port, inverted so that synthesis keeps the chains apart, and gates the domain's handshake outputs (``arr_ready`` and ``cpl_valid`` on ``clk``, the AXI valid and ready outputs on ``aclk``). It drives nothing else, so its last flop is placed by those ports. Taken from the end of the reset's fan-out tree, the gate cost 400 ps of buffering on the way to ``cpl_valid`` (pass-5). An asynchronous assertion would reach the outputs and the logic behind them at an arbitrary point of the clock cycle, which timing analysis does not cover. In ``scan_mode`` the bridge is bypassed, and the domain reset and the output gates follow the reset port. The bridges stay off the scan chains.

Both chains sample the reset port on the same edges, so the outputs normally close on the first edge of the synchronised reset, as the logic behind them does. A reset edge that falls between the two first stages' sampling points puts the chains one cycle apart, in assertion or in release. Either order is safe. An output that is still open in the first cycle of the reset completes a transfer as if the reset had come a cycle later, and an item accepted then is dropped with the rest. An output that closes a cycle early holds back a transfer that the reset would drop in the next cycle. At release, the register behind each gated output has been cleared by the reset, so the order does not matter there either.

A reset pulse must be seen by both bridge flops, and every synchronous flop must then see one active edge, so each reset is at least 4 cycles of its own clock long. At power-up both resets are held together for at least 8 cycles of each clock. The four handshake synchronisers are never reset, because they must carry the handshake through either reset, so after power-up they hold unknown values until the core request, which the core reset sets, has passed through them and back. The four-state check (``make xcheck``) shows the handshake outputs known after 5 cycles and unknown after 4.

Crossings
~~~~~~~~~

Every crossing is in ``tme_host`` and goes through a wrapper.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
     - Content
   * - read requests
     - clk to aclk
     - Gray-pointer FIFO, 8 entries
     - tag and block address
   * - read done
     - aclk to clk
     - Gray-pointer FIFO, 8 entries
     - tag and error flag
   * - read data
     - aclk to clk
     - reorder buffer, qualified by the read-done FIFO
     - two 512-bit beats per tag
   * - write requests
     - clk to aclk
     - Gray-pointer FIFO, 8 entries
     - block address and link word
   * - write responses
     - aclk to clk
     - Gray-pointer FIFO, 8 entries
     - error flag
   * - reset handshake
     - both ways
     - two-flop synchronisers on request and acknowledge levels
     - see below

Pointer synchronisers are two flops (``tme_sync``). A register-file row is read on ``clk`` only after its tag has come through the read-done FIFO, so the row has been stable for at least two ``clk`` cycles.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of one domain must not tear the crossing FIFOs. Each FIFO end is reset by its domain's crossing reset, and the two crossing resets overlap through a four-phase handshake on two levels, ``core_reset_request`` (clk to aclk) and ``host_reset_request`` (aclk to clk), each answered by an acknowledge level.

Core reset alone:

#. The core domain enters reset and raises its request. Core FIFO ends hold their pointers, and no core logic pushes or pops.
#. The host side sees the request, stops issuing AXI requests, completes every outstanding transaction with ``m_axi_rready`` and ``m_axi_bready`` high and discards the data. It then resets its FIFO ends and raises its acknowledge.
#. The core side sees the acknowledge and resets its FIFO ends. When the core reset input has been released, it drops its request.
#. The host side sees the request drop, releases its FIFO ends and drops its acknowledge.
#. The core side sees the acknowledge drop and releases its FIFO ends. ``arr_ready`` may rise once this and the list-state sweep are done.

Host reset alone:

#. The host domain enters reset: its AXI outputs go low, its FIFO ends are reset and it raises its request.
#. The core side sees the request as ``host_in_reset``. Waiting walks end with error code 3, read tags are freed, the unlink unit marks failed the lists of outstanding writes, and the core FIFO ends are reset. It then raises its acknowledge. A fill of a block staged before the request may still be granted in the first cycle of ``host_in_reset`` (Read engine). It reads no crossing, so the core ends close and clear on the same edges as before and the ordering above holds.
#. When the host reset input has been released and the acknowledge is seen, the host side drops its request and releases its FIFO ends.
#. The core side sees the request drop, releases its FIFO ends and drops its acknowledge. ``host_in_reset`` falls, and reads and writes may be issued again.

Each side keeps the other side's pointer copies at zero while its own FIFO ends are in reset, and a FIFO end leaves reset only after the other end has been reset. The host side resets its FIFO ends one ``aclk`` edge after it raises its request, which gives the core side two ``aclk`` periods to see the request before any pointer can change. That holds while the ``clk`` period is below two ``aclk`` periods. The core side raises its acknowledge of a host reset no sooner than 64 ``clk`` cycles after it sees the request, which covers the unlink unit's marking of up to 32 lists. A new request waits until the previous acknowledge has fallen, so a host reset that comes at the end of a handshake can drop ``host_in_reset`` for a few cycles before raising it again. Read and write returns pass a four-entry queue in front of their FIFOs, so ``m_axi_rready`` and ``m_axi_bready`` fall only when both are full. Both resets together run both sequences at once, with nothing to drain.

Modes and test
--------------

Modes are ``func`` and ``shift``. ``shift`` holds ``scan_en`` and ``scan_mode`` at 1, and ``func`` holds both at 0. Flops are replaced by scan flops after synthesis by our own script, and the chains are stitched by location after placement, 16 chains that never mix ``clk`` and ``aclk``. Clock gates are ICG wrappers (``tme_icg``) whose test enable is ``scan_en``.

The chains of a domain are cut from vertical stripes of equal flop count, and each chain runs down the west half of its stripe and back up the east half, so that both ends lie at the top of the stripe. The floorplan places the scan pins on the north edge as one group, and the stitcher then moves each chain's ``scan_in`` and ``scan_out`` along that edge to the nearest free M5 track above its first and last flop, so that no chain end has a long wire to its pin. A synchroniser's first stage is always stitched directly ahead of its second stage, so no chain ends on one. The chains are shared between the domains in proportion to their flop counts. Each ``scan_in`` pin then gets a buffer of its own, since the flow's port buffers come before the chains. The flow's SDC holds ``scan_mode`` at 0, so no repair would touch its net, which spans the die to the four reset bypass muxes. The stitcher releases it for the placement repair that follows, and the next stage reads the SDC again.

.. list-table:: Scan chains (pass-1 placement)
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Flops per chain
   * - ``clk``
     - 23,220
     - 15 (``scan_in[0]`` to ``scan_in[14]``)
     - 1,548
   * - ``aclk``
     - 956
     - 1 (``scan_in[15]``)
     - 956

``make scan-shift`` flushes a pattern through every chain of the stitched netlist, and passed on the routed netlist of pass-2.

Floorplan
---------

The outline is an L: a 2:1 bounding box W by W/2 with its south-east corner, W/3 wide and W/4 tall, removed for the NIC's receive header parser. The die is the bounding box. The notch gets a hard placement blockage and an obstruction on every routing and cut layer, and no rows.

The outline was fixed at RTL freeze from 52% starting utilisation, counted as synthesised cell area plus macro area over the L-shaped core. The macros take 18,878 um2 (eleven 256x128 at 1,404.5 um2, eight 64x64 register files at 234.1 um2 and the 64x256 at 1,556.1 um2). For a core margin m of 2.16 um the L's core is 5W^2/12 - 3mW + 4m^2. The first synthesis gave 17,566 um2 of cells and W = 417.9 um, and W was taken as 420 um, a multiple of 6 um, so that W/3 and W/4 fall on whole microns. The die is therefore 420 by 210 um, the notch 140 by 105 um and the L's core 70,797 um2 (70,706 um2 once its edges snap to the rows and sites, as the floorplan check reads it). The RTL of this checkout synthesises to 19,613 um2 of cells (pass-18), so cells and macros start at 54.4% of the L. That misses the 52% target by more than the floorplan check's 1.5 points, and is listed as a miss. After routing, standard cells, taps and macros cover 61.7% of the L (pass-2, on the RTL before the freeze), fill and decap aside.

.. list-table:: Regions (420 by 210 um die)
   :header-rows: 1

   * - Region
     - Contents
   * - west band
     - AXI pins, the reorder buffer as two columns of four register files facing a shared channel, the crossing FIFOs
   * - cache row, north edge
     - the eight slot-entry macros as four facing pairs (MY beside R0, pins into a shared channel), abutting the north core edge
   * - north-east arm, west part
     - the slot-link macro and the two list-state macros, upright against the north core edge, pins facing the inner corner
   * - west arm under the cache row
     - walk contexts and arbiter towards the inner corner, compare array under the entry pairs, fill staging
   * - south edge of the west arm
     - ingress towards the arrival pins, the parked-arrival macro on the south core edge
   * - north-east arm, east part
     - unlink and the completion queue towards the completion pins

Macros keep their pin edges vertical (R0, MY, R180 or MX), because their pins are M4 stubs on one long edge. Halos are 2 um. Arrival pins stand on the east-facing wall of the notch (M4), completion pins on its south-facing wall (M5), AXI pins on the west edge and clocks, resets and scan on the north edge.

Signals use M2 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails, M5 straps that also strap the macros' M4 supply pins, and an M8 and M9 mesh of 2 um straps with stacked vias down to M5. Each register file draws about 4.7 mW, nearly twice a RAM's power in a third of its width, so over each one the core's M5 straps give way to seven pairs of 0.216 um straps at 1.2 um, each tied to M8 by stacks of six rows of two cuts. Three cuts across the strap give M7 vias 192 nm wide, an even multiple of the layer's width that the deck forbids, and pass-5's sign-off run found 110 of them (M7.W.3). With one 0.12 um strap a rail over each register file, pass-2's sign-off drop was 6.0% on VDD and 5.5% on VSS, all of it at the register files. With the seven pairs and stacks of four rows of three cuts, pass-5's was 1.83% on VDD and 1.69% on VSS, worst at clock leaf buffers by the register files. M6 and M7 are left for signals and the clock trunks. The macros block M1 to M4, so M6 is the only horizontal layer over the macro row, and the core grid's stacked vias from M8 to M5 are held to four rows of cuts. A stack as tall as the M8 strap would close 24 M6 tracks at every M5 crossing, and pass-1's global routing overflowed there. Each pin channel of the cache row has a soft placement blockage between the halos, so that the fill staging is placed south of the row rather than in the channels, where its wires crossed the row on M6.

Supply bumps
~~~~~~~~~~~~

The supply enters through the package's bumps, whose pads land on our M9 straps. The bumps form a square array with a pitch of 32.4 um, three strap pitches, and VDD and VSS bumps alternate as on a chessboard, so that bumps of one rail stand 45.8 um apart on the diagonal. Pads are 16 um square. Each column is centred on two straps of each rail, and each pad lands through V9 on the two straps of its own rail. The rows start half a pitch in from the die edge. A pad that does not have two straps of its rail under its whole height gets no bump, which removes the positions over the notch and along its walls and leaves 31 bumps on each rail. Sign-off reads each pad as feed points every 2 um along the centre lines of its two straps, which ``make bumps`` writes from the floorplan database.

The pitch follows from the limit of 2% static drop on each rail, 14 mV at 0.7 V. The macros draw 60 mW (4 mW for each 256x128 and 64x256 macro, 1.5 mW for each 64x64 register file), and a vectorless estimate of the logic after the tree adds about 170 mW at the typical corner, 3.3 W/mm2 over the L. M8 and M9 are thin (0.4 ohm a square), so the distance from a cell to its nearest pad counts as much as the grid below. The drop at that power, from OpenROAD's own drop analysis on a trial clock tree of the place-2 database with M8 and M9 at sign-off's resistance, was as follows. These are estimates from vectorless power.

.. list-table:: Static drop at 0.23 W, typical corner (bump study on place-2)
   :header-rows: 1

   * - Feed
     - Bumps per rail
     - VDD
     - VSS
   * - whole of M9
     - none
     - 2.5%
     -
   * - 32.4 um pitch, 16 um pads
     - 31
     - 2.9%
     - 3.1%
   * - 43.2 um pitch, 16 um pads
     - 21
     - 3.4%
     - 3.4%
   * - 54 um pitch, 20 um pads
     - 13
     - 3.9%
     -

With the whole of M9 held at the supply, the grid below it already drops 2.5%, most of it in the channels between the slot-entry macro pairs. We take 32.4 um, at which the bumps add 0.4% to that, against 0.8% at 43.2 um. At the vectorless power neither rail meets 2%, so the limit holds only if the workload draws less than about 150 mW, or once the grid in the macro channels is strengthened. The sign-off drop at the workload's power decides.

Clock plan
~~~~~~~~~~

Each clock enters on the north edge. The ``clk`` trunk runs on M6 and M7 from the pin outwards to every part of the block, where most of its 22,000 registers and the slot macros lie, and the ``aclk`` trunk on M6 and M7 down the west band to the AXI registers and the register files' write clocks. Leaf nets use M2 to M5. The macro clock pins hang on the register tree, and each is placed within the registers' spread by its own timing. The targets in each domain are 80 ps of skew and 350 ps of insertion delay.

The RTL has 129 clock gates, with 39 to 520 registers each. Built as single gates, their own subtrees made the gated registers up to 240 ps later than the free ones (pass-1). After global placement each gate is therefore copied once for every cluster of at most 24 of its registers within 45 um (width and height together), cut by halving along the longer side, so that each copy is a leaf of the register tree. The enable is checked against the copy's own clock edge, so the enable wire to a copy counts in full, about 1.6 ps for every micron once the resizer has buffered it. Each copy is therefore placed on the line from its gate towards its cluster's centre, no farther from the gate than (slack - 40 ps) / 1.6 ps per um, where the slack is the gate's enable slack with placement parasitics before copying. The clock tree covers the rest of the way. A gate with less than 40 ps keeps no copies. Placement times the enable against an ideal clock, so once the tree is built most of the 40 ps goes to the copy's own delay from clock to gated clock (35 to 45 ps for an ICGx5 at the slow corner). Placement uses ICGx4 for the copies, whose enable setup is within 3 ps of the ICGx5's. On the frozen RTL a cut by count alone gave 976 gates from 130 (pass-3), and a fifth of those copies spread over more than 60 um, so the tree split them again. With the 45 um bound, the placement of pass-6 gives 1,752 copies.

A late enable holds a gate's copies near its enable logic and far from its registers (pass-4). The gates of the write request, the list-state write and the read return therefore open on registered conditions that cover every load, and the late signal (the write request's send, ``ls_wr_ready``, ``rd_done_valid``) selects between new and old data at the registers. The list-state write register, the skid buffer entries and the completion queue take new data in every cycle in which the register or entry is free, because their contents count only while they are valid. The completion queue needs no such select, because a register that ``cpl_ready`` pops is refilled only in the next cycle. The start and step gates of a walk context open on the registered start of any item for that context while it is idle, because whether the item is an arrival comes from the park macro's read. An idle context that takes the fields of a configuration packet ignores them. Each context's fields are spread over the whole context array, bit by bit, so the copies of its step gate are too. The step gate therefore opens on registered terms alone, which are the context's one-hot start while it is idle and its one-hot in cycle B. A step that is given up writes its fields back unchanged (Ending a walk). The read engine's row gates likewise open for the lowest free row while a decision waits (Read engine).

Our own script builds the tree before the flow's tree builder runs, which is then given only the two root nets. The root buffer stays at the clock pin. Every register sits one cell below a tap: a clock gate (ICGx5) or, for free registers, a BUFx5 for each cluster of at most 24 within 60 um. The enable's setup counts in full against each copy's own clock edge, and at the slow corner ICGx5 needs 52 ps on a rising enable and 39 ps on a falling one, where ICGx8DC needs 86 and 60 ps. ICGx5 switches 10 to 15 ps later than ICGx8DC at the same load, and the whole clock carries that delay, so the enable gains less than its setup alone would suggest. BUFx5 has the output stage of ICGx5, so the two stay within 2 ps of each other from 5 to 20 fF at both corners. Both reach the 60 ps slew limit near 22 fF at the slow corner, so a free cluster or a gate copy whose estimated load exceeds 16 fF is halved until it does not, and each further part of a gate copy gets its own copy of the gate, placed beside it on the same enable. Each macro clock pin loads about 25 fF and gets a BUFx12f of its own on the register tree. Taps are capped at 40 fF, and above them the box of a clock's taps is halved across its longer side down to 60 um boxes. Each box's driver stands at the point of its box's taps nearest its parent's driver, starting from the root buffer, so the clock runs from the pin outwards without turning back and each branch is as long as its taps' distance from the pin. With the drivers in the middle of their boxes, the north of the block was reached through the die's centre, 125 um further than its distance from the pin. Groups of taps of at most 35 fF are driven by inverters at the groups' middles, and a box driver four levels down whose load exceeds 40 fF drives its children through parts of at most 40 fF. An INVx13 drives every load up to 40 fF and a BUFx24 only heavier ones, because a BUFx24 node cost 42 to 49 ps against 22 to 32 ps for an INVx13 at the same load. Branches longer than 80 um, or 50 um four levels down, get repeaters. The driver of each group of taps is a buffer or an inverter, whichever keeps the taps' clock true, so taps stay buffers. A gate whose copies are held near its enable logic drives a BUFx12f at a cluster, with a BUFx12f every 60 um on the way, and each further cluster gets a copy of the gate. Such a gate takes its clock from the group driver above the taps, so that its buffer takes the place of a tap. Once the tree stands, each box driver three levels down, then each group driver and then each leaf driver whose latest register is more than 38 ps early gets BUFx4f in front of it (up to four at the boxes and three below), towards the latest register of its clock. The tree's cells are dont_touch, and their supplies are connected before that is set, because ``global_connect`` skips dont_touch cells.

Macro clock pins are padded last, once the registers' pads are in place, from the macro's own timing before any repair. Each pin starts from the registers' aim, 10 ps below the latest register, and moves so that the worst setup slack of its inputs and that of the paths it launches, each less its margin, end equal. It stays between 38 ps and 14 ps below the latest register, so that the macros widen neither the skew nor the insertion delay. Pads are rounded to the nearest step, and a pin still more than half a step short of its aim gets one more pad, since a pad in front of a macro's BUFx12f takes about 23 ps rather than 28. A write port launches nothing and keeps the registers' aim. The margins are the largest losses of setup slack at the slot macros from the tree to global routing on pass-9, 125 ps at an input (``u_entry_2``) and 69 ps at an output (the link macro), taken as 125 and 70 ps. Their input hold slack rose by 3 to 15 ps over the same steps. Hold at the macro inputs sets no limit, because the hold repair brings every input to its margin after the tree, and a later clock gives a failing input as much setup slack as it adds to the delay that input needs. The slot macros (``u_entry_*`` and the link macro) have the worst input slack of the block, so they go to the late end of that window.

Note that a setup check at a macro input compares the macro's early arrival with the launching register's late one. At the slow corner the early arrival at a macro clock pin is about 21% below its late arrival (the derates and the timer's lighter early load), about 75 ps at 350 ps, and the common path near the pin takes back only about 12 ps. A slot macro level with the walks' ready flags in late arrival therefore still captures about 65 ps before they launch, and no place of its clock within the targets removes that.

The least insertion delay this outline allows follows from the pin's place. The farthest ``clk`` register lies 396 um from the pin, a repeated M6/M7 wire costs 36 to 40 ps per 100 um at the slow corner, the root buffer about 30 ps, the leaf driver about 40 ps, and the 5.3 pF of leaf-driver inputs need about two more stages of gain, about 90 ps. That gives about 310 to 335 ps at the slow corner without derates, so 350 ps leaves about 15 to 40 ps of margin. Early and late arrivals at one pin differ by 18 to 48 ps at the slow corner even without derates, because the timer sees less load on a tree net in the early analysis (we have not traced why), and that difference is part of the measured skew. We estimate rather than measure this bound.

Global placement's timing-driven repairs add and resize cells between its iterations, and a few of them end far from every cell that they connect to. On pass-9 an inverter between a read beat register and its reorder buffer macro, which stand 60 um apart on the west edge, was left at the east edge of the die, and 51 repair buffers stood at the west or east edge with both their neighbours 150 to 230 um away. The repair that follows would only have buffered those wires (the inverter's path took 40 buffers and 1.4 ns). Tie cells strayed as well: 21 of them stood over 100 um from the macro that they tie, one 300 um away, which after the repair switched in 483 ps. Before that repair, each standard or tie cell more than 100 um from the mean place of the pins that it connects to, on nets of at most 30 pins, is therefore moved to that mean place, the farthest first, and detailed placement legalises it.

Setup is repaired first, on the worst paths only, for at most 40 passes of the resizer. Hold is then repaired in two steps. Every register or macro input within 15 ps of failing first gets one to three HB delay cells of its own, sized from its slack at each corner, unless its setup slack could not absorb them with 30 ps to spare. A macro input loads about 5 fF, where an HB cell switches in over 100 ps at the slow corner, so a BUFx2 drives it and the HB cells go ahead of the buffer. Most such inputs are scan inputs fed straight from the previous flop of the chain under another tap. The resizer's hold repair then takes the rest. The flow's constraints keep hold from ``rst_n`` and ``aresetn`` timed, which the functional mode does not, because the shift mode times those inputs into the reset bridges' first stages at a minimum input delay of zero, and the flow repairs only its own constraints (pass-8 missed by 32.2 ps there at the slow corner). The route stage repairs slew and capacitance after global routing, aiming 20% and 10% below the limits, because on pass-5 about 500 repair buffers that met the slew limit on the global routes' estimate missed it by up to 30 ps once extracted. Setup is then repaired for at most 40 passes against the placement estimate, with the clock nets' resistance and capacitance of M6 and M7. The global routes' own parasitics do not serve there, because the router's incremental mode gives the nets that a repair adds or changes long detours, so a repair against them chased its own detours (pass-14 went from -152.9 to -229 ps in 40 passes), while on that netlist the placement estimate agreed with the global routes within about 20 ps on the failing paths. The stage then repeats the first step of the hold repair, with the global routes' parasitics, and finally routes every net again from scratch, so that the nets added or changed by the repairs get routes as good as the rest. On pass-14's database this setup repair and the second routing took the stage from -152.9 ps (TNS -21.2 ns) to -54.5 ps (TNS -1.8 ns) with hold still met. Its resizer pass is off, because with those parasitics each move re-routed the nets that it touched and took about a minute, while with placement parasitics it judged the tree by its placement estimate. What the delay cells leave there is repaired on the routed database.

After detailed routing and fill, an ECO stage repairs hold on the routed block. The block is extracted with OpenRCX in a session of its own, because extraction rewrites the wires in an order that the detailed router then reads as violations (2.6 million on a trial). Both corners read the result, since the kit's extraction rules hold one model. Every register or macro input within 15 ps of failing at either corner gets one to three HB delay cells by the rule used after the tree. Each pin is then timed again with its cells in place, and a chain that leaves it less than 30 ps of setup slack is taken out, because the cells are sized for 2 fF and a macro input of 5 fF adds to the last cell's delay. Fill is removed, the new cells are legalised with every other cell locked and a free site on each side, and the nets whose pins changed lose their wires. Global and detailed routing then run incrementally with the settings of the detailed route stage, followed by the antenna check and fill. Pin access and the router's first passes still cover the whole block, so a round takes about two hours on 4 threads and 28 GB, whatever the number of cells. ``ECO_SKIP=1`` leaves the stage out.

The trunk is every clock net whose loads are all buffers, inverters, clock gates or muxes of the tree. Its wire lies on M6 and M7 and leaves them only through the via stacks down to the pins it joins. Skew and insertion delay are measured at every register and macro clock pin at the slow, typical and fast corners, without the derates. Every pin of the tree must switch within 60 ps at each corner in both modes. At most a quarter of the standard cells, taps, fill and decap aside, may be SLVT. ``make checks`` measures all of these on the final database.

Sizes
-----

The plan estimated about 19,000 flops and 50,000 placed instances at 16 contexts. The RTL holds about 25,000 flops. The first synthesis (place-2 in the run records) gave 134,843 cells and 163,223 instances after placement, and the restructured RTL (place-4) gives 138,959 cells, 25,014 flops and 165,281 instances after placement. The frozen RTL synthesises to 139,868 cells and 25,348 flops (7,199 of them in the walk contexts, 4,388 in the segment cache, 4,385 in the read engine, 4,126 in the unlink unit, 2,541 in ingress, 2,471 on the host side and 229 in the compare array). The flop counts below are from synthesis of each unit alone.

.. list-table:: Flops at 16 contexts
   :header-rows: 1

   * - Unit
     - Flops
     - Main items
   * - walk contexts
     - 6,444
     - key 112, list and ticket 14, four block addresses of 57, slots and state, per context
   * - segment cache
     - 4,388
     - valid, mask, next slot, pinned and referenced for 256 slots, cycle-A result registers with the four handles
   * - read engine
     - 4,090
     - read table (32 rows), fill staging (1024)
   * - unlink
     - 3,959
     - write table (32 x 75), completion queue (8 x 135), unsent link words
   * - ingress
     - 2,508
     - busy bits and failed flags (1,024), skid buffer, park links and queue pointers
   * - host side
     - 2,506
     - FIFO storage (1,520), read beat staging (520), AXI channel registers

Each context costs about 1,700 cells, so ``WALK_CONTEXTS`` alone cannot bring the block to 50,000 placed instances: a generic mapping gives 110,304 cells at 16 contexts and 88,547 at 8. At 8 contexts the sustained workload fell to 2.706 cycles per arrival, because fewer walks hide less host latency. We keep 16.
