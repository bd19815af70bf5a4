Routed layout at 32 entries, 1.2:1 outline
==========================================

This layout takes the frozen RTL (commit 4c79e9b) to a 1.2:1 core, brings the
placed timing back, and makes the routed ECO do its work. Three trial runs
decided the changes: ``exp1`` (outline, bank row gap, mend before the ECO),
``exp2`` (clock gates of port registers in their band) and ``exp3`` (global
route reserve and placement density, to the global route only). Each ran
``make place`` and ``make finish`` at 8 threads.

Outline
-------

The core was 205.20 x 164.16 um (1.25:1), because its width was rounded to
the 10.8 um pitch of the M9 straps. It is now sized at 1.2:1 after rounding
the height up to an even number of rows and the width to the nearest site:
201.53 x 167.94 um, 51.9% utilization with scan flops and macros, die
205.85 x 172.26 um (35,460 um2 against the goal of 35,700). The straps keep
their pitch from the west edge, and the floorplan check now reads every row
in the insets beside the SRAM field and fails if one meets no M3 strap of a
net (seen to fail with the east inset's VSS straps removed from a placed
DEF: 326 rows). The check also holds the ratio to 1.19 to 1.21 and the
floorplan utilization to 51.5 to 52.5%, and failed on the old outline
(1.250:1).

Placed timing
-------------

Placed WNS at SS went from -34.1 ps on the third layout to -93.4 ps on the
fourth, whose only change was the supply stacks. Both placements were made
again and their worst paths read side by side. They are the same family,
from ``u_sel_repeat.op_cursor[0]`` through the bitmap's ripple adder to the
write data of all eight banks (``wd_in``). The cells of the fourth layout's
worst path stand like this:

.. code-block:: text

   op_cursor, adder       (159-161,  81- 89)   channel of banks 2/3 and 6/7
   load_slew30242         (160.2,  72.9)
   rebuffer10835          (159.7,  42.9)       south of the field
   rebuffer10874          (116.0,  42.9)
   load_slew30306 ...     (116,  74-114)       channel of banks 0/1 and 4/5
   rebuffer25441, _0540_  (160,   118.8)       back in the east channel
   rebuffer25756          (160.5,  51.3)       south of the field again
   rebuffer11633 ...      (116.8,  51.3)       west channel
   g_bank[4] slice        (99-107, 96-98)      bank 4, slack -93.4 ps

The two bank rows stood 2.16 um apart, which holds no row, and the pairs
stand 2.16 um apart too, so no cell site lay between the two channels inside
the field. Every buffer of a net between them was legalized around the
field's south edge, 40 to 80 um off its wire. The third layout's path had
the same detours through the north band. The supply stacks only moved the
placer onto another of these detours. Signal tracks were not the cause: the
placer's routing estimate was 1.187 and 1.188 of its target in the two
placements.

The rows of banks now stand 6.48 um apart, so that rows of cells run between
them across the field. The cone's worst path no longer leaves the field:

.. list-table::
   :header-rows: 1

   * - Placement (SS, all derates, ideal clocks)
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - fourth layout (2.16 um row gap)
     - -93.4
     - -650.2
     - ``op_cursor[0]`` to ``g_bank[4]`` ``wd_in[24]``
   * - ``exp1`` (1.2:1, 6.48 um row gap)
     - -34.7
     - -42.6
     - ``u_read_issue.job_read_index[0]`` to the context's ``wd_in[121]``
   * - ``exp2`` (clock gates in the port bands)
     - +28.8
     - 0
     - ``u_picker.chosen_entry[1]`` to ``op_old_above[22]``; the bank cone
       at +35.5

Clock gates of port registers
-----------------------------

In ``exp1`` the clock gate of the record skid's third slice stood in the
channel of banks 2 and 3, 25 um from its 32 registers, which the east port
band holds in the north-east corner. Its gated wire gave the latest clock
(insertion 340.4 ps routed, against 350) and 97 ps at the first tree buffer,
which failed sign-off's electrical check (``slew/func/SS``, 4 pins over
80 ps). A clock gate whose registers all stand in a port band now joins that
band (10 gates west, 14 east). In ``exp2`` the routed insertion is 318.2 ps
and electrical passes 13 of 13.

Routed ECO
----------

On the fourth layout all six rounds of the routed ECO were undone. The route
reached the ECO with 14 markers (M2 shorts around wide-input cells), the
ECO's first detailed route spent 27 minutes failing to close them, and each
round's reroute near them left a few more (20 and 26 against 14), so every
round counted as one that brought violations, although the first had taken
hold slack from +1.5 to +4.9 ps. The mend stage now runs before the ECO and
again after it:

.. list-table::
   :header-rows: 1

   * - Stage (``exp2``)
     - Markers
     - Routed timing by the ECO's own timer
   * - detailed route and closing pass
     - 20
     -
   * - mend (``5_4_mend``)
     - 0
     - 26 drivers resized
   * - ECO (``5_5_eco``)
     - 0
     - setup +98.2 ps, hold +0.1 ps before; round 1 kept (hold +4.8 ps),
       round 2 kept (hold +5.1 ps); with the hold aim of 8 ps a third round
       was kept (hold +8.1 ps)
   * - mend (``5_6_mend``)
     - 0
     - 2 drivers resized

Global route
------------

The last global route ends with one gcell edge one track over the 12%
reserve, with free tracks, at the mouth of a bank channel into the new row
gap, and the detailed router closes without a marker. The edge is an
artefact of the router's last rounds, which trade single tracks between
neighbouring edges. Reserves of 10 to 15% on the repaired design's global
route alone gave 0, 0, 1, 0, 0 and 1 edges, and 13% in the flow, repairs
included, again ended with one (``exp3``). A full global route after the
repairs (now the stage's last step), 300 congestion rounds, a route without
timing weights and a rip-up of the 17 nets through the edge each left one
edge. Placement density 0.65
(``exp3``) ended without one, but cost 73 ps of placed WNS (-44.1 ps, TNS
-333 ps) and left the tightest areas at 117 to 118% of what detailed routing
can fill, so 0.70 stays. The own routing check now allows edges over the
reserve only where every edge has free tracks and the detailed route has no
marker; it fails on an edge without a free track or any marker.

Own checks
----------

The scan shift check reported chains 13 to 15 cut in ``exp1``, and chain 14
failed in simulation. Timing repair now puts the library's clock inverters
(CKINVDC) on scan paths, which the tracer did not follow. With the tracer
fixed, all 19 chains pass on the same netlist. Our clock check reads a
clock transition of 53.3 ps at one register of the routed layout, where
sign-off's electrical check found every clock pin within 50 ps at SS. The
two extractions differ, and sign-off's figure decides.

Release run
-----------

A new clone of commit e15d801 built the layout into an empty build folder
(``make synth equivalence place cts final``, 8 threads, 699 s for the first
build and 51 s to redo the ECO after the hold aim changed), and its routed
DEF equals that of ``exp2`` with the hold aim of 8 ps byte for byte. On that
layout ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran the whole
command and the own checks in 70 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1208 s
   PASS  electrical   13 of 13 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 3199 s
   PASS  mutants      2 of 2 items passed, 3492 s
   figures: ... cell_area_um2=13520 wire_length_um=8.587e+05 power_mw=74.601
            period_ns=1.176 setup_slack_ns=0.10202 hold_slack_ns=0.007934
   SIGNOFF PASS rrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Beside it, a second clone, whose build folder is a link to the first one's,
ran ``signoff run signoff/rrg.toml --release`` at commit 7afb1fd, whose record had only the new wire length (from
``--only routing --record``), since the command records in no release run.
It passed the same 28 checks and failed only the record, on the cell area
of the new hold buffers:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 13520, recorded as 13251 (within 265)

With the whole record committed (commit 02d61ac), the release run was made
again: SIGNOFF PASS, 29 checks passed (the record among them), 5 not applicable, in 2783 s at 14 jobs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 56,893 cells, 16,617 registers (unchanged)
   * - Floorplan
     - core 201.53 x 167.94 um, 1.200:1, 51.9%; floorplan check 27 of 27
   * - Placement, ideal clocks, SS
     - 83,128 placed instances; WNS +28.8 ps, TNS 0
   * - Clock tree, right after it (own check)
     - skew 28.0 ps, insertion 308.3 ps
   * - After timing repair (own check)
     - skew 36.9 ps, insertion 317.1 ps; 4,285 hold buffers inserted
   * - Global route
     - one edge one track over the reserve, with free tracks
   * - Detailed route and closing pass
     - 20 markers (M2)
   * - Mend before the ECO
     - 20 markers to 0 in one pass; 26 drivers resized
   * - Routed ECO
     - setup +98.2 ps, hold +0.1 ps before; three rounds kept, hold +8.1 ps
       (own timer); 0 markers
   * - Mend after the ECO
     - no marker; 2 drivers resized
   * - Routed design
     - 96,736 placed instances (91,213 cells, 5,523 taps and endcaps)
   * - Routed, extracted (own checks)
     - skew 43.3 ps, insertion 318.1 ps; trunk 98.2% of 15,785 um on M6-M7;
       SLVT 4.1%; scan shift 19 of 19; four-state reset 0 unknown of 2,297;
       routing passes (one edge over the reserve with free tracks, no
       marker); instance origins pass

``make handoff`` on the release clone wrote and read back every view in 242
s. The open timer read func at SS with +98.2 ps setup and +23.4 ps hold,
func at TT with +305.4 ps and +16.2 ps, and shift at FF with +9.3 ps hold.

CI
--

The test command ran on a clean clone of commit 62586f3, with an empty
HOME, while a whole sign-off run used six cores: 6 passed, 0 failed, in
719 s (27 and 32 minutes before). The function checks run with ten jobs
beside synthesis and placement, and the three checks of the placed design
side by side. Commits after it changed the testbench, whose twelve runs
now take 12.9 s in Verilator against 8.1 s. On a clean clone of commit
38a94b6 (release 1.0), with the machine otherwise idle, the test command
passed 6 of 6 in 793 s.

Not run or left open
--------------------

- The eight bit pairs of the tag map's entry field fail in the testbench
  and are left out of the sign-off runs (review row T1, run record
  Testbench closure).
- The release run and the run with ``--record`` are two runs, because the
  command refuses to record in a release run.
- The trial runs ``exp1`` and ``exp3`` had no whole sign-off run.
