Release 2.1: cell area at its causes
====================================

Release 2.0 met every limit and the power goal and missed the cell area goal,
14,487 um2 against 14,100. Release 2.1 recovers area with the same RTL,
outline, pins and limits. Every run below ran the flow from synthesis to the
GDS, or to global route where the table says so, on 8 threads, each in its
own checkout and build folder, in about 4 to 5 minutes. Runs are judged at global route by area per
group and confirmed on the routed design by sign-off's ``slack`` and
``electrical`` checks (``signoff run --only slack,electrical``, 6 minutes).
The release itself is confirmed by the whole sign-off run from a clean
checkout, recorded at the end.

Release 2.0 rebuilt
-------------------

Commit 0021d83 (the flow of release 2.0) rebuilt the routed DEF of release
2.0 byte for byte (0767261d...) in 3 minutes 42 seconds.

Breakdown of release 2.0
------------------------

``make area-breakdown`` on release 2.0's routed database (extracted at SS
for the groups and repair buffers, at FF for the hold buffers). The groups
add up to sign-off's 14,487.3 um2.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - um2
   * - Scan flops
     - 18,653
     - 6,894.1
   * - Clock gates; clock tree
     - 780; 1,567
     - 274.8; 223.4
   * - Repair buffers
     - 27,363
     - 2,361.0
   * - Hold buffers
     - 7,541
     - 550.8
   * - Port buffers; ``scan_en`` trees of the flow
     - 2,424; 698
     - 276.4; 78.6
   * - Logic (of which NAND and NOR; AOI and OAI)
     - 39,395 (1,546; 612)
     - 3,825.2 (142.7; 77.0)

Repair buffers by the limit that put them in and by the group of their net
(cells, um2). Placement names its own buffers ``rebuffer`` too, and is told
apart by instance number; its log does not say which limit each served.

.. list-table::
   :header-rows: 1

   * - Limit
     - 32 loads or more
     - Window fanouts
     - Ports
     - Reset
     - Other
     - Total
   * - Placement
     - 2,674, 261.3
     - 979, 79.5
     - 574, 54.6
     - 180, 18.4
     - 9,284, 721.2
     - 13,691, 1,135.0
   * - Transition
     - 146, 15.4
     - 151, 17.1
     - 3,174, 346.5
     - 4, 0.4
     - 2,161, 222.5
     - 5,636, 601.9
   * - Setup
     - 594, 44.2
     - 313, 23.6
     - 2,396, 255.5
     - 23, 2.2
     - 4,709, 298.6
     - 8,035, 624.0
   * - Total
     - 3,414, 320.9
     - 1,443, 120.2
     - 6,145, 656.7
     - 207, 20.9
     - 16,154, 1,242.3
     - 27,363, 2,361.0

No repair was made for capacitance or fanout, and one for wire length. The
port group is led by ``scan_en`` (19,433 loads, 2,288 repair buffers,
243.9 um2). Taken one at a time to the smallest size that keeps every slew
within 80 ps at SS, 18,592 repair buffers could be smaller, 672.2 um2 in
all, 670.8 um2 of it with setup slack of +30 ps or more (BUFx3 to BUFx2 on
4,019, INVx2 to INVx1 on 4,154, BUFx5 to BUFx2 on 1,818 the most common).

Hold buffers by the clock relation of launch and capture at FF: input ports
2,696 (216.5 um2), different clock gates 3,637 (252.9), one clock gate 411
(24.3, scan inputs only), gated and free running 303 (23.0), free-running
leaves 494 (34.0), none on a shared leaf and none towards an output port.
Along the completion data chain they sit at the input (1,674 buffers,
143.7 um2, into ``u_beat_0``), 136 to 301 at each boundary of the beat
stages, 591 into the egress stage and 260 into its skid, and 14 into the
output register.

Hold buffers in release 2.0 were not all BUFx2, as the plan had it. The
repairs after the clock tree and at global route used BUFx2 and BUFx4
(1,306 BUFx4 at the end), and the routed repair, whose stage set no cell
bars, put in 3,146 HB1xp67 and HB2xp67 cells. The NAND, NOR, AOI and OAI
gates at x1 would save at most 59 um2 as their xp33 or xp5 twins, and the
runs of BUFx2 hold buffers about 68 um2 as delay cells (an estimate that
checks no load or slew).

Runs
----

Area is the routed cell area, as sign-off counts it. Hold and repair are
the buffers named by the hold and design or timing repairs. "Flow" is the
worst setup slack of the flow's final report, and "sign-off" the setup and
hold slack of sign-off's slack check.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route: area, hold (um2)
     - Routed: area, hold, repair (um2)
     - Setup flow, sign-off; hold (ps)
     - Decision
   * - ``r20``
     - release 2.0 rebuilt
     - 14,361.2, 413.9
     - 14,487.3, 550.8, 2,361.0
     - +33.1, +47.1; +9.6
     - reference
   * - ``cellset``
     - delay cells for hold; xp33 and xp5 gates in synthesis and layout
     - 14,142.4, 302.4 (repair 2,632.3)
     - 14,273.6, 442.5, not counted
     - +42.5, not run
     - synthesis part not taken
   * - ``layout``
     - the same with synthesis unchanged
     - 14,107.7, 236.5 (repair 2,355.4)
     - not routed without the sizing
     - not run
     - taken
   * - ``cellset-size``
     - ``cellset`` with the routed sizing of repair buffers, 30 ps
     - as ``cellset``
     - 13,708.6, 440.5, 2,062.0
     - +27.2, +40.7; +8.1
     - not taken
   * - ``layout-size``
     - ``layout`` with the routed sizing of buffers and gates, 30 ps
     - as ``layout``
     - 13,694.5, 376.2, not counted
     - +21.2, +33.5; +8.6
     - margin too thin
   * - ``layout2``
     - routed repair aims setup at 25 ps
     - as ``layout``
     - 13,694.5, 376.2, 1,810.9
     - +26.1, +33.8; +8.6
     - margin too thin
   * - ``port-m35``
     - routed repair aims setup at 35 ps
     - as ``layout``
     - 13,694.6
     - +44.4 sign-off; electrical failed
     - fault found, below
   * - ``layout-t40``
     - sizing holds 40 ps, routed repair 35 ps
     - as ``layout``
     - 13,699.8, 375.4, 1,816.7
     - +49.4 sign-off; +8.6
     - passes
   * - ``v3``
     - routed repair under the cell bars, delay cells in a hold pass of its own
     - as ``layout``
     - 13,698.4
     - +47.5 sign-off; electrical failed
     - fault found, below
   * - ``v4``
     - ``v3`` with a third pass for the limits
     - as ``layout``
     - 13,828.0, 503.5
     - not used
     - not taken
   * - ``v5``
     - routed repair under the cell bars, BUFx2 for its hold
     - as ``layout``
     - 13,704.5, 378.2, 1,816.0
     - +39.9, +47.6; +8.4
     - release 2.1
   * - ``clock1``
     - clock order, launch gates delayed until no capture is later
     - 14,365.7, 328.2 (4,947 cells)
     - not routed
     - not run
     - not taken
   * - ``clock2``
     - clock order, delays chosen by copied bits times lateness
     - 14,093.0, 253.2 (3,722 cells)
     - not routed
     - not run
     - not taken

Attempt 1: the cell set
-----------------------

Both parts act on the cells that the breakdown shows the area in.

- The delay cells HB1xp67 to HB4xp67 are barred from every repair but the
  hold half of the repairs after the clock tree and at global route.
  Freed for whole stages, they were open to placement's repairs, and the
  walk that gives each clock gate its test enable, which follows only the
  BUF and INV cells on ``scan_en``, found 684 of 778 gates (its own check,
  FLW-0933, stopped the run); freed for hold alone, it found all 778. At
  global route the hold buffers fell from 5,051 cells (413.9 um2) to 3,524
  (236.5 um2).
- With the NAND, NOR, AOI and OAI gates of xp33 and xp5 in synthesis, the
  synthesized area fell by 375 um2 (16,960.3 to 16,585.4 um2 with the
  SRAMs), but the netlist filled the frozen core at 50.52%, outside the
  52% +- 0.5 window of the floorplan, and at global route the repair
  buffers grew by 277 um2 over ``layout``. Synthesis keeps them barred and
  the layout's repairs may take them: ``layout`` ended 35 um2 below
  ``cellset`` at global route, with the outline and the netlist of release
  2.0.
- Every routed run whose markers were read (``r20``, ``cellset-size``,
  ``layout2``, ``layout-t40``, ``v5``) ended with 0 router markers, so no
  size was barred again.

Attempt 2: hold at its clock cause
----------------------------------

A script after the leaf balance of the tree found the straight copies
between registers behind different clock gates (67 gate pairs of 32 bits
or more, 64-bit slices of the beat stages, the egress stage and its skid),
measured the mean clock arrival of each gate's registers, and delayed
launch gates by one BUFx2 at their clock input, with the 18 gates of port
registers kept as they are (review A5). The first form delayed each launch
gate until no capture was later than its launch, within 24 ps; the second
delayed one gate at a time where that lowered the copied bits times their
late arrival, counting the copies that the gate captures. Neither helped.

.. list-table::
   :header-rows: 1

   * - Global route
     - ``layout``
     - ``clock1``
     - ``clock2``
   * - Hold buffers (cells, um2)
     - 3,524, 236.5
     - 4,947, 328.2
     - 3,722, 253.2
   * - Into the beat stages 1 to 6
     - 1,066
     - 1,512
     - 1,035
   * - Into ``u_beat_0``
     - 466
     - 741
     - 505
   * - Into the egress stage; skid
     - 109; 72
     - 181; 153
     - 126; 63

The arrivals of the gated branches of one stage spread by about 7 ps at SS,
and one BUFx2 adds about 10 ps, so a delayed launch gate becomes a late
capture for the stage before it. With the port registers fixed, the chain
has no room to order: every gain at one boundary is paid at the one before
it, as review A1 foresaw. The script is not in the flow.

Attempt 3: repair sizing
------------------------

A stage on the routed database (``flow/size.tcl``, 5_5_size) takes every
repair buffer and inverter, and every NAND, NOR, AOI and OAI gate, to the
smallest size of its own cell and threshold, then steps sizes back up a
round at a time where a pin of its nets passes 72 ps of transition or a
load limit, or where the setup slack at its output, its loads or their
outputs falls under 40 ps, or under the value before if that was lower.
Each round checks every candidate again, since a neighbour that went up
loads its nets more. Watching only the cell's own output let a slower
transition at a load's other input take 5 ps off a path that the cell is
not on (first trial, worst slack 28.1 ps), and checking only the cells
raised in the round before left slews of 158 ps. On ``v5``:

::

   Sizing candidates: 19071 repair buffers and inverters, 962 gates
   Sizing round 9: 0 raised one size
   Sized down: 16872 repair buffers and inverters, 552.0 um2; 370 gates, 6.4 um2

The nets of the resized cells (26,551) are routed again. On its own
extraction of the rerouted design the routed repair then read a worst slack
of 23.1 ps against the sizing's target of 40 ps, so it now aims setup at
35 ps. Register copies in place of buffer
trees (review A3) were not tried: with the sizing the repair buffers on
nets of 32 loads or more went from 320.9 to 247.0 um2, and the goal was
met without copies.

Faults found on the way
-----------------------

- ``port-m35``: the routed repair, whose stage set no cell bars, took
  HB1xp67 for a transition buffer (``load_slew64387``), which drove 4 fF at
  91 ps at SS, and the mend had no stronger size to give it.
- ``v3``: with the bars set and the delay cells freed for a hold pass of
  its own, hold cells at the end of long wires reached 209 ps at SS
  (56 pins over). A third pass for the limits and hold (``v4``) mended
  them but added 1,739 hold buffers (+128 um2).
- The routed repair now keeps every bar and uses BUFx2 for hold, as the
  repairs did before the delay cells were freed.

Measured and not counted as attempts
------------------------------------

- Synthesis margin: synthesis with the paths' 5% over the layout's derates
  taken out gave 16,936.9 um2 against 16,960.3 (23.4 um2 less), below a
  placement draw's noise.
- Gates that save nothing (review C4): synthesis put 12 gates into
  ``u_reg_port``, 9 of them on the configuration registers. The layout
  sized them to ICGx4, ICGx5 and ICGx8DC, 4.6 um2 for the 12.

After
-----

``make area-breakdown`` on ``v5``, against release 2.0:

.. list-table::
   :header-rows: 1

   * - Group (um2)
     - Release 2.0
     - ``v5``
   * - Scan flops
     - 6,894.1
     - 6,892.2
   * - Clock gates; clock tree
     - 274.8; 223.4
     - 268.4; 219.7
   * - Repair buffers
     - 2,361.0
     - 1,816.0
   * - Hold buffers
     - 550.8 (7,541 cells)
     - 378.2 (5,457 cells)
   * - Port buffers; ``scan_en`` trees
     - 276.4; 78.6
     - 275.6; 70.7
   * - Logic
     - 3,825.2
     - 3,780.6
   * - Total
     - 14,487.3
     - 13,704.5

Hold buffers into ``u_beat_0`` from the input ports fell from 1,674 to 685,
and by relation the input ports hold 1,455 (112.0 um2) and different clock
gates 3,344 (221.0 um2). Own checks on ``v5``: routing 0 markers and no
overflow, routed skew 45.4 ps and insertion 309.0 ps, trunk 98.2% on M6 and
M7, SLVT 2.8%, scan shift 19 of 19, four-state reset, floorplan 27 of 27 at
the start and routed.

Not done: register copies (A3), and a power run on the intermediate
layouts.

Release runs
------------

Commit 3bc07e1 (the flow of ``v5``) was cloned into a new folder with an
empty build folder outside the clone, and ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran in 55 minutes. It rebuilt
``v5``'s routed DEF byte for byte (42e84c93...) and passed every check but
the goals, where the pending row of the cell area had nothing left under
it::

   FAIL  goals        8 of 9 items passed, 0 s
         fail pending/cell_area_um2: nothing fails under the pending row rrg:goals:cell_area_um2: remove the row
   SIGNOFF FAIL rrg (not signed off): 26 passed; failed: goals

The row was removed at commit 04a1851, and the same run in a new clone of
that commit (46 minutes) gave the same DEF and::

   figures: ... die_area_um2=37493 core_area_um2=35832 cell_area_um2=13704 wire_length_um=8.5967e+05
            power_mw=61.355 period_ns=1.176 setup_slack_ns=0.047612 hold_slack_ns=0.008391 ...
   SIGNOFF PASS rrg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run with ``--release`` in the same clone (45 minutes) compared the
recorded figures and gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rrg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's home;
``signoff run --only lock`` in the project passed (3 of 3). Other figures of
the run: hold +27.1 ps at SS, output hold +40.0 ps at FF (review A5), power
61.36 mW of which the SRAMs 35.35 mW (estimates), IR drop 6.99 mV (1.00%)
on VSS and 5.42 mV on VDD, 0 of 99,351 nets open, 0 shorts, mutants 2 of 2
with 105 and 106 surviving, bench 17 of 17, gate-level 24 of 24. The own
checks of ``make signoff`` passed: routing 0 markers and no overflow,
routed skew 45.4 ps and insertion 309.0 ps, trunk 98.2% of 15,594 um,
SLVT 2.8%, scan shift 19 of 19 chains, four-state reset (2,297 samples,
0 unknown), floorplan 27 of 27 at the start and routed (60.3% routed).

``make handoff`` in the clone of 3bc07e1 wrote every view and read each
back (layout, netlist, Liberty at three corners, timing in three
mode-corner pairs). Its LEF abstract and pin order file are equal byte for
byte to release 2.0's, which ``make handoff`` wrote again from release
2.0's rebuilt database at commit 0021d83, and ``scripts/compare_lef.py``
passed on them. The manifest marks the tree as changed, because the record
run had written ``runs/signoff.csv``. The hashes stand in
``runs/releases.sha256``. Release 2.0's rebuild matched its routed DEF and
13 of its 14 view hashes; the GDS did not, since it holds the time it was
written.
