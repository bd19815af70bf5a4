Release 2.2 of the read response generator slice
=================================================

Release 2.2 mends two data faults of release 2.1's RTL, each of which let a
response leave with the data of another host memory, and lays the design
out again with release 2.1's outline, pins and limits. It is the level
``rrg`` at commit c45ccb8, and its sign-off verdict is ``SIGNOFF PASS rrg: 27 passed`` from a
clean checkout (record Release 2.2). It is a drop-in for release 2.1 at the
LEF.

What changed against release 2.1
--------------------------------

- **Deadline of a READ.** A READ's retransmit deadline is armed when its
  job writes the QP's context at the head of the read issuer's queue, not
  at allocation, and the entry expires only after that. An expiry of a READ
  that waited in the queue read the context that the register port or an
  earlier READ had left, and its resend went to that address (review D1).
- **Tag generation.** The generation has no reset and advances once after
  each core reset. The register-port reset leaves it and the core's traffic
  as they are. A register-port reset and then a core reset, or both
  together, used to bring back the generation of reads still at the host
  (review D2). The generation repeats after eight core resets, which the
  interface note gives as the bound for a read held at the host. Its value
  after power-on is free, so a four-state simulation of the top must start
  it from a two-state value (integration notes, Resets).
- **Interface note.** When the context is written and the deadline armed,
  what a register-port reset does, and the points of the registers, records,
  credits and resets that a reader had to guess.
- **Layout.** Every input that still reaches a cell other than a buffer
  after the clock tree gets a kept buffer at its pin (``rst_reg_n`` among
  them), and the routed sizing holds transitions at 68 ps. The flow is
  otherwise release 2.1's.

Drop-in
-------

The LEF abstract and the pin order file of release 2.2 are equal byte for
byte to release 2.1's (sha256 0e3b577d... and bd168628...), so the outline
(211.68 x 177.12 um) and the 2,732 pins with their layers and shapes are
unchanged. The core chains hold 11 x 1,091 and 5 x 1,092 flops, with 2 of
577 and 1 of 86, and there are 782 clock gates, so scan patterns must come
from release 2.2's own routed netlist.

Figures
-------

From the sign-off run of commit c45ccb8 from a clean checkout into an
empty build folder (``make signoff SIGNOFF_FLAGS=--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Cell area (goal at most 14,100 um2)
     - 13,704
     - 13,708
   * - Power at the workload (goal at most 72.0 mW)
     - 61.36
     - 61.42
   * - Setup, ``func`` at SS (goal at least +30 ps)
     - +47.6
     - +46.0
   * - Hold at FF; at SS (ps)
     - +8.4; +27.1
     - +8.7; +27.2
   * - Routed instances without fill
     - 102,702
     - 103,140
   * - Routed clock skew; insertion (ps)
     - 45.4; 309.0
     - 60.8; 330.8
   * - Trunk on M6 and M7; SLVT share
     - 98.2%; 2.8%
     - 98.3%; 3.0%
   * - Static IR drop, worst rail
     - 6.99 mV (1.00%)
     - 8.08 mV (1.15%)

The SRAMs' power rests on Liberty and the assumed array power; every SRAM
figure is an estimate.

Hand-off views
--------------

``make handoff`` wrote the GDS, the netlist and physical netlist, SPEF,
SDC of both modes, Liberty at SS, TT and FF, the LEF abstract and the pin
order file, and read each back. Their hashes and the routed DEF's stand in
``runs/releases.sha256`` under "release 2.2". The GDS carries the time it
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
- Every SRAM figure is an estimate: the macros have typical views only and
  no power figures of their own.
