Release 2.3 of the read response generator slice
=================================================

Release 2.3 lays release 2.2's RTL and netlist out again so that every pin
of the clock network meets the SDC's clock-path transition limit of 50 ps,
which release 2.2's layout missed at 24 pins at SS (review K1). It is the
level ``rrg`` at commit 8daeb7e, and its sign-off verdict is ``SIGNOFF PASS
rrg: 27 passed`` from a clean checkout (record Release 2.3), with every own
layout check passing. It is a drop-in for release 2.2 at the LEF.

What changed against release 2.2
--------------------------------

- **Clock tree.** The tree buffers and clock gates are fixed in place from
  the built tree on, so that the repairs after the tree no longer push
  them aside. A tree buffer whose net has a load above the aim takes the
  next larger tree buffer, on the placement estimate after the tree is
  built (aim 42 ps) and on the global routes of the repaired design (aim
  44 ps).
- **Own check.** ``clock_slew`` holds every pin of the clock network, from
  the clock pins through the tree buffers and clock gates to the registers
  and SRAMs, to the SDC's clock-path limit, in both modes at SS, TT and FF.
  Sign-off's electrical check does not judge clock paths against that
  limit. The check fails on release 2.2's layout.
- The RTL, netlist, placement, outline, pins and limits are release 2.2's.

Drop-in
-------

The LEF abstract and the pin order file of release 2.3 are equal byte for
byte to release 2.2's (sha256 0e3b577d... and bd168628...), so the outline
(211.68 x 177.12 um) and the 2,732 pins with their layers and shapes are
unchanged. The clock insertion delay differs (below), so a top that
balances to release 2.2's figures must balance again to release 2.3's
Liberty views. Scan patterns come from release 2.3's own routed netlist.

Figures
-------

From the sign-off run of commit 8daeb7e from a clean checkout into an
empty build folder (``make signoff SIGNOFF_FLAGS=--record``), and its own
layout checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Clock-path slew at SS, worst (limit 50 ps)
     - 60.1 ps, 24 pins over
     - 43.6 ps
   * - Cell area (goal at most 14,100 um2)
     - 13,708
     - 13,725
   * - Power at the workload (goal at most 72.0 mW)
     - 61.42
     - 61.44
   * - Setup, ``func`` at SS (goal at least +30 ps)
     - +46.0
     - +43.9
   * - Hold at FF; at SS (ps)
     - +8.7; +27.2
     - +9.0; +21.4
   * - Routed instances without fill
     - 103,140
     - 102,572
   * - Routed clock skew; insertion (ps)
     - 60.8; 330.8
     - 54.5; 323.9
   * - Trunk on M6 and M7; SLVT share
     - 98.3%; 3.0%
     - 98.2%; 2.7%
   * - Static IR drop, worst rail
     - 8.08 mV (1.15%)
     - 7.77 mV (1.11%)

The SRAMs' power rests on Liberty and the assumed array power; every SRAM
figure is an estimate.

Hand-off views
--------------

``make handoff`` wrote the GDS, the netlist and physical netlist, SPEF,
SDC of both modes, Liberty at SS, TT and FF, the LEF abstract and the pin
order file, and read each back. Their hashes and the routed DEF's stand in
``runs/releases.sha256`` under "release 2.3". The GDS carries the time it
was written, so its hash differs from build to build.

Open
----

- Mutants 105 and 106 survive; an enable mutant of a synthesis gate or a
  bank gate survives the testbench, and sign-off's draw took none (review
  C5, S5). Some synthesis gates open in nearly every cycle (review C4).
- Two checks of the testbench depend on the random stimulus (R6 in
  ``test=core_reset`` and the timer count of ``test=side_reset``) and were
  seen to fail when other tests of their runs changed (record Release
  2.2).
- Register copies in place of buffer trees (review A3) were not tried.
- The run with ``--release`` was not made for this release.
- Every SRAM figure is an estimate: the macros have typical views only and
  no power figures of their own.
