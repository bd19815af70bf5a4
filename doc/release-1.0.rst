Release 1.0 of the read response generator slice
=================================================

Release 1.0 is the 32-entry ``rrg`` on its 1.2:1 core, from the RTL frozen
at commit 4c79e9b and the flow of commit e15d801. Chip integration
takes it twice, once for each 400G port, and can rebuild every view from
that commit.

Sign-off
--------

Both sign-off runs of the release layout printed SIGNOFF PASS. The whole run with ``--record``, from a new clone of commit e15d801 with an empty build folder (``make signoff SIGNOFF_FLAGS=--record``), passed 28 checks with 6 not applicable, and every own layout check passed. The release bars (``signoff run signoff/rrg.toml --release``, on a second clone at commit 02d61ac, which adds only the whole record, reading the same built layout) passed as well. A first release run, at commit 7afb1fd with only part of the record renewed, failed the record check alone on the cell area (13,520 um2 against 13,251, 4 um2 beyond the 2% band). One functional miss is open (review row T1, below), and its failing bit pairs are not among the sign-off runs, so the sign-off does not cover them.

Both runs read the layout that a new clone of the commit built into an empty
build folder (``make synth equivalence place cts final`` at 8 threads, 12
minutes). That routed DEF is the same, byte for byte, as the one of the
trial run ``exp2`` of the run record Routed layout at 32 entries, 1.2:1
outline, with the routed repair's hold aim of 8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup slack, func, SS
     - +102.0 ps
   * - Hold slack, FF
     - +7.9 ps (+22.2 ps at SS)
   * - Transition and load, every corner and mode
     - 13 of 13 items
   * - Static IR drop, VDD and VSS
     - 10.9 mV (1.56%), 7.8 mV (1.11%) (estimates)
   * - Power, testbench workload, TT
     - 74.6 mW (estimate)
   * - Die, core
     - 205.85 x 172.26 um (35,459 um2), 201.53 x 167.94 um (1.200:1)
   * - Placed instances
     - 96,736 (spec, Size)
   * - Core clock, routed and extracted, SS
     - insertion 318.1 ps, skew 43.3 ps; 98.2% of the trunk on M6-M7
   * - Testbench
     - 12 of 12 runs; mutants 30 of 30 and 18 of 20; 100% of lines and branches

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the routed
database and reads each one back before it writes ``manifest.txt`` with the
size, hash and commit of each file. Nothing built is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS, the SRAMs as the kit provides them
     - ``rrg.gds``
   * - Routed netlist, without and with physical cells
     - ``rrg.v``, ``rrg_physical.v``
   * - Parasitics at SS, TT and FF (one rule set in the kit, so the three
       agree)
     - ``rrg_ss.spef``, ``rrg_tt.spef``, ``rrg_ff.spef``
   * - Liberty at SS, TT and FF, each written in a run of its own
     - ``rrg_ss.lib``, ``rrg_tt.lib``, ``rrg_ff.lib``
   * - LEF abstract, obstructions on M1 to M7, supply pins on M8 and M9
     - ``rrg.lef``
   * - Constraints of each mode with the grade settings, flat
     - ``rrg_func.sdc``, ``rrg_shift.sdc``
   * - Pin order by edge, layer and position
     - ``rrg_pin_order.csv``

``make handoff`` on the release clone wrote and read back every view in 242
s (manifest commit e15d801, tree clean). The open timer read func at SS with
+98.2 ps of setup and +23.4 ps of hold slack, func at TT with +305.4 ps and
+16.2 ps, and shift at FF with +9.3 ps of hold slack. KLayout read the GDS
and the LEF, and the physical netlist matched the DEF.

Open items
----------

``signoff/pending`` is empty. These items are open and listed:

- A tag map word with a double error in its entry field ends its read on
  another entry, which is then never freed (review row T1). The eight bit
  pairs that show it fail in the testbench and run only with
  ``+tag_entry_pairs``, so the sign-off runs do not include them. The RTL
  is frozen. The fix is to keep each busy tag's entry in flops.
- Mutant 105 (``read_idle`` with one select stuck at 1) survives, because
  only the miss above can make it visible at the ports.
- One PSN can be read three times for one loss (review row M3), as the
  interface states.
- The interface does not give the data that ``CTX_CMD`` reads from a context
  word with an uncorrectable error, so the testbench checks only its count.
- The last global route ends with one gcell edge one track over the 12%
  reserve, with free tracks. The detailed route has no marker, and the own
  routing check allows exactly this case.
- Every figure that rests on the SRAMs is an estimate, because their timing
  view is typical only and their power is the limits' figure.

The release is the commit that carries these notes, tagged ``v1.0``. If the tag does not reach the shared repository, that commit is named by the closing record of the release in ``runs/route-32-fifth.rst``.

Later notes
-----------

These notes were added with release 1.1 and change nothing in release 1.0.

- The sign-off of release 1.0 ran without the eight entry-field pairs of
  the tag map sweep. The released testbench now runs them by default in
  ``test=ecc``, which fails on release 1.0, and ``tb/pending`` lists that run
  with T1 as its reason. Sign-off's coverage and mutant checks cannot run
  while a run fails on the clean design, so they are listed too, and the
  level ``rrg`` now gives SIGNOFF OPEN on those three rows.
- A review of the fix found that release 1.0 also ends a live read when a
  stale completion meets a double error on its reused tag map word after a
  core reset (review rows E2 and F1). The testbench of release 1.1 shows it
  in ``test=core_reset``.
- The interface now gives what a ``CTX_CMD`` read returns from a context word
  with an uncorrectable error (the data bits as stored), and ``test=ecc``
  checks that data on release 1.0 too.
- The ``v1.0`` tag did not reach the shared repository. Release 1.0 is the
  layout of commit e15d801 with the record of commit 02d61ac.
