Routed layout at 32 entries, supply stacks within the width rules
=================================================================

The layout of ``route-32-third.rst`` failed sign-off drc on two rules of
the supply mesh, M4.W.2 and M6.W.2: at every crossing of an M3 strap with
an M8 strap the stack of whole via arrays left a 0.39 x 1.53 um plate on M4
and M6, and over the SRAMs the stacks from M5 to M8 left 0.17 x 1.54 um
plates on M6, against maximum widths of 480 nm and 640 nm.

Two ways were tried on the floorplan database alone, with the supply grid
generated again and its plates and cuts counted:

.. list-table::
   :header-rows: 1

   * - Supply stacks
     - Plates on M4 and M6
     - Cuts V3, V4, V6
     - Outcome
   * - whole arrays (``route-32-third``)
     - 466 of 0.39 x 1.53 um; 308 of 0.17 x 1.54 um
     - 26,096; 34,560; 34,720
     - drc fails
   * - single cuts (commit 4e06b12)
     - 0.05 um squares
     - 19,320; 27,784; 27,944
     - the cuts of neighbouring layers do not meet: the flow's supply check
       at global placement found the rails and taps cut off from the pins
       (PSM-0069), so the flow stopped
   * - four rows under M8, five over the SRAMs, M8 of 1.2 um at 5.4 um
       pitch (commit 373caf9)
     - 874 of 0.39 x 0.39 um; 612 of 0.17 x 0.51 um
     - 13,984; 22,448; 18,880
     - the supply check passes; taken

Limiting the rows alone would have kept a third of the cuts in each stack;
halving the M8 pitch doubles the stacks, so the core keeps 54% of its V3
cuts and gains M8 metal (0.22 um of each net per um of height against
0.15).

The RTL of commit 4c79e9b with the flow of commit 373caf9 was then taken
through the whole flow again (``make place``, ``make finish``, 8 threads)
and the whole ``signoff run`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 56,903 cells, 16,617 registers (unchanged)
   * - Placement, ideal clocks, SS
     - 78,723 cells and 5,421 taps and endcaps; WNS -93.4 ps, TNS -650.2 ps
       (the third layout: -34.1 ps, -49.7 ps; the clock tree's timing repair
       takes both)
   * - Clock tree, right after it (own check)
     - core skew 20.2 ps, insertion 290.5 ps (derated 22.9 ps, 328.3 ps);
       25 leaf buffers moved into their bands
   * - After timing repair (own check)
     - skew 22.5 ps, insertion 293.0 ps; 90,708 cells (4,088 hold buffers)
   * - Global route
     - the first route ends with one edge one track over; the routes after
       the repairs end with none
   * - Detailed route and closing pass
     - 15 markers (M2)
   * - Routed ECO
     - routed setup +82.1 ps, hold +1.5 ps, 14 pins within 10% of a limit;
       all six rounds were taken back for the route faults and opens they
       brought, so the ECO left the design as routed; 14 markers
   * - Mend stage
     - 14 markers to 1, 1 and 0 in three passes (141, 12 and 8 cells moved);
       8 drivers resized one size up; 0 markers
   * - Routed design
     - 92,697 cells, 5,421 taps and endcaps (98,118 placed instances)
   * - Routed, extracted (own checks, ``make finish-checks``)
     - core skew 37.2 ps, insertion 302.7 ps (derated 41.7 ps, 341.9 ps),
       clock transition 42.0 ps; trunk 97.8% of 13,747 um on M6-M7; SLVT
       3.2%; scan shift 19 of 19 chains; four-state reset 0 unknown in 2,297
       samples; routing passes (no overflow, no marker)

Sign-off
--------

``signoff run signoff/rrg.toml -j 6 --record`` on this layout, 68 minutes.
Verdict SIGNOFF FAIL: 27 checks passed; drc and record failed only on
pending rows with no miss left under them; not applicable frozen, antenna,
rebuilt, levels and faults.

.. code-block:: text

   PASS  placement    4 of 4
   PASS  lvs          7 of 7
   PASS  electrical  13 of 13
   PASS  slack       42 of 42
   PASS  routing      6 of 6
   PASS  ir           2 of 2
   PASS  power        5 of 5
   FAIL  drc          3 of 5   pending/rule/M4.W.2: nothing fails under the pending row rrg:drc:rule/M4.W.2: remove the row
                               pending/rule/M6.W.2: nothing fails under the pending row rrg:drc:rule/M6.W.2: remove the row
                               the deck ran on 72 of the die's 357 windows
                               60190 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  record       0 of 1   pending/*: nothing fails under the pending row rrg:record: remove the row
                               16 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.089492 hold_slack_ns=0.007366 power_mw=74.138 synth_cells=56893
            core_area_um2=33686 cell_area_um2=13251 wire_length_um=7.7725e+05

Worst slacks from sign-off's timing tables: setup +89.5 ps (func, SS),
hold +21.2 ps at SS, +13.3 ps at TT and +7.4 ps at FF. Static IR drop: VDD
11.6 mV (1.65%), VSS 8.6 mV (1.22%) worst, against 2% (the third layout:
1.81% and 1.75%).

The three rows were removed from ``signoff/pending``. With them removed,
``signoff run signoff/rrg.toml --only drc`` on the same layout gave drc 3
of 3 passed (SIGNOFF PARTIAL, 11 minutes). A whole run after that change,
which alone can print SIGNOFF PASS, was not made.
