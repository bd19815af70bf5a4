Power and cell area of releases 1.0 and 1.1 by cell group
==========================================================

Release 1.0 is the routed layout of the flow (variant ``base``) and release
1.1 is functional ECO 1 on that routed database (variant ``eco1``). The ECO
adds 2,048 owner flops (256 words of 8 bits) that recirculate through a
select every cycle, with their read selection, write decode and repair.
This record splits sign-off's power at the testbench workload and the cell
area of both releases into groups of cells, and finds what each hold and
repair buffer is there for. It changes no design file.

Runs
----

A new checkout of commit b9cfe87 in ``/var/cache/rrg-rel/src`` built both
releases into an empty build folder, ``/var/cache/rrg-rel/build``
(``make synth equivalence place cts final eco-final``, 11 min 32 s). Both
routed DEFs equal the released ones byte for byte:

.. list-table::
   :header-rows: 1

   * - Release
     - sha256 of the rebuilt ``6_final.def``
     - Released
   * - 1.0 (``base``)
     - ``ecd5650dc592dbf22153fd62e504eef19ae4cb01f02a76eae51634aa849c9562``
     - equal
   * - 1.1 (``eco1``)
     - ``9cc5708a78089c47440c846117950eb0a4e57a8c2cf40d027c9eeaedcc251a9a``
     - equal

In that checkout we ran sign-off's power check on each layout, one after
the other, and its placement check for the cell area, which the power check
does not give:

::

   signoff run signoff/rrg.toml --only power --out build/signoff/rrg.power -j 4
   signoff run signoff/rrg_eco1.toml --only power --out build/signoff/rrg_eco1.power -j 4
   signoff run signoff/rrg.toml --only placement --out build/signoff/rrg.placement -j 4
   signoff run signoff/rrg_eco1.toml --only placement --out build/signoff/rrg_eco1.placement -j 4

The power check ran the workload itself and needed no other check. It
printed, for release 1.0 and then for release 1.1::

   PASS  power        5 of 5 items passed, 826 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=74.601
   PASS  power        5 of 5 items passed, 1039 s
   figures: power_mw=78.055

with the items ``annotated 100 % (at least 95), of 306140 pins`` (348,774
for release 1.1), ``total 74.6 mW on the run test=workload, mode func,
corner TT`` (78.05 mW) and the workload's periods of 1.176 ns (``clk_core``),
1.112 ns (``clk_rx``) and 10 ns (``clk_reg``). Both ``power/instances.tsv``
files are byte for byte those of the earlier whole sign-off runs of the same
commit (``make signoff`` for release 1.0 and the run with ``--release`` for
release 1.1), and every power figure is the same.

The stage databases were listed with ``scripts/stage_instances.tcl``, run by
the tool that wrote them (``$PNR_EXE``, 4 threads), and the breakdown was
made with ``scripts/power_area_breakdown.py``:

::

   LAYOUTS="<the .odb of every stage>" OUT_DIR=<folder> $PNR_EXE -exit -no_init -threads 4 scripts/stage_instances.tcl

   python3 scripts/power_area_breakdown.py \
     --def build/flow_cts/results/asap7/rrg/eco1/6_final.def \
     --netlist build/flow_cts/results/asap7/rrg/eco1/6_final.v \
     --lef <technology LEF> --lef <L, R and SL cell LEFs> --lef <both SRAM LEFs> \
     --liberty <the 15 TT cell libraries> --liberty <both SRAM libraries> \
     --instances build/signoff/rrg_eco1.power/power/instances.tsv \
     --report build/signoff/rrg_eco1.power/report.json \
     --report build/signoff/rrg_eco1.placement/report.json \
     --activity build/signoff/rrg_eco1.power/activity/activity.tcl \
     --config signoff/rrg.limits.toml \
     --released build/flow_cts/results/asap7/rrg/base/6_final.def \
     --hold --stage 1_synth=<list>[,<log>] ... --stage eco1/6_final=<list>

Release 1.0 is the same without ``--released``, with its own files and
stages.

Method
------

The script reads the routed DEF with the LEFs for connectivity and cell
area, and the Liberty files of the power corner for registers, clock gates
and clock pins. It fails on a missing file, a line it cannot read, an
instance of the power table that the DEF lacks or the reverse, a placed
cell that the routed netlist lacks or the reverse, a cell of no known
origin, or a total more than 0.5% from sign-off's. Each instance goes to
one group:

- SRAMs, with the array power that the limits add (``macro_mw``, 2.0 mW
  per 256x64 and 3.5 mW per 256x128 macro, 21.5 mW in all) in a row of its
  own.
- Clock gates, and clock buffers and inverters: every cell passed when each
  clock pin is traced back to its port.
- Flops, with the ECO's new registers apart (2,048 owner bits and the
  three ``s2_owner_generation`` flops).
- Inverters on flop outputs: an inverter whose input is driven by a flop's
  QN.
- Logic, with the cones rebuilt by setup repair (``remap``) apart.
- Repair, hold and port buffers, the ``scan_en`` tree, and taps, endcaps
  and fill, by the names that each stage gives its cells.

A driver's switching power includes the charge of every pin on its net. We
move the share of the flops' clock pins from the clock buffers and gates to
a row of its own, at 0.5 C V^2 times the pin's transition rate in the
workload's activity file. C is the pin's TT capacitance (0.49 fF for
SDFHx1) and V is 0.7 V. A free-running pin has the rate 2f, which gives
C V^2 f (0.20 uW at 850.3 MHz). Every pin at the full rate would come to
3.39 mW on release 1.0 and 3.81 mW on release 1.1, against 1.76 and 2.18 mW
at the workload's rates, because most flops are behind clock gates.

The ECO's own cells are those whose names the routed DEF of release 1.0
lacks, fillers left out: 11,772 cells, the figure of sign-off's frozen
check. Both totals equal sign-off's to the fourth decimal (74.6006 and
78.0548 mW, 13,519.5966 and 15,162.5585 um2), and so do the internal,
switching and leakage sums.

Power and area by group
-----------------------

.. list-table:: Power at the workload (TT, mW) and cell area (um2)
   :header-rows: 1

   * - Group
     - 1.0 cells
     - 1.0 um2
     - 1.0 mW
     - 1.1 cells
     - 1.1 um2
     - 1.1 mW
     - ECO's own cells
     - ECO's own um2
     - ECO's own mW
   * - SRAMs, Liberty power
     - 10
     - 7,724.6
     - 24.300
     - 10
     - 7,724.6
     - 24.301
     - 0
     - 0
     - 0
   * - SRAMs, array power of the limits
     -
     -
     - 21.500
     -
     -
     - 21.500
     -
     -
     -
   * - Clock gates
     - 305
     - 113.3
     - 0.421
     - 305
     - 113.3
     - 0.424
     - 0
     - 0
     - 0
   * - Clock buffers and inverters
     - 1,544
     - 226.3
     - 4.058
     - 1,643
     - 246.2
     - 4.766
     - 99
     - 19.9
     - 0.604
   * - Flop clock pins on the clock nets
     - 16,617 pins
     -
     - 1.756
     - 18,661 pins
     -
     - 2.176
     - 2,051 pins
     -
     - 0.420
   * - Flops of release 1.0
     - 16,617
     - 6,146.3
     - 13.090
     - 16,610
     - 6,143.7
     - 13.120
     - 0
     - 0
     - 0
   * - Flops of the ECO
     -
     -
     -
     - 2,051
     - 747.6
     - 2.150
     - 2,051
     - 747.6
     - 2.150
   * - Inverters on flop outputs
     - 8,955
     - 429.1
     - 0.734
     - 10,385
     - 491.9
     - 0.766
     - 1,448
     - 63.7
     - 0.000
   * - Logic
     - 29,370
     - 3,245.6
     - 1.396
     - 34,067
     - 3,768.1
     - 1.427
     - 4,789
     - 538.3
     - 0.021
   * - Logic rebuilt by setup repair
     - 1,828
     - 162.9
     - 0.057
     - 1,821
     - 161.9
     - 0.057
     - 0
     - 0
     - 0
   * - Repair buffers (transition, load, setup)
     - 23,282
     - 2,328.4
     - 4.804
     - 25,879
     - 2,574.8
     - 4.875
     - 2,721
     - 255.7
     - 0.043
   * - Hold buffers
     - 5,934
     - 485.6
     - 0.964
     - 6,486
     - 519.8
     - 0.973
     - 552
     - 34.3
     - 0.008
   * - Port buffers
     - 2,543
     - 292.3
     - 1.519
     - 2,543
     - 292.3
     - 1.519
     - 0
     - 0
     - 0
   * - ``scan_en`` tree
     - 835
     - 89.7
     - 0.000
     - 947
     - 102.8
     - 0.001
     - 112
     - 13.1
     - 0.000
   * - Total (cells and area without SRAMs, taps and fill)
     - 91,213
     - 13,519.6
     - 74.601
     - 102,737
     - 15,162.6
     - 78.055
     - 11,772
     - 1,672.4
     - 3.248

Taps, endcaps and fill take no power (5,523 taps and endcaps, and 78,282
fillers in release 1.0). The flops' power is mostly internal (11.98 of
13.09 mW), which at a steady input is the clock pin's own. By clock:

.. list-table:: Flops by clock, release 1.1
   :header-rows: 1

   * - Flops
     - Clock
     - Count
     - Internal (mW)
     - Per flop (uW)
   * - Release 1.0
     - ``clk_core``, free-running
     - 3,515
     - 3.836
     - 1.09
   * - Release 1.0
     - ``clk_core``, behind clock gates
     - 11,851
     - 6.829
     - 0.58
   * - Release 1.0
     - ``clk_rx``, behind clock gates
     - 1,152
     - 1.300
     - 1.13
   * - Release 1.0
     - ``clk_reg`` (90) and free-running ``clk_rx`` (2)
     - 92
     - 0.008
     -
   * - ECO owner words and stage 2
     - ``clk_core``, free-running
     - 2,051
     - 2.145
     - 1.05

Of the ECO's 3.454 mW, its own cells take 3.248 mW. The owner flops
(2.150 mW), their clock pins (0.420 mW) and their leaf and branch buffers
(0.604 mW) make 3.174 mW, 92% of the increase. The read selection and write
selects take 0.021 mW, since the words change only when a tag is written,
and the owner flops' inverters and their switching take none for the same
reason. The released clock buffers take 0.10 mW more, from the new leaves on
their branch nets. In area the ECO adds 1,643.0 um2 (12.2%): 747.6 um2 of
flops, 538.3 um2 of logic, 255.7 um2 of repair buffers, 63.7 um2 of
inverters, 34.3 um2 of hold buffers and 33.0 um2 of clock and ``scan_en``
buffers, less the removed and resized cells.

Hold buffers
------------

Hold buffers that feed each other form one chain. Each chain is traced
back through other buffers and inverters to its start and forward to its
ends, and counted at the register or SRAM that it reaches. The capture
clock is found by tracing that register's clock pin to its port and the
nearest clock gate.

.. list-table:: Hold buffers by end and capture clock
   :header-rows: 1

   * - End, capture clock
     - 1.0 chains
     - 1.0 buffers
     - 1.0 um2
     - 1.0 mW
     - 1.1 buffers
     - of them the ECO's
   * - D, ``clk_core`` behind ``u_cmp_ingress.u_beat_0`` gates
     - 558
     - 1,736
     - 154.9
     - 0.453
     - 1,736
     - 0
   * - D, ``clk_core`` behind ``u_cmp_ingress.g_beat`` gates
     - 763
     - 849
     - 67.7
     - 0.191
     - 896
     - 47
   * - D, ``clk_core`` behind ``u_egress.u_stage`` gates
     - 309
     - 470
     - 38.7
     - 0.074
     - 470
     - 0
   * - D, ``clk_rx`` behind ``u_rx_pass`` first-stage gates
     - 311
     - 315
     - 24.0
     - 0.102
     - 318
     - 3
   * - D, ``clk_core`` behind ``u_sel_repeat.u_skid`` gates
     - 150
     - 287
     - 25.0
     - 0.014
     - 287
     - 0
   * - D, ``clk_core`` behind ``u_egress.u_skid`` gates
     - 266
     - 284
     - 21.3
     - 0.038
     - 294
     - 10
   * - D, ``clk_core`` behind 13 other gate groups
     - 531
     - 744
     - 58.3
     - 0.019
     - 744
     - 0
   * - D, ``clk_core`` free-running
     - 37
     - 64
     - 5.0
     - 0.009
     - 65
     - 1
   * - D, ``clk_reg``
     - 35
     - 58
     - 4.4
     - 0.000
     - 58
     - 0
   * - SI, ``clk_core`` free-running
     - 397
     - 465
     - 35.6
     - 0.009
     - 954
     - 489
   * - SI, behind clock gates, ``clk_rx`` or ``clk_reg``
     - 131
     - 163
     - 11.6
     - 0.010
     - 165
     - 2
   * - SRAM input pins
     - 324
     - 450
     - 34.6
     - 0.040
     - 450
     - 0
   * - Logic, a clock gate enable, free-running ``clk_rx``, or ends of
       several kinds
     - 33
     - 49
     - 4.2
     - 0.002
     - 49
     - 0
   * - Total
     - 3,845
     - 5,934
     - 485.6
     - 0.964
     - 6,486
     - 552

No chain ends at an output port. By start, release 1.0 has 2,395 buffers
on paths from input ports, 2,101 from a flop's QN to a D, 628 into an SI
(594 of them from a QN) and 450 into SRAM pins. The reasons:

- Input ports. Port budgets count from the mean clock arrival with a
  minimum input delay of 0, and the first registers of the completion
  data (``u_beat_0``), the ack skid, the receive bus and the register
  port's held words are clocked behind gates, later than that mean. Hold
  at FF is then made up at the flop, about three buffers on each
  completion input (1,736 in 558 chains, 0.45 mW since the data toggles
  every beat).
- Register to register D. All 1,976 such buffers whose chain has one
  launching and one capturing flop sit between flops behind different
  clock gates (or one gated and one free-running), mostly straight copies from ``u_beat_0`` into the beat
  pipeline (``g_beat``) and between the egress stage and skid. A copy has
  no logic delay, so the arrival difference of the two gated branches, the
  8 ps hold uncertainty and the 3% late derate on capture clock cells are
  made up by buffers.
- Scan shift. The SI of every scan flop is wired straight from the QN of
  the one before. Of the 16,609 links of release 1.0, the 11,992 whose two
  flops share a leaf buffer have no hold buffer. Of the 4,292 links between
  leaves of one gate or of the free-running tree, 466 have one (546
  buffers), and 58 of the 306 links across gates have one (66 buffers).
  These buffers take area but little power, since ``scan_en`` is low in the
  workload and their QN seldom change.
- SRAM pins. 450 buffers on 324 write data, address and enable inputs of
  the ten macros, from logic (352) and from flops (98).

The ECO added 552 hold buffers, 24 in its own repair stage and 528 in the
routed repair. Of these, 444 stand on shift links between two new owner
flops on different leaves, one a link. The new flops were cut into leaf
groups by place and stitched into the core chains in place order, so
778 of their links cross leaves, and 444 of those needed a buffer, against
none of the 1,257 links within one leaf. The other 108 are on 8 links from
a released flop into a new one, on released SI (39) and D paths (61,
mostly ``g_beat``), whose hold moved with the ECO's clock changes.

Repair buffers
--------------

Each repair buffer is dated by the first stage database that holds its
name. The repairs share one name counter, so within a stage each repair
command's buffers take consecutive numbers in the order of the stage's
log, and a command that inserted N buffers owns the N numbers from its
first one. The limit is what that command's log says it fixed (``Found ...
slew violations``, ``capacitance violations``, setup repair). The numbers
of the clock tree stage bear this out: 4,142 buffers of the design repair
from 29485 to 33638 (4,154 inserted), then the setup repair's 927 from 44338
to 45264 (927 inserted), then the hold buffers.

.. list-table:: Repair buffers by stage and limit
   :header-rows: 1

   * - Stage
     - Limit (log)
     - 1.0 buffers
     - um2
     - mW
     - 1.1 buffers
     - of them the ECO's
   * - ``2_1_floorplan``
     - setup (timing repair before placement)
     - 8
     - 0.6
     - 0.000
     - 8
     - 0
   * - ``3_3_place_gp``
     - design repair of timing-driven placement (transition, load, fanout,
       and buffering for timing), not split by the log
     - 15,566
     - 1,382.9
     - 3.166
     - 15,514
     - 0
   * - ``3_4_place_resized``
     - transition (1,853 slew violations) and load (6 capacitance
       violations)
     - 2,458
     - 274.1
     - 0.382
     - 2,425
     - 0
   * - ``4_1_cts``
     - transition (1,962 slew violations), one wire length
     - 4,142
     - 569.0
     - 0.626
     - 4,137
     - 0
   * - ``4_1_cts``
     - setup
     - 927
     - 85.8
     - 0.592
     - 912
     - 0
   * - ``5_1_grt``
     - transition (41 slew violations)
     - 181
     - 16.0
     - 0.037
     - 162
     - 0
   * - ``eco1/7_2_repair``
     - transition (1,618 slew violations), one wire length
     -
     -
     -
     - 1,713
     - 1,713
   * - ``eco1/7_2_repair``
     - setup
     -
     -
     -
     - 1,000
     - 1,000
   * - ``eco1/5_5_eco``
     - transition (9 and 3 slew violations)
     -
     -
     -
     - 8
     - 8
   * - Total
     -
     - 23,282
     - 2,328.4
     - 4.804
     - 25,879
     - 2,721

The ECO's 2,721 repair buffers take 255.7 um2 and 0.043 mW. The released
repair buffers fall from 23,282 to 23,158, where the ECO removed dead logic
and the routed repair changed nets.

Every repair and hold buffer tree hangs from the net of one original
driver. We give each tree one kind, in this order: a port (the driver or a
load is a port or a port buffer), SRAM pins (a load or the driver is a
macro), 32 loads or more, a span of 100 um or more (half perimeter of the
driver and loads), and the rest.

.. list-table:: Repair buffers by net kind
   :header-rows: 1

   * - Net kind
     - 1.0 buffers
     - um2
     - mW
     - ECO's own buffers
   * - Short, fewer than 32 loads
     - 11,067
     - 1,061.7
     - 1.836
     - 1,733
   * - Span of 100 um or more
     - 4,500
     - 486.5
     - 1.043
     - 237
   * - 32 loads or more (enables, selects, reset)
     - 3,476
     - 372.2
     - 0.496
     - 626
   * - Ports
     - 3,302
     - 335.2
     - 1.321
     - 6
   * - SRAM pins
     - 937
     - 72.8
     - 0.108
     - 119

On ports, 868 of the clock tree stage's 927 setup buffers hang from the
576 wires between the receive input buffers and the first receive stage,
which that repair alone may buffer. They take 0.59 mW, since the receive
bus runs at 900 MHz.

.. list-table:: Nets with the most repair buffers, release 1.0
   :header-rows: 1

   * - Driver
     - Buffers
     - Loads (most common)
     - Span (um)
   * - ``u_core_reset.second`` QN (core reset)
     - 228
     - 1,418 (351 OA211 B)
     - 294
   * - ``_07074_`` (load select of ``u_egress.u_out``)
     - 105
     - 1,010 (504 AO32 B2)
     - 269
   * - ``u_sel_repeat.op_read`` QN
     - 77
     - 711 (197 AO32 B1)
     - 161
   * - ``u_egress.skid_valid`` QN
     - 50
     - 1,289 (598 AO32 A1)
     - 277
   * - ``u_sel_repeat.skid_valid`` QN
     - 44
     - 258 (115 AO32 A1)
     - 121
   * - ``u_hdr_build._1927_``
     - 41
     - 163 (88 AO32 B2)
     - 238
   * - ``u_sel_repeat._09557_`` (bitmap banks)
     - 39
     - 328 (113 OA211 B)
     - 159
   * - ``u_hdr_build._1841_``
     - 39
     - 225 (98 AO32 A1)
     - 179
   * - ``u_sel_repeat.u_bitmap._0451_``
     - 38
     - 227 (58 OR4 B)
     - 128
   * - ``remap44025`` (``u_read_issue.u_pick_head``)
     - 37
     - 390 (95 OA332 C1)
     - 120
   * - ``remap44044``
     - 34
     - 302 (59 OA331 A3)
     - 119
   * - ``remap42974``
     - 31
     - 155 (24 AO32 B2)
     - 150
   * - ``u_sel_repeat._11564_``
     - 30
     - 206 (25 AO32 A1)
     - 102
   * - ``u_cmp_ingress._4066_``
     - 29
     - 161 (53 AO32 A1)
     - 173
   * - ``u_read_issue.skid_valid`` QN
     - 29
     - 155 (61 AO32 A1)
     - 49

Most of these nets are enables and selects of registers, whose loads are
the AO32 and OA211 cells that recirculate a scan flop's value, since the
scan flop has no enable. In release 1.1 the ECO's nets join the list:
``eco1__08859_``, ``eco1__08858_`` and ``eco1__08864_`` (45, 41 and 34
buffers, 257 or 258 loads, 230 to 240 of them AO32 B1 of the owner words'
selects) and ``u_read_issue.u_r6.g_slice[0].value[40]`` (32 buffers, 265
loads).

Where the power and area sit
----------------------------

- The SRAMs take 45.80 mW, 61% of 74.60 mW, and 21.50 mW of it is the
  array power that the limits add. Both parts are estimates from the SRAM
  models. The standard cells take 28.80 mW.
- Flops and the clock take 19.33 mW (26%): flops 13.09 mW, clock buffers
  4.06 mW, flop clock pins 1.76 mW and clock gates 0.42 mW. A flop on a
  free-running clock takes about 1.1 uW of internal power, and one behind
  a gate about 0.6 uW at this workload. Flops are 45% of the cell area
  (6,146 um2).
- The owner flops of release 1.1 recirculate on the free-running clock.
  With their clock pins and leaf buffers they take 3.17 mW, 92% of the
  ECO's 3.45 mW, while their selects and read selection take 0.02 mW. The
  2,051 new flops take 2.15 mW of internal power, against 3.84 mW for the
  3,515 free-running flops of release 1.0.
- Repair buffers take 4.80 mW and 2,328 um2 (17% of the cell area).
  Timing-driven placement put in two thirds of that power and three fifths
  of that area. Nets of 32 loads or more
  hold 3,476 of them (372 um2, 0.50 mW), mostly enables and selects into
  recirculating AO32 cells and the core reset. Port nets hold 3,302 (1.32
  mW, of which 0.59 mW on the receive bus wires).
- Inverters on flop outputs take 429 um2 and 0.73 mW (1.0%). The ECO adds
  1,448 that take no power at this workload.
- Hold buffers take 486 um2 and 0.96 mW. The completion data path into
  and through the gated beat registers holds 2,585 of them and 0.64 mW. Scan shift links hold
  628 in release 1.0 and 1,119 in release 1.1 (47 and 78 um2), at almost
  no power.
- Port buffers take 1.52 mW, logic 1.45 mW, and the ``scan_en`` tree none.

Own scripts on bad inputs
-------------------------

``scripts/power_area_breakdown.py`` was seen to fail on bad inputs, each
with exit code 1:

- The power table of release 1.0 without the line of
  ``u_sprayer.sent[9][5]$_SDFFE_PP0P_``:
  ``power_area_breakdown: FAIL: 1 DEF instances not in the power table (such as ['u_sprayer.sent[9][5]$_SDFFE_PP0P_']), 0 power table instances not in the DEF (such as [])``.
- The DEF of release 1.1 with the power table of release 1.0:
  ``FAIL: 16292 DEF instances not in the power table ...``.
- A row of four fields: ``FAIL: short.tsv:2: cannot read 'FILLER_0_1014 ...'``.
- A report whose ``power_mw`` is 1% high: ``FAIL: power_mw is 74.6006 here
  and 75.3466 by sign-off, -0.990%``.

Not run or open
---------------

- Only the power and placement checks ran on the rebuilt layouts. The
  other checks were taken as in the release records.
- Power is sign-off's, at TT on the one workload, without glitches. The
  SRAM power rests on the SRAM models and the limits' ``macro_mw``, so it
  is an estimate.
- The log of timing-driven placement does not say which of its 15,566
  buffers were for a limit and which for timing, so they stand as one
  group. No run was made to split them.
- The thresholds of the net kinds (32 loads, 100 um) are our own choice,
  and a tree that is both a port net and a long wire counts as a port.
- The flop clock pin row is an estimate from Liberty capacitance, and the
  cause given for the ECO's hold buffers on released D paths was not
  checked with the timer.
