First full placement, 48 entries
================================

The first placement of the full netlist ran on the 48-entry synthesis of
commit 9364424 (59,293 cells), with the floorplan of the specification and
placement density 0.62, then 0.70. Timing is at SS with scan flops, clock
gates, 5% OCV, the 6% aging derate and 35 ps uncertainty, on ideal clocks.

What the reports showed:

- All twenty worst paths were inside ``u_sel_repeat``, from the record
  operation registers (``op_first``, ``op_block_part``, ``op_cursor``,
  ``op_qp``) through the window masks into every bank's ``leftover``,
  ``pick_valid`` and ``pick_slot``. Each operation bit fanned out to all eight
  bank slices across the SRAM field, and 12 to 24 of the 30 to 45 cells on
  these paths were repeaters.
- Sizing at the floorplan had moved about 15,000 flops to RVT, against the
  stage budget.
- 93,798 instances were placed, 28,000 of them buffers added by placement.
  The receive inputs alone carried 3,546 (about ten a pin).
- At the trial global route 405 of the 576 receive data inputs exceeded
  the 80 ps transition limit at their first cell, after 90 um of wire over
  the SRAM field.

.. list-table::
   :header-rows: 1

   * - Change
     - WNS (ps)
     - TNS (ps)
   * - first run, flops free to change threshold
     - -64
     - n/a
   * - flops and clock gates held to LVT, density 0.70
     - -22.1
     - -46.1
   * - same, placer seeds 2 and 3
     - -86 and -80
     - n/a

The receive band, the supply mesh and the RTL causes went into the next
rounds (records Loss-recovery masks a stage early, and Second placement).
