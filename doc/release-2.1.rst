Release 2.1 of the read response generator slice
=================================================

Release 2.1 is an area recovery of release 2.0: the same RTL and netlist,
outline, pins and limits, laid out again by a flow that spends less area on
repair and hold buffers. It is the level ``rrg`` with its layout at commit
3bc07e1 and its pending list emptied at commit 04a1851, and its sign-off
verdict is ``SIGNOFF PASS rrg: 27 passed`` from a clean checkout of
04a1851, and ``SIGNOFF PASS rrg: 28 passed`` with ``--release`` (record
Release 2.1). It is a drop-in for release
2.0 at the LEF.

What changed against release 2.0
--------------------------------

- **Hold cells.** The hold repairs after the clock tree and at global route
  use the delay cells HB1xp67 to HB4xp67, which stay barred from every
  other repair. The routed repair keeps the flow's cell bars and uses BUFx2
  for hold.
- **Small gates.** The NAND, NOR, AOI and OAI gates of xp33 and xp5 are
  free to the layout's repairs. Synthesis keeps its cell set, so the
  netlist is release 2.0's (59,515 cells) and fills the frozen core at
  51.8%.
- **Routed sizing.** A stage after the routed mend takes every repair
  buffer and inverter, and every NAND, NOR, AOI and OAI gate, to the
  smallest size that keeps 72 ps of transition, the load limits and 40 ps of
  setup on extracted parasitics, and routes their nets again. The routed
  repair then aims setup at 35 ps.
- **RTL.** Unchanged since release 2.0 (the bank gates of commit 939e54e
  are the last change after the freeze).

Drop-in
-------

The LEF abstract of release 2.1 was compared with release 2.0's by
``scripts/compare_lef.py``, which passed: the same outline (211.68 x
177.12 um) and the same 2,732 pins with their directions, layers and 2,908
shapes. The file is equal byte for byte (sha256 0e3b577d...), and so is the
pin order file. The chain lengths (11 core chains
of 1,088 flops and 5 of 1,089, 2 of 577, 1 of 86) and the 780 clock gates
are those of release 2.0. The placement differs, and the chains are
stitched by location, so the order of the flops along each chain differs
from release 2.0's: scan patterns must come from release 2.1's own routed
netlist.

Figures
-------

From the sign-off run of commit 3bc07e1 from a clean checkout into an
empty build folder (``make signoff SIGNOFF_FLAGS=--record``), whose layout
the run of commit 04a1851 rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Cell area (goal at most 14,100 um2)
     - 14,487
     - 13,704
   * - Power at the workload (goal at most 72.0 mW)
     - 62.96
     - 61.36
   * - Setup, ``func`` at SS (goal at least +30 ps)
     - +47.1
     - +47.6
   * - Hold at FF; at SS (ps)
     - +9.6; +26.0
     - +8.4; +27.1
   * - Routed instances without fill
     - 104,151
     - 102,702
   * - Hold buffers; repair buffers (cells)
     - 7,541; 27,363
     - 5,457; 27,119
   * - Routed clock skew; insertion (ps)
     - 56.9; 339.2
     - 45.4; 309.0
   * - Trunk on M6 and M7; SLVT share
     - 98.1%; 2.7%
     - 98.2%; 2.8%
   * - Static IR drop, worst rail
     - 8.7 mV (1.25%)
     - 6.99 mV (1.00%)
   * - Wire length (um)
     - 853,468
     - 859,670

The SRAMs draw 35.35 mW of the power in both, by Liberty and the assumed
array power; every SRAM figure is an estimate.

Hand-off views
--------------

``make handoff`` wrote the GDS, the netlist and physical netlist, SPEF,
SDC of both modes, Liberty at SS, TT and FF, the LEF abstract and the pin
order file, and read each back. Their hashes and the routed DEF's stand in
``runs/releases.sha256`` under "release 2.1". The GDS carries the time it
was written in its library header, so its hash differs from build to
build; a rebuild is checked by its routed DEF and the other views.

Open
----

- The GDS of a rebuild cannot match the release's hash, since it holds the
  time it was written.
- Mutants 105 and 106 survive; an enable mutant of a synthesis gate or a
  bank gate survives the locked testbench, and sign-off's draw took none
  (review C5, S5). Some synthesis gates open in nearly every cycle
  (review C4).
- Register copies in place of buffer trees (review A3) were not tried.
- Every SRAM figure is an estimate: the macros have typical views only and
  no power figures of their own.
