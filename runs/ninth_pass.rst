Ninth pass
==========

Pass-9 carries the second fill request register, the failed-list fix of the read engine, the tree built outward from the clock pin (tree-9), BUFx2 ends on hold delay cells at macro inputs and the route stage's slew margin. It ran on 4 threads. A build of the same inputs on 8 threads (pass-10, below) wrote a global placement identical to pass-9's byte for byte, so the global placement does not depend on the thread count, and the placement figures of the two are the same.

Stray cells after global placement
----------------------------------

The first placement of pass-9 failed ``aclk`` by 263.0 ps. The path ran from ``u_host.read_beat_data[261]`` at (3.7, 157.1) um to its reorder buffer macro ``u_reorder_4``, whose pins lie 60 um away on the same west edge, through about 40 long-wire buffers and 1.4 ns. The global placement database shows why. The register's inverted output drives one inverter, ``_172066_``, and the inverter drives a BUFx5 at (73.9, 98.2) that feeds the macro. Global placement left the inverter at (422.4, 100.4), the east edge of the die. The resizer after it could only buffer the two long wires.

We measured how far each standard cell lies from the mean place of the pins that it connects to (nets of at most 30 pins):

.. list-table:: Cells over 150 um from their pins' mean place after global placement
   :header-rows: 1

   * - Run
     - Cells
     - Worst (um)
   * - pass-8 (8 threads)
     - 1
     - 152.6
   * - pass-9 (4 threads)
     - 52
     - 431.7

Of pass-9's 52, 44 were buffers that the timing-driven repair inside global placement had added (39 BUFx3, four BUFx24 and a BUFx5), most of them at the west or east edge with their driver and load both 150 to 230 um away. The others were four port buffers, the inverter, an XOR2 and two registers, one of them the read beat register, whose mean place the stray inverter pulled east. The repair runs between the placer's iterations, and the placer did not pull these cells back in. We did not trace why in the placer.

The flow now moves every cell more than 100 um from its pins' mean place to that place, the farthest first, before the placement repair and the scan stitching (``flow/place_tidy.tcl``). Detailed placement legalises them. On pass-9's global placement it moved 138 cells in 153 s, and the placement was repeated from that point with the same global placement. Tie cells were left out at first. After global routing, ``u_host.u_reorder_7``'s ``wmask_in[32]`` switched in 483.4 ps, because its TIEHI stood at (195.5, 3.2) um, 300 um from the macro pin. 21 tie cells stood over 100 um from the macro that they tie. The step now moves tie cells as well and takes each pin at its own place, so a cell that serves a macro lands by its pin edge. On pass-9's global placement it then moves 155 cells.

.. list-table:: pass-9 after detailed placement, slow corner, ideal clocks
   :header-rows: 1

   * - 
     - Before
     - After
   * - clk WNS (ps)
     - -109.1 (``ready_flag`` to entry 1's address)
     - -92.3 (``u_cache.hand`` to ``referenced[204]``)
   * - aclk WNS (ps)
     - -263.0
     - +298.0
   * - TNS (ns)
     - -12.8
     - -11.1
   * - Standard cells
     - not counted
     - 178,495

Clock tree and global route
---------------------------

Pass-9's tree stage (4 threads, 79 minutes) built the tree outward from the pin (tree-9) on the tidied placement. Before its repairs the core clock spanned 265.9 to 401.7 ps at the slow corner with the derates (skew 135.8 ps), and the latest registers were the read engine's row addresses behind their held-back gates. Setup then stood at -164.8 ps at entry 0's address. The repair took 55 minutes and ended at -134.0 ps (TNS -10.4 ns), and hold was met after 23,397 delay cells on 20,402 pins.

At the slow corner with the derates and placement parasitics, the slot macros' clocks arrive 293 to 373 ps after the edge and the walks' ready flags that launch the address at 442 ps. The late launch and early capture cost the address about 150 ps. About 90 ps of that is skew between the two branches without the derates, the 20 ps by which the macro pins are kept early among it, and about 60 ps is the derates' spread (11.3% late against 5% early on cells). The slot macros themselves have room on the other side: 322 to 488 ps of setup slack on their outputs and 86 to 239 ps of hold slack on their inputs after the repair. Raising the padding limits (six pads at the boxes and below) gave the same pad counts within 1%, so the limits do not bind.

After global routing (no overflow, 2,303,865 um) and before the stage's repairs, the core clock spanned 278.4 to 458.4 ps at the slow corner with the derates (skew 180.0 ps), with the read engine's rows again at the late end, and setup stood at -180.2 ps at entry 0's address (TNS -33.4 ns). The latest registers came out 56.7 ps later than in the tree stage's own report with placement parasitics (401.7 ps), while the earliest moved by 12.5 ps. The stage's repairs (4,037 buffers for slew and capacitance, 2,274 hold delay cells on 2,215 pins) ended at -189.1 ps of setup with a TNS of -72.9 ns, and -4.4 ps of hold, in 2 h 40 min on 4 threads, 42 minutes of it pin access. Pass-8 had ended the same stage at -84.4 ps and -5.8 ns. Pass-9 is therefore not routed.

.. list-table:: pass-9 and pass-8 after the global route stage, slow corner
   :header-rows: 1

   * -
     - pass-8
     - pass-9
   * - clk latency with the derates (ps)
     - 321 to 523
     - 280.4 to 458.4
   * - clk skew with the derates (ps)
     - 202
     - 178.0
   * - setup WNS (ps), TNS (ns)
     - -84.4, -5.8
     - -189.1, -72.9
   * - worst setup endpoint
     - not recorded here
     - entry 0's address
   * - hold WNS (ps)
     - not recorded here
     - -4.4
   * - worst slew (ps)
     - not recorded here
     - 483.4 (a tie cell 300 um from its macro pin)

Pass-8's tree had more skew at this stage and still ended at -84.4 ps, so the spread alone does not explain the miss. Its pattern does: the tree built from the pin reaches the cache row on the north edge first, so the slot macros capture early while the walks' flags, which launch their address, sit late. The slot macros have 322 to 488 ps of setup slack on their outputs and 86 to 239 ps of hold slack on their inputs, so their clock can come later by design rather than 20 ps earlier. The padding also aims at the latest register by the placement estimate, and the read engine's rows behind held-back gates came out 57 ps later once routed.

Pass-10 ran the same inputs on 8 threads with the tree pads kept one site clear. Its global placement and placement are identical to pass-9's, and its tree stage ended at -134.0 ps (TNS -10.8 ns) with 23,405 delay cells.

Clock gates with a shorter enable setup
---------------------------------------

On pass-8's routed database most setup misses were gate copy enables, and every copy was an ICGx8DC, whose enable needs 86 ps of setup on a rising edge at the slow corner (60 ps falling). ICGx5 needs 52 and 39 ps, but switches 10 to 16 ps later, and the free registers' leaf driver must follow it to keep the skew. BUFx5 has ICGx5's output stage and stays within 2 ps of it over 5 to 20 fF at both corners, so the free clusters take BUFx5. Both reach the 60 ps slew limit near 22 fF, so loads over 16 fF are halved, with a copy of the gate beside it for each half. Macro clock pins (about 25 fF) and the buffers behind held-back gates keep BUFx12f, and those buffers' repeaters now come every 60 um.

.. list-table:: Tree stage with repairs on pass-9's placement, slow corner, placement parasitics
   :header-rows: 1

   * -
     - ICGx8DC (pass-9)
     - ICGx5
   * - read-row gate enables (ps)
     - -69.9 (89 failing)
     - -50.8 (22 failing)
   * - chase gate enable (ps)
     - -41.5
     - -23.7
   * - step gate enables (ps)
     - +2.3
     - +21.0
   * - clk insertion and skew without derates, SS (ps)
     - 365.7, 85.8
     - 355.7, 80.5
   * - aclk insertion and skew without derates, SS (ps)
     - 243.4, 55.4
     - 243.0, 61.0
   * - tree pins over 60 ps, SS / FF
     - 21 / 12
     - 6 / 2, trunk only
   * - setup WNS (ps), TNS (ns) after repair
     - -134.0, -10.4
     - -121.3, -7.7

The enable slacks gain 18 to 33 ps, less than the 34 ps of setup, because the gate's own delay comes back. The leaf drivers' inputs on clk fall from about 11.3 pF to 5.3 pF, which speeds the taps above and pays back part of it. Where a falling enable binds, the gain is under 10 ps. The aclk skew grew by 5.6 ps and stays within its targets. The slew after routing is not yet shown: a spread step gate copy of 16.6 fF reached 59.6 ps after global routing on pass-8's placement. Pass-11 ran this tree on pass-10's placement (8 threads, 51 minutes) and ended its stage at -120.8 ps of setup (TNS -7.6 ns) with hold met after 22,920 delay cells. Its core clock spans 261.4 to 390.4 ps at the slow corner with the derates (skew 129.0 ps), against 265.9 to 401.7 ps for pass-9's tree. Its global route stage (8 threads, 2 h 13 min, 97 minutes of it the slew and capacitance repair over every net) ended at -173.0 ps at entry 0's address (TNS -68.8 ns), with hold met after 1,966 delay cells on 1,957 pins. Pass-9 had ended the same stage at -189.1 ps and -72.9 ns. The core clock spans 269.0 to 424.5 ps at the slow corner with the derates (skew 155.5 ps) and 160.9 to 287.2 ps at the fast corner (skew 126.4 ps), with the read engine's rows again at the late end. The gate cells therefore gain little after routing, and the tree's pattern at the slot macros stays the cause of the miss.

A set of RTL changes for the enable and start paths (a registered one-hot start context, step gates opened on registered terms, read rows opened on registers only) was placed on a copy of the flow and gave the step, row and chase gate enables 206 to 453 ps more slack than pass-9 at placement, before gate copying. It is not in this checkout: the owner check and the compare key stay open in it, its placement showed a new worst family in the read engine's wake path (-63 to -69 ps), and the bench alone passed six of seven faulty copies of it, which only assertions in a scratch copy caught.
