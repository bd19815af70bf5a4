Routed layout at 32 entries
===========================

The RTL of commit 4c79e9b (58,121 cells, 16,617 registers) was placed with
the flow of commit 278f0e1 and taken through the clock tree, routing and the
routed ECO.

Placement at SS, ideal clocks (``make place``, 8 threads): 78,894 cells and
5,556 taps and endcaps, WNS -14.8 ps, TNS -54.8 ps, SLVT 4.8% of cells,
every flop LVT, 58% utilization. The worst paths were the read issuer's job
index into the context's write data (-14.8 ps) and the selective-repeat
lookup (-5.9 ps).

16 um channels. Global route started with an overflow of 3,883 and ended
with one edge over. Detailed routing ended with 14,098 faults after five
rounds:

.. code-block:: text

   6240 Lef58EolKeepOut   2794 Short   2754 Lef58SpacingEndOfLine
   1212 Cut Spacing        903 Metal Spacing
   (x, y) = (160..180, 120..140) um: 9,001 of them

The square is the channel between banks 2 and 3. It holds the slices of
banks 2, 3, 6 and 7, and banks 3 and 7 have no room east of them, so 956,
677 and 465 cells of banks 3, 2 and 7 stood in that 20 um square. The
routed ECO left 2,271 shorts, and extraction refused the layout
(RCX-0577), so no routed DEF was written.

24 um channels (``FLOW_VARIANT=wide``, placement on 6 threads). Global
route started with an overflow of 461 and ended with none on any layer;
detailed routing ended with 39 faults after eight rounds. Before the ECO
the core clock had 58.1 ps skew, setup slack 89.5 ps and hold slack 4.6 ps,
and the receive clock a hold miss of about 24 ps, which the ECO's hold
repair takes. The clock tree check gave 287.1 ps insertion and 30.4 ps skew
right after the tree.

.. list-table::
   :header-rows: 1

   * - Channel
     - GRT start overflow
     - GRT end overflow
     - Detailed route faults
     - Extraction
   * - 16 um
     - 3,883
     - 1 edge
     - 14,098
     - refused, 2,271 shorts
   * - 24 um
     - 461
     - 0
     - 39
     - taken

The routed clock rebalance of the ECO undid its rounds again, as on the
first routed layout, at seven minutes a round, so it was left out.
Committed as 942572a (channels) and 9395d77 (ECO).

After the ECO the 24 um layout still had 30 shorts, so the flow's
extraction refused it again (RCX-0577) and wrote no SPEF or timing views;
the DEF, netlist and GDS were written. The own checks on that layout
(``make finish-checks FLOW_VARIANT=wide``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 19 chains, final netlist
     - 19 passed
   * - four-state reset simulation
     - 0 unknown in 2,297 samples
   * - SLVT share
     - 3.5% (limit 25%)
   * - clock trunk on M6-M7
     - 97.9% of 13,074 um (least 95%)
   * - routed skew and insertion
     - not measured, extraction refused
   * - routing
     - fails on the router's faults
