First routed layout (48-entry placement)
========================================

The clock tree, routing, ECO and hand-off views ran first on the 48-entry
placement of the first round (commit 055d220 holds the scripts), and
``signoff run --only slack,electrical`` judged the result.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Pins over slew limit
   * - func SS
     - +21.3
     - +18.0
     - 599
   * - func TT
     - +243.5
     - +11.5
     - 11
   * - func FF
     - +323.0
     - +6.7
     - 0
   * - shift, all corners
     - at least +5,400
     - as func
     - as func

Core clock: insertion 302.7 ps and skew 42.4 ps routed and extracted
(targets 350 and 80), 97.9% of trunk wire on M6-M7. Global route left one
gcell edge over its adjusted capacity. The router left 163 DRC markers,
159 of them V8 and M8 faults on VDD at the west edge of banks 3 and 7 from
the SRAM grid's vias, and 4 M4 spacing faults at stacked bank pins. There
were no signal markers.

An earlier pass had 6,874 pins over the slew limit, nearly all on the
scan_en trees: scan_en is constant in both modes, so repair took their
buffers out. The flow now leaves scan_en out of repair. The remaining slew
faults were all on receive inputs, which the second placement round
addressed with the north band.

Placement added 24,356 buffers and the hold repair 8,593, of which 4,082
are on scan inputs. Stitching the chains by clock leaf after the tree would
cut those, and is not done.
