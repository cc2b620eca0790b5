TME interface
=============

The TME block matches MPI arrivals against posted-receive lists that live in host memory. It takes arrival headers and configuration packets on one valid/ready stream, reads and writes list blocks over an AXI4 master, and returns one completion for every item it accepts. This note gives everything that is seen at the ports, so that a testbench can be written from it and from the specification (TME design specification).

The block has no register interface. All configuration reaches it as packets on the arrival stream, and all software-visible state is the list state that those packets set up.

Ports
-----

Arrival and completion ports are on ``clk``. AXI ports are on ``aclk``. Every handshake follows the AXI rule: a transfer happens on a rising edge where valid and ready are both high, a source never lowers valid or changes its data before the transfer, and a sink may raise or lower ready at any time.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.111 ns (900 MHz)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``aclk``
     - in
     - 1
     - Host AXI clock, 1.25 ns (800 MHz), asynchronous to ``clk``
   * - ``aresetn``
     - in
     - 1
     - Host reset, active low, asynchronous to ``aclk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - Scan mode, 0 in functional operation. Bypasses the reset bridges.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs. Bits 0 to 14 feed chains on ``clk`` and bit 15 the chain on ``aclk``, and each is timed against its chain's clock.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs (low in the RTL, driven by the chains after stitching), on the clocks of the matching inputs

.. list-table:: Arrival stream (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``arr_valid``
     - in
     - 1
     - Arrival or configuration packet valid
   * - ``arr_ready``
     - out
     - 1
     - Block can accept an item
   * - ``arr_data``
     - in
     - 128
     - Arrival header or configuration packet

.. list-table:: Completion stream (``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cpl_valid``
     - out
     - 1
     - Completion valid
   * - ``cpl_ready``
     - in
     - 1
     - Receiver can take a completion
   * - ``cpl_data``
     - out
     - 128
     - Completion

.. list-table:: AXI4 master (``aclk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - Read address handshake
   * - ``m_axi_araddr``
     - out
     - 64
     - Block address, bits 6:0 always zero
   * - ``m_axi_arid``
     - out
     - 5
     - Read tag (0 to 31)
   * - ``m_axi_arlen``, ``m_axi_arsize``, ``m_axi_arburst``
     - out
     - 8, 3, 2
     - Always 1, 6 and INCR: two beats of 64 bytes
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - Read data handshake
   * - ``m_axi_rdata``
     - in
     - 512
     - Read data. The first beat holds bytes 0 to 63 of the block.
   * - ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 5, 2, 1
     - Read tag, response and last beat
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - Write address handshake
   * - ``m_axi_awaddr``
     - out
     - 64
     - Address of a link word (block address + 120)
   * - ``m_axi_awid``
     - out
     - 5
     - Always 0
   * - ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``
     - out
     - 8, 3, 2
     - Always 0, 3 and INCR: one beat of 8 bytes
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - Write data handshake
   * - ``m_axi_wdata``
     - out
     - 512
     - The 64-bit link word repeated in all eight lanes
   * - ``m_axi_wstrb``
     - out
     - 64
     - Bytes 56 to 63 enabled
   * - ``m_axi_wlast``
     - out
     - 1
     - Always 1
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - Write response handshake
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 5, 2
     - Write ID (ignored) and response

Reads use IDs 0 to 31, and the host may return them in any order across IDs. Beats of one read return in order. Writes all use ID 0, so their responses return in issue order. A response other than OKAY (SLVERR or DECERR) on any beat of a read, or on a write, is an error. The block keeps ``m_axi_rready`` and ``m_axi_bready`` low only while its own return buffers are full, and while the host side is in reset, which lasts up to 4 ``aclk`` cycles after ``aresetn`` rises.

Host memory layout
------------------

A posted-receive list is a chain of 128-byte blocks. Addresses are byte addresses, and blocks are 128-byte aligned. A block address is carried as bits 63:7 (57 bits) wherever a packet or completion holds one.

.. list-table:: Block layout (little-endian)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 111
     - Entries 0 to 3, 28 bytes each, entry k at byte 28k
   * - 112 to 119
     - Reserved, zero
   * - 120 to 127
     - Link word

.. list-table:: Link word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:7
     - Next block address (bits 63:7 of the byte address). Zero ends the list.
   * - 6:4
     - Reserved, zero
   * - 3:0
     - Entry valid mask, bit k for entry k

.. list-table:: Entry (224 bits, bit 0 is bit 0 of the entry's first byte)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Match bits
   * - 127:64
     - Ignore mask (a one bit is not compared)
   * - 159:128
     - Source
   * - 175:160
     - Context
   * - 176
     - Any source
   * - 177
     - Any context
   * - 223:178
     - Receive handle (46 bits)

An arrival matches an entry when the entry's valid bit is set and

* ``((arrival.match ^ entry.match) & ~entry.ignore) == 0``,
* the sources are equal or the entry's any-source bit is set,
* the contexts are equal or the entry's any-context bit is set.

The first matching entry in list order wins: blocks in chain order, and entries 0 to 3 within a block. The matched entry is consumed, which clears its valid bit in the block's link word in host memory, unless the consume empties the block, which is then unlinked with its own link word left as it was.

Arrival stream format
---------------------

Every item on the arrival stream has the same first fields.

.. list-table:: Common fields of ``arr_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 127:126
     - Kind: 0 arrival, 1 list set-up, 2 append block, 3 flush
   * - 125:121
     - Ticket, returned unchanged in the item's completion
   * - 120:112
     - List number (0 to 511)

.. list-table:: Arrival header (kind 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 111:96
     - Context
   * - 95:64
     - Source
   * - 63:0
     - Match bits

.. list-table:: Configuration packet (kinds 1, 2, 3)
   :header-rows: 1

   * - Bits
     - Field
   * - 111:61
     - Reserved, zero
   * - 60:57
     - Entry valid mask of the block (set-up and append)
   * - 56:0
     - Block address, bits 63:7 (set-up and append)

The configuration packets act as follows.

* List set-up (kind 1) enables the list with the given block as its only block, head and tail. Address zero sets up an empty enabled list. It clears the list's failed flag. The block's link word must hold next address zero and the same valid mask.
* Append block (kind 2) links the given block behind the list's tail. The engine rewrites the old tail's link word in host memory. On an empty list the block becomes head and tail. The block's link word must hold next address zero and the same valid mask.
* Flush (kind 3) disables the list and forgets its blocks. The failed flag is kept.

Software writes a block completely before it passes the block in a set-up or append packet, and never writes a block while it is linked. The engine is the only writer of a linked block.

Completion format
-----------------

.. list-table:: ``cpl_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 127:126
     - Status: 0 match, 1 no match, 2 error, 3 done
   * - 125:121
     - Ticket of the item
   * - 120:112
     - List number
   * - 111:66
     - Receive handle of the matched entry (match only, else zero)
   * - 65:64
     - Match: entry index within its block. Error: error code. Else zero.
   * - 63:0
     - Match bits of the arrival (arrivals only, else zero)

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Cause
   * - 0
     - The list is not set up (after reset or flush)
   * - 1
     - The list is marked failed
   * - 2
     - A host read of one of the list's blocks returned an error response
   * - 3
     - The walk needed host data while the host side was in reset

An arrival gets match, no match or error. An arrival on a list that is marked failed gets error 1 whether or not the list is set up, and an arrival on a set-up list with no blocks gets no match. A configuration packet gets done or error (code 0 for an append to a list that is not set up, code 1 for an append to a failed list). An append to a list that is both failed and not set up gets code 0. Set-up and flush are always done.

Ordering and outcomes
---------------------

The block gives one completion for every item accepted on the arrival stream, except items dropped by a core reset.

* Items on one list (arrivals and configuration packets) take effect in the order in which they were accepted, and their completions leave in that order.
* Items on different lists are independent. Their completions may leave in any order.
* Two arrivals that can match the same entry: the earlier one accepted gets it, and the later one goes on to the next matching entry.
* A configuration packet takes effect after every earlier item on its list and before every later one. An append therefore serves arrivals accepted after it, even in the same cycle as its completion.
* A done completion is given only after the responses to every link-word write issued before it, its own included, have returned. Software may reuse the memory of an unlinked or flushed block once a later done completion on the same list has been received.
* A receive handle is returned at most once, and only while its entry is valid in host memory, unless that memory was changed by software while linked.
* A list is marked failed when a write of one of its link words returns an error, or when a host reset is taken with one of its link-word writes outstanding. From then, until the next set-up of that list, every arrival on it gets error code 1. The flag holds for every arrival accepted 2 ``aclk`` cycles plus 5 ``clk`` cycles or more after the error response, and one accepted earlier may or may not see it. An arrival that had already started its walk when the flag was set completes normally, unless its walk then needs a block from host memory, in which case it ends with error code 1. A write error that returns after a later set-up of the same list marks the newly set-up list failed. A walk that meets a tail link word that the failed write should have changed ends with error code 1.

AXI requests are ordered as follows.

* At most 32 reads are outstanding, one for each ID, and at most one for any block address.
* A read of a block is never issued while a write of that block's link word is outstanding, and a write of a block's link word is never issued while a read of that block is outstanding. A read is outstanding from the first cycle of ``m_axi_arvalid`` until its last R beat, and a write from the first cycle of ``m_axi_awvalid`` until its B response.
* Writes are issued in the order in which the engine decides them, at most 32 outstanding.

Back-pressure
-------------

``arr_ready`` may stay low for any time, and the block loses nothing while it does. ``cpl_ready`` may stay low for any time. The block then stops finishing walks once its completion queue (8 entries) is full, and it resumes without loss or reordering. ``m_axi_arready``, ``m_axi_rvalid``, ``m_axi_awready``, ``m_axi_wready`` and ``m_axi_bvalid`` may stay low for any time, and the engine waits.

Resets
------

Each clock domain has its own reset. Both resets are asynchronous inputs, and each is synchronised to its clock before it acts, in assertion as well as in release. The clocks must run while a reset is asserted.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Drops every walk, parked item, queued completion and cache content, and clears all list state (all lists not set up and not failed). ``arr_ready`` and ``cpl_valid`` are low from the first ``clk`` edge of the synchronised reset. After release, ``arr_ready`` stays low for the list-state sweep (256 cycles) and until the host side has drained its outstanding AXI transactions.
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - Resets the AXI master and both ends of every clock-crossing buffer. All AXI valid and ready outputs are low from the first ``aclk`` edge of the synchronised reset. Outstanding reads and writes are forgotten. Walks that wait for host data end with error code 3, and each list with a link-word write outstanding, or decided while the host side is in reset, is marked failed. A write whose response has been taken but not yet passed to the core side may or may not mark its list failed. Walks on cached blocks go on.
   * - both
     - 4 cycles of each clock
     - As a core reset, with nothing to drain.
   * - both, at power-up
     - 8 cycles of each clock
     - As both together. The reset handshake between the domains passes through synchronisers that no reset clears, and from an unknown power-up state it needs 8 cycles to settle.

Items accepted before the synchronised core reset asserts are dropped with everything else and get no completion. A transfer on a port whose logic is in reset never happens, because the port's valid or ready output is held low.

While the host side is in reset, a walk that needs a block from host memory ends with error code 3. A walk that needs no host data, and every configuration packet except an append that must write a link word, carries on. Such an append ends with error code 3 as well.

Timing at the ports
-------------------

Every input is sampled by a register and every output comes from a register or from a register through at most a simple gate, except the ready outputs, which are gated by the reset. Port budgets are counted from the mean clock arrival at the port registers.

.. list-table:: Port budgets (functional mode)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``arr_valid``, ``arr_data``
     - ``clk``
     - 390 ps
     -
   * - ``arr_ready``
     - ``clk``
     -
     - 560 ps
   * - ``cpl_ready``
     - ``clk``
     - 560 ps
     -
   * - ``cpl_valid``, ``cpl_data``
     - ``clk``
     -
     - 560 ps
   * - ``m_axi_*``
     - ``aclk``
     - 560 ps
     - 560 ps

Every external driver is a BUFx2_ASAP7_75t_L and every external load is 8 fF. In scan shift every port has 4 ns on each side of a 10 ns period.
