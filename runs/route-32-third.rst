Routed layout at 32 entries, third pass
=======================================

The RTL of commit 4c79e9b, with the flow of commits 1c8bf8e to 3a95768,
taken from synthesis through placement, clock tree, routing, the routed
ECO and the mend stage to GDS and hand-off views, and through the whole
``signoff run``. All runs at 8 threads (``make place``, ``make finish``);
sign-off with ``-j 4``.

What decided each change
------------------------

Each row is a run of a layout that differed from the one before by the
change named; the figures are from that run.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause found
     - Effect
   * - Scan chains ordered by clock branch (``flow/scan.tcl``)
     - 6,450 of 10,555 hold buffers sat on scan inputs: shift paths crossed
       branches of different insertion delay
     - hold endpoints after the tree 3,792 to 1,590; hold buffers 8,983 to
       5,017
   * - Receive regions kept 10 um inside the west and east edges
     - sign-off's placement check fails every group member that overlaps
       another region: exactly the 278 region failures of the last layout
     - early sign-off and sign-off placement pass
   * - 2.16 um between bank rows and between back-to-back pairs
     - five M4 spacing faults at the bank corners of abutted rows; the router
       warned that abutted pairs' pins and obstructions meet
     - no marker at the banks
   * - Leaf clock buffers of the port bands moved to their registers
     - the tree builder keeps out of placement bands; the ack skid registers
       east of the SRAM field had leaf buffers 23 to 27 um away
     - worst clock transition at SS 62.5 ps to 40.4 ps (limit 50)
   * - Receive first-stage wires open to hold repair
     - their ``dont_touch`` left a -24.6 ps hold miss at the receive inputs
     - receive hold met in sign-off
   * - One free site beside the x1 three-by-three and-or cells
     - 15 of 16 router markers lay over those cells
     - not enough: 13 markers after detailed routing, 4 after three mend
       passes; the padding was dropped
   * - Those x1 cells barred in synthesis and layout
     - as above
     - synthesis 58,121 to 56,903 cells; 10 markers after detailed routing,
       8 after the ECO, 0 after one mend pass
   * - Drivers resized in the mend stage
     - sign-off on the layout of the row above (electrical): 7 pins over
       80 ps at SS, worst 92.5 ps at ``u_read_issue._5050_/B``, driven by an
       INVxp33 through 1.5 fF of wire; the ECO's later rounds had been taken
       back for the route faults they brought
     - 5 drivers resized one size up; sign-off electrical passes

The weakest sizes (``*xp*``) are barred by the platform, but the flow reads
that list only from global placement on, so the floorplan's timing repair
uses them (10,536 cells, 1,838 left in the routed design). Setting the list
before that repair was tried: the placed WNS went from -34.1 ps to
-99.2 ps and TNS from -49.7 ps to -450.8 ps, so the list stays as it is and
the mend stage resizes the few weak drivers that come near a limit.

Global route reserve. With 10% on M2-M5 the repaired design's global route
ended with two gcell edges one track over the adjusted capacity, each with
free tracks, at places that changed between routes (north edge above bank
3; the channel east of bank 6). The repaired design of the row before last,
routed again alone, gave 1, 0, 1 and 6 such edges with 10%, 12%, 15% and
20%; that of the final layout gave 2 and 1 with 10% and 12%. The flow at
12% ends with one edge (x = 166 um, y = 59 um), listed in
``signoff/pending``.

Figures of the final layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 56,903 cells, 16,617 registers, 16,194 um2
   * - Placement, ideal clocks, SS
     - 78,762 cells and 5,421 taps and endcaps; WNS -34.1 ps, TNS -49.7 ps
   * - Clock tree, right after it (own check)
     - core skew 26.7 ps, insertion 278.3 ps (derated 30.3 ps, 314.3 ps);
       26 leaf buffers moved into their bands
   * - After timing repair (own check)
     - skew 27.2 ps, insertion 278.6 ps; 89,856 cells (3,973 hold buffers)
   * - Global route
     - one edge one track over (see above)
   * - Detailed route and closing pass
     - 7 markers (M2 metal spacing)
   * - Routed ECO
     - setup +38.7 ps, hold +6.5 ps; pins within 10% of a limit 52 to 15
       in two rounds; 7 markers
   * - Mend stage
     - 7 markers to 0 in one pass (59 cells moved); 5 drivers resized; 0
       markers. Run again alone on the same ECO database it wrote a
       byte-identical database.
   * - Routed design
     - 92,008 cells, 5,421 taps and endcaps (97,429 placed instances)
   * - Routed, extracted (own checks, ``make finish-checks``)
     - core skew 43.9 ps, insertion 290.0 ps (derated 49.5 ps, 327.4 ps),
       clock transition 41.1 ps; trunk 97.8% of 13,204 um on M6-M7; SLVT
       5.1%; scan shift 19 of 19 chains; four-state reset 0 unknown in 2,297
       samples; routing fails on the global route edge

Sign-off
--------

``signoff run signoff/rrg.toml -j 4`` on this layout, 77 minutes (it shared
the machine with CI for part of it). Verdict SIGNOFF FAIL: 25 checks
passed; failed placement, drc, lvs and record; not applicable frozen,
antenna, rebuilt, levels and faults.

.. code-block:: text

   FAIL  placement  4 of 5   pending/legal: nothing fails under the pending row rrg:placement:legal: remove the row
   FAIL  lvs        7 of 8   pending/shorts: nothing fails under the pending row rrg:lvs:shorts: remove the row
   PASS  electrical 13 of 13
   PASS  slack      42 of 42
   PASS  ir         2 of 2   static, with ideal supplies: VDD over its 57 pin shapes on M9
   PASS  routing    6 of 6
   FAIL  drc        3 of 5   rule/M4.W.2: 123 of 'Max. vertical width of M4 : 480nm' at (177.56, 101.36) ...
                             rule/M6.W.2: 146 of 'Max. vertical width of M6 : 640nm' at (177.56, 101.36) ...
                             the deck ran on 72 of the die's 357 windows
   ERROR record     0 of 1   runs/signoff.csv has no row for rrg
   figures: setup_slack_ns=0.04985 hold_slack_ns=0.007461 power_mw=74.274 synth_cells=56893
            core_area_um2=33686 cell_area_um2=13410 wire_length_um=8.4249e+05

Worst slacks from sign-off's timing tables: setup +49.9 ps (func, SS, at
``u_sprayer.gap_small[1]``), hold +22.2 ps at SS, +14.6 ps at TT and
+7.5 ps at FF (scan inputs). Static IR drop: VDD 12.7 mV (1.81%), VSS
12.2 mV (1.75%) worst, against 2%.

The two DRC rules come from the supply mesh, not from routing: at each
crossing of an M3 strap (0.396 um) with an M8 strap (1.6 um) the via stack
leaves an M4 and an M6 plate 0.39 um wide and 1.53 um tall, over the
layers' maximum widths of 480 nm and 640 nm. The two pending rows of the
earlier layout (region placement, router shorts) had no miss left and were
removed. ``runs/signoff.csv`` is written by a whole run with ``--record``
once the layout is clean.
