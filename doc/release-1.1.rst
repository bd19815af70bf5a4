Release 1.1 of the read response generator slice
=================================================

Release 1.1 is release 1.0 with functional ECO 1, made on the routed
database of release 1.0. It mends review row T1: a read now ends on the
entry that issued it, whatever error its tag map word holds. Release 1.0
stays as it was released and can still be built from the same commit
(level ``rrg``); release 1.1 is the level ``rrg_eco1``.

What changed
------------

- The read issuer keeps the entry and generation of every busy tag in
  2,048 flops, written with the tag map word. A completion ends its read
  when its tag is busy and its generation equals the kept one, on the kept
  entry (specification, Functional ECO 1).
- The RTL change and the testbench change are patches in ``eco/``, applied
  to a copy under ``build/eco/src``. The released ``rtl/`` is unchanged.
- The layout keeps the ports, pins, pin order, outline, placement and clock
  tree of release 1.0 but for the cells listed in
  ``signoff/rrg_eco1.frozen.toml``, as sign-off's frozen check shows.
- Each core scan chain grows from 960 or 961 flops to 1,088 or 1,089, and
  its order changes. Patterns must be generated from the routed netlist of
  release 1.1. Nothing else changes at the ports and registers.

Sign-off
--------

The level ``rrg_eco1`` includes the same locked limits as ``rrg`` and adds a
frozen table with the routed database of release 1.0 as its start. The
whole ``signoff run signoff/rrg_eco1.toml --record`` on the ECO's layout
printed SIGNOFF PASS (29 checks passed, 5 not applicable, the record check
among them since the run wrote its row of ``runs/signoff.csv``). From a new
checkout of commit b9cfe87 with an empty build folder, ``make signoff``
printed SIGNOFF PASS for ``rrg_eco1`` (30 passed) and SIGNOFF OPEN for
``rrg`` on the five T1 rows of ``tb/pending``, with every own check of both
layouts passing, and ``signoff run signoff/rrg_eco1.toml --release`` printed
SIGNOFF PASS (30 passed) with the same figures (runs/eco1.rst, Release runs
from a new checkout). The layout is the same DEF, byte for byte, in three
new clones with empty build folders.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, func, SS
     - +102.0 ps
     - +105.7 ps
   * - Hold slack, FF
     - +7.9 ps
     - +6.8 ps
   * - Transition and load
     - 13 of 13
     - 13 of 13
   * - Core clock skew and insertion, routed, own check
     - 43.3 ps, 318.1 ps
     - 51.7 ps, 330.0 ps
   * - Static IR drop, worst rail
     - 10.9 mV (1.56%)
     - 10.9 mV (1.56%)
   * - Power, testbench workload (estimate)
     - 74.6 mW
     - 78.1 mW
   * - Cell area
     - 13,519.6 um2
     - 15,162.6 um2
   * - Routed instances
     - 96,736
     - 108,260
   * - Cells added, removed, moved (frozen check)
     -
     - 11,772, 248, 159
   * - Testbench
     - ``test=ecc`` fails on T1 (listed)
     - 12 of 12, every pair of the tag map word; mutants 30 of 30 and 18 of
       20; 100% of lines and branches

Release 1.0 now gives SIGNOFF OPEN on five rows of ``tb/pending``, all from
review row T1: the ``test=ecc`` run that fails on it, the coverage and
mutant checks that cannot run while a run fails, and the gate-level runs
of ``test=ecc`` on its synthesized and routed netlists. Its own sign-off
ran without the eight entry-field pairs (doc/release-1.0.rst, Later
notes).

Views
-----

``make handoff`` writes the views of release 1.1 into ``build/handoff-eco1``
as it does those of release 1.0, and reads each one back. On the ECO's
layout the open timer read func at SS with +98.2 ps of setup and +12.0 ps
of hold slack, func at TT with +300.9 ps and +11.8 ps, and shift at FF with
+6.8 ps of hold slack. The pin order is that of release 1.0. The chain
table of the integration notes gives both releases.

Open items
----------

- Mutants 105 and 106 survive at the ECO's level. Mutant 105 can no longer
  show at the ports, because a read ends only on its recorded owner.
- One PSN may be read three times for one loss (review row M3).
- The reference model's completion check misreads a completion on a tag
  that is not outstanding under Verilator (review row B4).
- The ECO's last global route leaves four gcell edges over the 12% reserve,
  all with free tracks and no router marker, which the own routing check
  allows.
- The own floorplan check holds the ECO's routed utilization (68.1%) to
  70%, in place of the 65% of the placement.
- The owner flops have no check bits, and no test upsets them.
- Every figure that rests on the SRAMs is an estimate.
