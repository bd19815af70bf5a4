Release 2.0, first pass
=======================

The first full pass of the revision: the fold of functional ECO 1 with every
owner word behind its own clock gate (RTL of commit f0d601e, frozen), the
outline sized again from its synthesis, and the layout levers that the
power and area breakdown of release 1.1 pointed at (record Power and cell
area of releases 1.0 and 1.1). Every layout run here used the flow at 8
threads unless it says otherwise.

Synthesis
---------

Synthesis of the frozen RTL gave 61,162 cells, 18,661 of them registers,
and 17,092.8 um2 with the SRAMs, against 64,993 cells for release 1.1's
patched netlist. The gates take the place of the owner words' recirculating
selects.

::

   FLOW-040 61162 cells, 18661 of them registers, area 17092.8; the clock of 1111 ps is met with 1 ps to spare

Without the synthesis margin of 5% over the derates the area fell by 0.1%
(17,074.8 um2 at 0%, 17,069.3 um2 at 2%), so the margin stays.

Outline and grid
----------------

The floorplan stage sized the core at 207.36 x 172.80 um from 10,885 um2 of
cells with scan flops and 7,725 um2 of SRAMs (51.9%), and the floorplan
check passed 27 of 27 on the placement (52.2% with the port buffers and ties
of the floorplan stage, 57.9% placed).

The first routed layouts kept release 1.x's grid offsets and failed at the
grid:

.. list-table::
   :header-rows: 1

   * - Layout
     - M8 offset
     - Router markers
     - Cause
   * - first
     - 2.0 um, as in release 1.x
     - 81 after detailed route, 36 after the mend, all on VDD
     - the SRAM field's top edge (168.48 um) under an M8 strap; the SRAM
       grid's M5 straps ran past it and their V6 and V7 stacks shorted
   * - second
     - 2.62 um, field top midway between a pair
     - 115 after detailed route, 83 of them on VDD
     - the same stacks at the next strap, and at the lower bank row
   * - third (``rev1c``)
     - 3.08 um, release 1.x's place against the field
     - 14 after detailed route, 0 after the mend
     -

The mend script also stopped on the first layout when no cell lay under a
marker (``set_placement_padding`` on an empty list); it now pads only
cells that it found. The review of the revision (design review G3) then
found the last M9 pair across the field's east edge at this width; the
M9 and M3 offsets are now taken from the field so that a whole pair stands
in each inset (4.18 um from the core's west edge), and the floorplan check
passed 27 of 27 on it.

Layout levers at global route
-----------------------------

Each lever ran through the clock tree and global route on the same
synthesis. The first two were judged against ``rev1c``'s layout at global
route, the last against a reference run of the final grid at 7 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers (tree, global route)
     - Design area at global route (um2)
     - Worst setup at global route
     - Decision
   * - ``rev1c``
     - none
     - 5,004, 1,598
     - 22,317
     - +84.9 ps
     - reference
   * - ``notd``
     - timing-driven placement off
     - 4,164, 1,691
     - 22,545
     - +74.1 ps
     - not taken: the setup repair after the tree put in 20,383 buffers
       and removed 7,386 (+5.4% area)
   * - ``nopb``
     - no port buffers
     - 5,443, 1,775
     - 22,548
     - +21.3 ps
     - not taken
   * - ``ref``
     - final grid, 7 threads
     - 5,065, 1,863
     - 22,678
     - +38.1 ps
     - reference
   * - ``e3``
     - hold margin -1 ps
     - 4,675, 1,603
     - 22,619
     - +39.1 ps
     - taken: 650 fewer hold buffers

The fold measured (``rev1c``)
-----------------------------

``rev1c`` is the frozen RTL on the new outline with the M8 fix and release
1.x's M9 offset, before any layout lever, built with the flow at 8 threads
and judged by a whole sign-off run (``signoff run signoff/rrg.toml -D
variant=rev1c``)::

   SIGNOFF FAIL rrg (not signed off): 27 passed; failed: electrical, record
   fail slew/func/SS: 1 pins over; worst hold44887/A 0.08505 ns (at most 0.08)

The record check failed because the figures moved from release 1.0's. It
gave 74.63 mW and 14,431 um2, with setup +79.6 ps and hold +8.1 ps; these
are the measured fold of the specification's Targets.

First full pass
---------------

The pass is the committed flow on the frozen RTL: the grid offsets from the
SRAM field (G3, G4) and the hold margin of -1 ps. ``make place`` and ``make
final`` took 125 minutes, most of it in the two route mends, whose passes
took 10 to 15 minutes each: the first went from 42 markers to 6, 3, 3, 2
and 2, the second stayed at 2 for five passes. Both are M2 shorts between
wires in the east channels of the lower bank row, beside M3 strap columns,
where no cell lies under them, so moving cells did not reach them. A new
stage routes the nets that the last markers name again (``flow/reroute.tcl``,
``5_7_reroute``); it left two shorts at the same places between other nets.
The final report then stopped, because extraction keeps no parasitics on a
layout with shorts (RCX-0577), and the GDS was streamed from the final DEF
with the flow's own GDS step (``make final`` with the DEF taken as made).

A run with release 1.x's M9 offset on the same flow (``p2``) ended its first
mend pass with two M2 shorts in the channel between banks 0 and 1, also
beside an M3 strap column, and was stopped. The shorts are not caused by
the offset alone.

The whole sign-off run (``signoff run signoff/rrg.toml --record -j 7``, 66
minutes) printed::

   FAIL  routing      4 of 6 items passed
           fail shorts: 2 shorts: net13162 to net19664 on M2 at 169.956 97.587 um, net19698 to u_sel_repeat.u_bitmap.g_bank[7].u_bank._0181_ on M2 at 172.548 108.657 um
   FAIL  lvs          6 of 7 items passed
   FAIL  goals        5 of 7 items passed
           fail cell_area_um2: 14738 (at most 14100)
           fail power_mw: 75.521 (at most 72)
   SIGNOFF FAIL rrg (not signed off): 25 passed; failed: routing, lvs, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them slack 42 of 42, electrical 13 of 13,
drc, equiv, rtl, bench 17 of 17, mutants, coverage (100% of lines and
branches) and gatesim 24 of 24. The five failed items are listed in
``tb/pending``. ``runs/signoff.csv`` holds this run's figures for the level.

The own checks (``make finish-checks``) passed on scan shift (19 of 19),
four-state reset, trunk (98.5% of 14,904 um on M6 and M7), SLVT share
(4.2%) and the floorplan on the routed layout (27 of 27, 63.2% routed).
The routing check failed on the two markers (0 global-route edges over the
reserve), and the routed clock skew check could not run, since its
extraction refuses the shorts.

Against the fold, the pass has 1,792 more repair buffers (5.00 against
3.98 mW, 2,453 against 2,220 um2) and 1,832 more cells rebuilt by setup
repair, and 243 fewer hold buffers (0.94 against 1.11 mW). Its setup slack
at global route was +39 ps against the fold's +85 ps, and the repair at
global route spent the difference. The two runs differ in the strap
columns and the hold margin; which of them moved the placement's timing was
not separated.

.. list-table:: Releases 1.0, 1.1 and the revision
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Fold (``rev1c``)
     - First pass
   * - Power at the workload (mW)
     - 74.60
     - 78.05
     - 74.63
     - 75.52
   * - SRAMs, Liberty and array (mW)
     - 45.80
     - 45.80
     - 45.78
     - 45.78
   * - Clock gates, buffers, flop clock pins (mW)
     - 6.24
     - 7.37
     - 6.81
     - 7.10
   * - Flops (mW)
     - 13.09
     - 15.27
     - 13.08
     - 13.14
   * - Repair buffers (mW)
     - 4.80
     - 4.88
     - 3.98
     - 5.00
   * - Hold buffers (mW)
     - 0.96
     - 0.97
     - 1.11
     - 0.94
   * - Port buffers (mW)
     - 1.52
     - 1.52
     - 1.77
     - 1.39
   * - Logic and QN inverters (mW)
     - 2.19
     - 2.25
     - 2.10
     - 2.16
   * - Cell area (um2)
     - 13,520
     - 15,163
     - 14,431
     - 14,738
   * - Flops (um2)
     - 6,146
     - 6,891
     - 6,885
     - 6,898
   * - Repair buffers (um2), count
     - 2,328, 23,282
     - 2,575, 25,879
     - 2,220, 23,444
     - 2,453, 25,236
   * - Hold buffers (um2), count
     - 486, 5,934
     - 520, 6,486
     - 540, 6,694
     - 501, 6,451
   * - Routed instances, without fill
     - 96,736
     - 108,260
     -
     - 103,824
   * - Setup slack, ``func`` SS (ps)
     - +102.0
     - +105.7
     - +79.6
     - +92.2
   * - Hold slack, FF and SS (ps)
     - +7.9, +22.2
     - +6.8, +11.7
     - +8.1, +23.4
     - +8.7, +21.2
   * - Clock skew, latency at SS (sign-off, ps)
     - 44.7, 297.3
     - 54.1, 302.3
     - 49.3, 275.9
     - 42.7, 315.9
   * - Trunk share on M6-M7
     - 98.2%
     - 98.3%
     - not run
     - 98.5%
   * - SLVT share
     - 4.1%
     - 3.7%
     - not run
     - 4.2%
   * - Static IR drop
     - 10.9 mV (1.56%)
     - 10.9 mV (1.56%)
     - 8.9 mV (1.28%)
     - 9.2 mV (1.32%)
   * - Utilization, start and routed
     - 51.9%, 63.2%
     - 51.9%, 68.1%
     - 51.9%, not run
     - 51.9%, 63.2%
   * - Wire length (um)
     - 858,696
     - 967,614
     - 851,596
     - 865,236

The figures of releases 1.0 and 1.1 come from their release records and
the record Power and cell area of releases 1.0 and 1.1; those of the
revision from the two sign-off runs above and
``scripts/power_area_breakdown.py`` on them.

Not run or open
---------------

- The hand-off views of the revision were not written: extraction refuses
  the two shorts. Only the pin order file was written from the final DEF,
  for the integration notes.
- The routed clock skew check and the routed instance count of ``rev1c``
  were not run; its own checks were not run at all.
- Power and cell area miss their goals (75.52 against 72.0 mW, 14,738
  against 14,100 um2), and the levers for closure are those of the
  specification's lever table.
- The levers were judged on one placement draw each; the placement varies
  by 1 to 2% of the period from draw to draw.
