TME integration views
=====================

TME is delivered to the NIC top level as one flat hard block, ``tme``, on an L-shaped outline of 420 by 210 um. The south-east corner of its bounding box, 140 um wide and 105 um tall, is a notch that belongs to the receive header parser. The top level receives the layout, the netlist, the extracted parasitics, a timing abstract per corner and the pin order. All of them are made from the final database by ``make handoff`` and written to ``build/handoff``, together with a manifest of their sizes and SHA-1 sums.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner and mode
     - Made by
   * - ``tme.gds``
     - Final layout with the kit's cells and macros merged
     - none
     - copy of the flow's final GDS
   * - ``tme.v``
     - Logical netlist, without fill, tap and other cells that have no signal pins
     - none
     - ``write_verilog -remove_cells``
   * - ``tme_pg.v``
     - Netlist with every cell and its supply connections
     - none
     - ``write_verilog -include_pwr_gnd``
   * - ``tme.lef``
     - Abstract with pins and obstructions
     - none
     - ``write_abstract_lef -bloat_occupied_layers``, notch opened (below)
   * - ``tme.spef``
     - Extracted parasitics of every routed net
     - all corners
     - ``extract_parasitics`` with the kit's extraction rules
   * - ``tme_func.sdc``, ``tme_shift.sdc``
     - The sign-off constraints of each mode as one flat file
     - func, shift
     - ``write_sdc`` after reading the mode's SDC
   * - ``tme_SS.lib``, ``tme_TT.lib``, ``tme_FF.lib``
     - Timing model of the block
     - one corner each, func
     - ``write_timing_model``
   * - ``tme_pins.csv``
     - Every port with its direction, edge, layer and centre
     - none
     - read from the final database

The two netlists are written from the final database. The logical netlist is the one the flow writes as its final netlist. The supply-connected netlist also holds the physical-only cells, so that it can be compared with the layout.

Abstract
--------

The abstract closes every occupied layer over the whole block. This is the usual choice for a hardened block, and the flow's own abstract step makes the same one. The block uses every layer from M1 to M9, and a top-level route over it would have to know its wiring, which the abstract does not carry. The plain output closes the notch as well, because the die is the bounding box of the L. Each of these obstructions is split into the west part (0 to 280 um) and the arm over the notch (y above 105 um), so that the top level can place and route the parser in the notch. The kit's technology LEF has no OVERLAP layer, so the outline is not drawn as an L, and the top level must allow the parser to overlap the block's bounding box.

The supply ports ``VDD`` and ``VSS`` are the block's M9 straps (38 and 39 of them, from x = 4.2 to 414.6 um), and they appear in the abstract as power and ground pins.

Pin order
---------

``tme_pins.csv`` lists the signal ports edge by edge, clockwise from the south-west corner. The ``edge`` column gives the side the pin faces, and the ``wall`` column tells the outer edges from the two walls of the notch. The supply straps follow, west to east.

.. list-table::
   :header-rows: 1

   * - Wall
     - Faces
     - Layer
     - Ports
     - Group
   * - ``west``
     - west
     - M4
     - 1,278
     - AXI master
   * - ``north``
     - north
     - M5
     - 38
     - clocks, resets and scan
   * - ``notch_top``
     - south
     - M5
     - 130
     - completions
   * - ``notch_side``
     - east
     - M4
     - 130
     - arrivals
   * - ``area``
     - top
     - M9
     - 77 straps
     - ``VDD``, ``VSS``

The outer east and south edges carry no pins.

Timing views
------------

Each Liberty view is made in an OpenROAD session of its own, in which only that corner's cell libraries are loaded. With several corners in one session, the model takes the slowest clock-to-output delay and the fastest hold check over all of them, so the fast view would carry the slow delays and hide hold at the top. The sessions load the libraries as our clock checks do, with run-time copies of the sequential libraries in which the clock gates' conditions are dropped. The parasitics come from ``tme.spef``, and the clocks are propagated, so every arc holds the block's own insertion delay.

The views are written in the func mode. Their SDC is ``tme_func.sdc`` without its ``set_driving_cell`` lines, because the model adds the driving cell's delay to every arc from an input, the clock inputs included. Port delays and loads play no part in the model.

The views have clock-to-output arcs for every output that a register drives, and scalar setup and hold checks for every input that reaches a register. The table gives the extremes over each group at the smallest load of the tables (1.44 fF), rising edges, for the pass-2 final database.

.. list-table::
   :header-rows: 1

   * - Arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``aclk`` to ``m_axi_*``, 612 outputs
     - 324.7 to 647.6
     - 242.8 to 484.1
     - 197.0 to 390.7
   * - ``clk`` to ``cpl_*``, 129 outputs
     - 479.8 to 765.5
     - 365.3 to 589.6
     - 299.4 to 490.0
   * - ``clk`` to ``arr_ready``
     - 792.5
     - 598.1
     - 487.4
   * - Setup of ``arr_*`` to ``clk``
     - -347.8 to -4.1
     - -271.1 to -20.6
     - -228.4 to -29.8
   * - Hold of ``arr_*`` to ``clk``
     - 323.0 to 384.3
     - 260.0 to 299.4
     - 220.7 to 252.5

The views carry no derate. ``write_timing_model`` sets the SDC's derates aside while it builds the model, so the aging derate and the extra derate of the typical-only macros are missing from every view. On the slowest path to ``m_axi_awvalid`` at the slow corner, the session times 628.6 ps with the derates and 568.9 ps without, and the SS view gives 568.1 ps at the smallest load. The top level must apply the block's derates itself until the views carry them.

Note that an arrival input must be held up to 384 ps after ``clk`` at the slow corner. The insertion delay of the core clock is that large, and the arrival flops sit at the end of it.

The 134 AXI outputs that are tied to a constant (``m_axi_wstrb``, the burst length, size and type, the write ID, ``m_axi_wlast``, the seven low address bits and 24 bits of ``m_axi_wdata``) have no arc.

Parasitics
----------

The kit has one set of extraction rules, so a single ``tme.spef`` serves every corner. It is the same extraction as the flow's final one, and it matches the flow's final SPEF apart from its date.

Constraints
-----------

The mode SDCs source the constraint scripts and the sign-off tool's port-budget procedures, which the top level does not have. ``tme_func.sdc`` and ``tme_shift.sdc`` are therefore written by ``write_sdc`` after the mode's SDC has been read as before the clock tree. They hold the clocks, the case analysis, the derates, the exceptions, the driving cells, the loads and the port delays. The port budgets are written against the clock edge at the port, whereas sign-off measures them from the mean clock arrival at the block's registers.

Making and checking the views
-----------------------------

``make handoff`` depends on the flow's final GDS. To make the views from another run's results without rebuilding anything, we point ``HANDOFF_RESULTS`` at its results folder::

   make -j3 handoff HANDOFF_RESULTS=<results folder>

A missing input stops make with an error. ``make handoff-check`` reads the views in a fresh session and rebuilds nothing. It checks that the abstract has every port of the pin order with its direction, that each Liberty view has every signal port and both supply pins, that each output driven by a register has a clock-to-output arc, and that each arrival input has a setup and a hold check, with values within one period.

The sessions took these times on the pass-2 final database, with one thread each.

.. list-table::
   :header-rows: 1

   * - Session
     - Views
     - Time (s)
   * - Netlists, abstract and pin order
     - ``tme.v``, ``tme_pg.v``, ``tme.lef``, ``tme_pins.csv``
     - 45
   * - Extraction
     - ``tme.spef``
     - 217
   * - Constraints, per mode
     - ``tme_func.sdc``, ``tme_shift.sdc``
     - 23 and 21
   * - Timing model, per corner (three at once)
     - ``tme_SS.lib``, ``tme_TT.lib``, ``tme_FF.lib``
     - 148, 160 and 148
   * - Check
     - all
     - 4

Known limits
------------

- The views carry none of the SDC's derates (see Timing views). At the slow corner they are about 10% fast.
- The SRAM and register-file macros have typical views only, so every corner's view holds their typical delays.
- The timing views cover the func mode only. Shift is timed at 10 ns, and the top level takes it from ``tme_shift.sdc``.
- Setup and hold are scalar, and do not depend on the input transition. Clock-to-output delays depend on the load only.
- The abstract's outline is the bounding box (see Abstract).
- ``write_sdc`` does not keep the order of some derate lines from run to run, so the SDCs' SHA-1 sums can change while their content does not.
- The pass-2 database is not signed off. Its setup and hold slacks are negative, and the views carry that layout as it is.
