Second placement: supply mesh, receive band, buffer count
==========================================================

Commit 278f0e1 placed the 32-entry netlist of commit 4b984d3 (56,149 cells).

Supply mesh. The first grid had M9 straps over the core and M8 over the
macros only, because two attempts at a full M8-M9 mesh stopped with
PDN-0179. M8 runs parallel to the rails, so a rail's stack to M9 had to pass
through the other net's M8 strap, and the generator left every rail under an
M8 strap unconnected (54 channels, PDN-0178). The rails now join M3 straps
under the M9 straps, and M3 stacks to M8 only where they cross. M8 and M9
both span the core.

Receive band. The SRAM field now stands 6.48 um below the north edge, and
each receive input gets one BUFx10 in that band. At the trial route the pin
wires reach 18.6 ps and the wires over the field 68.3 ps, with none of 580
above 80 ps (405 of 576 before).

Buffer count. Inserted buffers fell from 30,353 to 21,735: receive inputs
3,546 to 580, port register bands cut the completion port buffers from
2,216 to about 576, and short buffer trees left by the first placement pass
are taken out (3,402 removed, about a quarter put back by repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (48 entries)
     - Second placement (32 entries)
   * - Placed instances
     - 93,798
     - 82,356
   * - Placed utilization
     - 59.3%
     - 57.9%
   * - WNS / TNS at SS (ps)
     - -22.1 / -46.1
     - -53.2 / -219.2
   * - Gcell edges over capacity (trial route)
     - 439
     - 215
   * - SLVT share
     - 6.2%
     - 3.8%

The WNS moves from -53.2 to +22.5 ps with the placer's seed (seed 2), so
the figure is judged against about -60 ps and not tuned by seed. Open: the
outline is 1.25:1, on the edge of the floorplan check's 1.2 +/- 0.05, and
IR drop of the new grid was not analysed at this stage.
