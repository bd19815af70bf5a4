Release 2.0, closure
====================

The closure of the revision after its first pass (record Release 2.0, first
pass): the shorts at their cause, the power and area levers judged at
global route, one change of the RTL after freeze, and the release run from
a clean checkout. Layout runs used the flow at 8 threads; the layout tool
gave the same global route at 4 threads as at 8 (run ``ref4`` against
``base``).

The shorts at their cause
-------------------------

The first route of the first pass left 39 markers, and every one lay
within 0.3 um of an M3 strap column: M2 shorts over dense cells (AO332x2
and OA332x2 in 13 of 24 places, AO221x1, OA222x2, AO32x1) under the
0.396 um strap, which closes 12 to 13 M3 tracks above them. The channels
beside the bank row were filled to 62 to 74% of their rows there, so the
M2 jogs to the pins of those cells had no M3 track to climb to. The last
two markers of the first pass lay beside the straps at x = 169.74 and
172.74 um (banks 6 and 7), and the one of run ``p2`` beside the strap at
115.76 um (banks 0 and 1): the same cause in other channels.

Fix: no cell stands under an M3 strap (``flow/pre_global_place.tcl``:
placement blockages core-wide under every strap column, one M3 track
wider on each side, rounded to sites and split around the taps; the fill
stage removes them before fillers, ``flow/fill.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Blockages
     - Markers after detailed route
   * - first pass
     - none
     - 39, 2 after both mends
   * - ``blk``
     - in the SRAM field's channels only
     - 2, south of the field beside straps
   * - ``blkall``
     - under every strap column
     - 0
   * - ``cg``, the clean checkout below
     - under every strap column
     - 0

A mend now stops after a pass that removes no marker, and the reroute
stage is gone: no run showed it clearing a marker. The release layout,
from ``make place`` to the GDS, took under 3 minutes of the flow's own
stages (placement 09:34, GDS 09:36), against 125 minutes for the first
pass.

Power and area levers at global route
-------------------------------------

Each lever ran through the clock tree and global route on the same
synthesis and was judged with ``make power-estimate`` (TT, the workload's
activity from sign-off's activity run). Area is the design area with the
SRAMs' 7,724.6 um2; "cells" is the standard cells' estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold (ps)
     - Area (um2)
     - Cells (mW)
     - Decision
   * - ``base``
     - first pass flow
     - +39.1, +2.8
     - 22,618.5
     - 30.79
     - reference (6,278 hold buffers)
   * - ``blk``, ``blkall``
     - blockages under straps (field, core-wide)
     - +42.2, +3.3; +33.7, +4.2
     - 22,400.8; 22,483.1
     - 30.42; 30.67
     - core-wide taken for the shorts
   * - ``ko0``
     - placement keeps no overflow
     - -29.5, -61.7
     - 22,348.9
     - 31.16
     - not taken
   * - ``spend_slack``
     - repair spends setup slack
     - +25.4, +3.6
     - 22,479.1
     - 30.65
     - not taken
   * - ``frvt``
     - RVT scan flops
     - +25.4, -13.3
     - 22,474.9
     - 30.66
     - not taken: flops upsized, 6,600 more rebuffers, no flop power gained
   * - ``cg``
     - synthesis gates register enables of 4 bits or more
     - +6.8, +4.7
     - 22,348
     - 29.36
     - taken: 212 gates over 1,808 bits, -1.3 mW
   * - ``cts1``
     - leaf clusters of 32 sinks within 50 um
     - +12.0, -12.3
     - 22,210.6
     - 28.73
     - taken: -0.63 mW, -137 um2
   * - ``sg``
     - bank macros behind clock gates (RTL, below)
     - +16.7, +4.1
     - 22,252.6
     - 29.37, SRAMs 17.42 by Liberty
     - taken
   * - ``sgapp``, ``sgd80``, ``sgd80app``, ``sgd80app1``
     - area weight 0.3, density 0.80, both
     - +27.0 to +1.6
     - 22,164.8 to 22,415.0
     - 29.3 to 29.4
     - not taken: within one draw's noise (100 to 200 um2)

Power recovery at global route saved 45 um2, and synthesis for power
gave 202 gates over 1,679 bits: neither was taken. The three attempts on
the cell area (placement density and area weight; the threshold of the
scan flops; power recovery) moved it by no more than a draw's noise.
The floor is set by the 18,661 scan flops (6,897 um2, 48% of the cells).

Change of the RTL after freeze
------------------------------

A fakeram clock pin draws 1.345 pJ an edge, 2.29 mW a macro when free
running, and the bank macros are enabled in 43% of the workload's cycles.
Each bank macro is now clocked through a clock gate that its port enable
opens (``rtl/rrg_bitmap_bank.sv``), with ``scan_en`` as test enable. The
testbench passes 24 of 24 runs on it, the equivalence of its netlist with
the RTL holds, and against the frozen RTL it differs at exactly the eight
bank macros' clock pins. Review rows S1 to S6 hold the cases worked
through; the locked reset proof no longer elaborates (S6).

Clean-checkout runs
-------------------

A clean clone of commit d2b47ce (before the bank gates), with ``make
signoff SIGNOFF_FLAGS=--record`` into an empty build folder outside the
clone, gave ``SIGNOFF FAIL rrg: 24 passed; failed: routing, lvs; open:
goals``: routing and lvs failed only because the shorts' pending rows had
nothing left under them; cell area 14,683 um2 and power 73.65 mW (cells
27.85, SRAMs 24.30 by Liberty).

The release run is a clean clone of commit 46d9896 into an empty build
folder outside it: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``
(synthesis 09:32, GDS 09:36, sign-off to 10:32)::

   OPEN  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 14487 (at most 14100) [open: ...]
   SIGNOFF OPEN rrg (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: slack 42 of 42, electrical 13 of 13, routing 6
of 6 (0 router markers), lvs 7 of 7, drc, equiv 6 of 6, rtl 7 of 7, bench
17 of 17, mutants (105 and 106 survive), coverage, gatesim 24 of 24,
power 62.96 mW, ir, clocks 22 of 22. The lock check had no lock to
compare with outside the project's home and is N/A there. The own checks
(``make finish-checks``) passed: routing (0 gcell edges over the reserve, 0
markers), routed skew 56.9 ps and insertion 339.2 ps against 80 and 350
(extracted), trunk 98.1% of 15,608 um on M6 and M7, SLVT 2.7%, scan shift
19 of 19 (16 x 1,088 or 1,089, 2 x 577, 1 x 86), four-state reset (2,297
samples, 0 unknown), the floorplan check on the routed layout 27 of 27
(51.8% at the start, 62.5% placed).

The run with ``--release`` on the same layout (``signoff run
signoff/rrg.toml --release -j 10``, to 12:27) gave ``SIGNOFF FAIL rrg: 27
passed; failed: goals``, on the cell area alone, as a listed miss fails
under the release bars.

``make handoff`` wrote the views, each read back (timing at SS, TT and FF,
the three Liberty views, the physical netlist, the GDS and abstract); their
hashes and the routed DEF's are in ``runs/releases.sha256``. The manifest
says "tree dirty" because the record run had rewritten
``runs/signoff.csv`` in the clone.

Violations burned down
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - First pass
     - Release 2.0
   * - Router markers (M2 shorts)
     - 39 at first route, 2 left
     - 0 at first route
   * - Sign-off routing, lvs
     - fail (2 shorts)
     - pass
   * - Power goal (at most 72.0 mW)
     - 75.52
     - 62.96
   * - Cell area goal (at most 14,100 um2)
     - 14,738
     - 14,487 (listed)

Releases side by side
---------------------

Power and cell area by group come from ``scripts/power_area_breakdown.py``
on each release's sign-off run, which matched sign-off's totals to 0.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Fold (``rev1c``)
     - First pass
     - 2.0
   * - Power at the workload (mW)
     - 74.60
     - 78.05
     - 74.63
     - 75.52
     - 62.96
   * - SRAMs, Liberty and array (mW)
     - 45.80
     - 45.80
     - 45.78
     - 45.78
     - 35.35
   * - Clock gates, buffers, flop clock pins (mW)
     - 6.24
     - 7.37
     - 6.81
     - 7.10
     - 6.80
   * - Flops (mW)
     - 13.09
     - 15.27
     - 13.08
     - 13.14
     - 11.76
   * - Repair buffers (mW)
     - 4.80
     - 4.88
     - 3.98
     - 5.00
     - 4.82
   * - Hold buffers (mW)
     - 0.96
     - 0.97
     - 1.11
     - 0.94
     - 0.95
   * - Port buffers (mW)
     - 1.52
     - 1.52
     - 1.77
     - 1.39
     - 1.50
   * - Logic and QN inverters (mW)
     - 2.19
     - 2.25
     - 2.10
     - 2.16
     - 1.78
   * - Cell area (um2)
     - 13,520
     - 15,163
     - 14,431
     - 14,738
     - 14,487
   * - Flops (um2)
     - 6,146
     - 6,891
     - 6,885
     - 6,898
     - 6,897
   * - Repair buffers (um2), count
     - 2,328, 23,282
     - 2,575, 25,879
     - 2,220, 23,444
     - 2,453, 25,236
     - 2,361, 27,363
   * - Hold buffers (um2), count
     - 486, 5,934
     - 520, 6,486
     - 540, 6,694
     - 501, 6,451
     - 551, 7,541
   * - Routed instances, without fill
     - 96,736
     - 108,260
     -
     - 103,824
     - 104,151
   * - Setup slack, ``func`` SS (ps)
     - +102.0
     - +105.7
     - +79.6
     - +92.2
     - +47.1
   * - Hold slack, FF and SS (ps)
     - +7.9, +22.2
     - +6.8, +11.7
     - +8.1, +23.4
     - +8.7, +21.2
     - +9.6, +26.0
   * - Clock skew, latency at SS (sign-off, ps)
     - 44.7, 297.3
     - 54.1, 302.3
     - 49.3, 275.9
     - 42.7, 315.9
     - 56.2, 307.4
   * - Trunk share on M6-M7
     - 98.2%
     - 98.3%
     - not run
     - 98.5%
     - 98.1%
   * - SLVT share
     - 4.1%
     - 3.7%
     - not run
     - 4.2%
     - 2.7%
   * - Static IR drop
     - 10.9 mV (1.56%)
     - 10.9 mV (1.56%)
     - 8.9 mV (1.28%)
     - 9.2 mV (1.32%)
     - 8.7 mV (1.25%)
   * - Utilization, start and routed
     - 51.9%, 63.2%
     - 51.9%, 68.1%
     - 51.9%, not run
     - 51.9%, 63.2%
     - 51.8%, 62.5%
   * - Wire length (um)
     - 858,696
     - 967,614
     - 851,596
     - 865,236
     - 853,468

The hold buffers grew by 1,090 against the first pass, most on the
completion data into the beat registers (3,163 of them behind
``u_cmp_ingress``), which the shorter leaf clusters moved.

Not run or open
---------------

- The cell area goal is missed by 387 um2 (listed in ``tb/pending``).
- Downsizing and threshold swap on the routed database were not run: the
  power goal was met without them, and they do not reach the area.
- Duplicated or gated registers in place of the buffer trees on wide
  enables were not tried.
- The locked reset proof does not elaborate on the gated banks (review S6).
- Mutants 105 and 106 survive; an enable mutant of a bank gate or a
  synthesis gate survives the locked testbench, and sign-off's draw took
  none (review C5, S5). Some synthesis gates open in nearly every cycle
  and save nothing (review C4).
- Every SRAM power figure is an estimate from Liberty and sign-off's array
  power.
