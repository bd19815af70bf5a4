Release 2.0 of the read response generator slice
=================================================

Release 2.0 is the full-layer revision of release 1.1: the same function,
built again from RTL through a new layout. It is the level ``rrg`` at
commit 46d9896, and its sign-off verdict is ``SIGNOFF OPEN rrg: 26 passed;
open: goals``, open on the cell area goal alone (record Release 2.0,
closure). It is not signed off, and it is not a drop-in for release 1.1.

What changed against release 1.1
--------------------------------

- **Fold.** The fix of functional ECO 1 is in ``rtl/``; the ECO's patches,
  stages and level are gone. The testbench equals release 1.1's.
- **Owner gates.** Each owner word of the read issuer sits behind a clock
  gate of its own, which its write opens.
- **Recovery.** Synthesis turns register enables of four bits or more into
  clock gates; the clock tree builds leaf clusters of up to 32 sinks within
  50 um; each of the eight bank macros is clocked through a clock gate that
  its port enable opens (a change after the RTL freeze, specification
  section RTL freeze). No cell stands under an M3 strap, which removed the
  M2 shorts of the first pass at their cause.
- **Outline.** Core 207.36 x 172.80 um, die 211.68 x 177.12 um (37,493 um2),
  against 201.53 x 167.94 and 205.85 x 172.26 um.
- **Pins.** Every pin keeps its edge, layer and order; the pins of an edge
  spread over its new length, so every position differs. The pin order
  file gives them.
- **Chains.** 16 core chains of 1,088 or 1,089 flops, 2 of 577 and 1 of 86,
  stitched again on the new placement: patterns come from release 2.0's
  own routed netlist.
- **Clock gates.** 780, all with ``scan_en`` as test enable.

Figures
-------

From the release run (a clean clone of commit 46d9896 into an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record``): setup +47.1 ps at SS,
hold +9.6 ps at FF and +26.0 ps at SS; power 62.96 mW at the workload
(goal 72.0); cell area 14,487 um2 (goal 14,100, missed); 104,151 routed
instances without fill; routed clock skew 56.9 ps and insertion 339.2 ps;
trunk 98.1% on M6 and M7; SLVT 2.7%; IR drop 8.7 mV (1.25%); 0 router
markers. The run with ``--release`` failed on the cell area alone.

Hand-off views
--------------

``make handoff`` wrote the GDS, the netlist and physical netlist, SPEF,
SDC of both modes, Liberty at SS, TT and FF, the LEF abstract and the pin
order file, and read each back. Their hashes and the routed DEF's stand in
``runs/releases.sha256`` under "release 2.0".

Open
----

- Cell area 14,487 um2 against 14,100 (``tb/pending``): the scan flops are
  6,897 um2, and three attempts moved it by no more than a draw's noise.
- The locked reset proof does not elaborate on the gated bank macros
  (review S6).
- Mutants 105 and 106 survive; an enable mutant of a synthesis gate or a bank
  gate survives the locked testbench, and sign-off's draw took none (review
  C5, S5). Some synthesis gates open in nearly every cycle (review C4).
- Every SRAM figure is an estimate: the macros have typical views only and
  no power figures of their own.
