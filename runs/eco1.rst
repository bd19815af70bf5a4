Functional ECO 1 on the routed layout of release 1.0
====================================================

The ECO keeps the entry and generation of every busy tag in flops (review
row T1, and F1 and F2 from the review of the patch) and is made on the
routed database of release 1.0, whose RTL and flow stay as released. The
stages are in ``eco/eco.mk`` and ``flow/eco1_*.tcl``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - What it does
   * - start
     - ``7_0_start``
     - copy of the released ``6_final``
   * - patch
     - ``7_1_patch``
     - cones of the patched synthesis copied in (``scripts/eco_cones.py``),
       dead logic removed, new cells placed with every released cell locked,
       new flops stitched into the core chains, new clock leaf buffers
   * - repair
     - ``7_2_repair``
     - leaf buffers hung on branches of matching insertion and sized, the
       new logic repaired for transition and setup with released cells kept
       and locked
   * - route
     - ``7_3_route``
     - incremental global route and detailed route of the changed nets
   * - mend, routed repair, mend, final
     - ``5_4_mend`` to ``6_final``
     - the release's stages, run on the ECO's variant

Netlist edit
------------

``scripts/eco_cones.py`` compares the released and the patched synthesis.
The patched netlist has 2,051 new registers (the 1,280 entry and 768
generation bits of the owner words, and three of ``s2_owner_generation``),
loses the seven flops of the kept word's entry field, and gives new inputs
to ``s2_entry`` and ``s3_ends_read``. Their cones hold 6,167 cells (569.9
um2). Fourteen other registers reach other registers in the two netlists
(redundant inputs of unchanged logic, such as the bank pick slots); they
keep their released cones, and the equivalence proof covers them.

::

   Cells added: 8218, 2051 of them registers
   Register inputs rewired: 8
   Registers removed: 7
   Dead cells removed: 66
   Core chain lengths before the ECO: 960 961 960 961 960 961 960 961 961 960 961 960 961 960 954 961
   New leaf buffers: 86 on 47 branch nets

The first patch kept the entry alone (1,280 flops, 3,885 cone cells) and
ended an uncorrectable word's read on the current generation. The review of
the patch found F1 and F2 (design review), and the owner words took the
generation too.

Attempts
--------

Each row is a whole ECO run from the released database, judged by our clock
check on the routed and extracted layout and by sign-off's electrical and
frozen checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - entry-only patch; leaves on the branch of the nearest released
       free-running leaf, two a branch
     - leaves sized to the mean reached only 193 to 290 ps against 337 ps:
       the nearest branches were early ones
   * - 2
     - owner generation added; leaves on branches whose leaves arrive
       within 10 to 25 ps of the mean, two to eight a branch
     - the last leaves went to branches 95 to 190 um away (up to 433 ps on
       the placement estimate), or loaded branches ran late (380 ps)
   * - 3
     - leaves further than 30 um get a copy of a branch driver, four a
       branch
     - routed skew 59.1 ps, insertion 338.0 ps; 22 leaf inputs over 80 ps
       (82.2 ps), and 3,011 released cells moved by the repair's
       legalization
   * - 4
     - two leaves a branch, copies for the rest; released cells locked
       through the repair stage
     - 109 released cells changed; insertion 359.5 ps, skew 80.1 ps, clock
       slew 101.6 ps at a new flop
   * - 5
     - leaf groups by halving their box in place of the serpentine order
     - insertion 353.4 ps, clock slew 123.4 ps: the setup repair of the new
       logic had moved new flops up to 45 um from their leaf groups
   * - 6
     - setup repair without cell moves or placing again; new flops, clock
       and scan enable buffers locked through the repair stage
     - insertion 333.5 ps, skew 54.8 ps, clock slew 53.3 ps (the release's
       pin); 92 released cells moved, 44 by the first routed mend and 48 by
       the routed repair, which also resized 14; sign-off equiv left tag map
       write data bit 59 undecided
   * - 7
     - that macro input takes the patched cone
     - equiv left bit 60 undecided in its place
   * - 8
     - all seven check-bit inputs of the tag map take the patched cones
     - equiv 6 of 6; every own check passes; the layout of this record

Result
------

The ECO's layout of the flow at commit d46c541 is the same DEF, byte for
byte, in the working build and in two new clones with empty build folders
(sha256 9cc5708a...), and so is the rebuilt layout of release 1.0
(ecd5650d...). The whole ``signoff run signoff/rrg_eco1.toml --record`` on
it, at 12 jobs, printed::

   SIGNOFF PASS rrg_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 4,298 s, with ``frozen 7 of 7`` against the released routed database,
``equiv 6 of 6`` against the patched synthesis, ``gatesim 24 of 24`` (case E1
among them, on the routed netlist) and ``goals 7 of 7``. The own checks
(``make eco-finish-checks``) passed:

::

   insertion 330.0 ps (limit 350) at u_reg_port.acknowledge$_SDFFE_PP0P_/CLK
   skew 51.7 ps (limit 80)
   trunk wire 16637.8 um, 98.3 % on M6+M7 (least 95 %)
   slvt share 3.7 % (limit 25 %)
   19 passed, 0 failed            (scan shift, every chain)
   1 passed, 0 failed             (four-state reset)
   overflow 4 gcell edges over the reserve, all with free tracks
   router markers 0
   check_floorplan: 27 passed, 0 failed   (scan balance 16 x 1088/1089)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Cells added, removed, moved, resized (sign-off frozen)
     -
     - 11,772, 248, 159, 16
   * - Nets routed again
     -
     - 15,185
   * - Routed instances (instance origins)
     - 96,736
     - 108,260
   * - Cell area (um2)
     - 13,519.6
     - 15,162.6
   * - Utilization of the routed layout
     - 63.2%
     - 68.1%
   * - Setup slack, func, SS
     - +102.0 ps
     - +105.7 ps
   * - Hold slack, FF and SS
     - +7.9 ps, +22.2 ps
     - +6.8 ps, +11.7 ps
   * - Core clock skew and insertion, routed, own check
     - 43.3 ps, 318.1 ps
     - 51.7 ps, 330.0 ps
   * - Router markers
     - 0
     - 0
   * - Static IR drop, worst rail
     - 10.9 mV (1.56%)
     - 10.9 mV (1.56%)
   * - Power, testbench workload
     - 74.6 mW
     - 78.1 mW
   * - Wire length
     - 858,696 um
     - 967,614 um

The setup repair of the new logic at placement took the read selection into
``s2_entry`` from -262 ps to +86 ps (``7_2_repair``), and the routed repair
added 528 hold buffers; the worst hold endpoints before it were scan inputs
of new owner flops. The released cells
that moved did so by a few sites, in the first mend around three router
markers and in the routed repair's legalization.

``make eco-handoff`` wrote and read back the views of the ECO's layout in
206 s: the open timer read func at SS with +98.2 ps of setup and +12.0 ps of
hold slack, func at TT with +300.9 ps and +11.8 ps, and shift at FF with
+6.8 ps of hold slack.

Release runs from a new checkout
--------------------------------

A new checkout of commit b9cfe87 (the flow of d46c541; only make rules of
the patched copy and documents changed since) with an empty build folder
built both layouts with ``make synth equivalence place cts final eco-final``
in 16 minutes, to the same DEFs byte for byte (base ecd5650d..., ECO
9cc5708a...). On that build:

- ``make signoff SIGNOFF_JOBS=7`` printed, for release 1.0 and then for
  release 1.1::

     SIGNOFF OPEN rrg (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS rrg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  Every open item of ``rrg`` is one of the five rows of ``tb/pending``, all
  from review row T1. The own checks of both layouts passed, with the
  figures of the result above for the ECO (insertion 330.0 ps, skew
  51.7 ps, trunk 98.3%, SLVT 3.7%, scan 19 of 19, reset, 4 edges over the
  reserve with free tracks and 0 markers, floorplan 27 of 27) and those of
  the release record for release 1.0 (insertion 318.1 ps, skew 43.3 ps,
  trunk 98.2%, SLVT 4.1%, scan 19 of 19, reset, 1 edge and 0 markers).
  The make exited 0.
- ``signoff run signoff/rrg_eco1.toml --release -j 7`` (in a folder of its
  own, beside the first) printed in 3,462 s::

     SIGNOFF PASS rrg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  with ``frozen 7 of 7``, ``record 18 of 18`` against the row of
  ``runs/signoff.csv``, and the same figures as the record run: setup
  +105.7 ps (func, SS), hold +6.8 ps (FF) and +11.7 ps (SS), power
  78.1 mW, IR drop 10.9 mV, cells added, removed, moved and resized
  11,772, 248, 159 and 16.
- ``make handoff`` wrote and read back the views of both layouts; those of
  the ECO read func at SS +98.2 ps and +12.0 ps, func at TT +300.9 ps and
  +11.8 ps, and shift at FF +6.8 ps of hold slack, as before.

The record run wrote that row, so its ``record`` check had nothing to
judge (29 passed); these two runs compared their figures with it (30
passed).

``.ci/run`` on another clean checkout of b9cfe87, with an empty HOME, ran
its seven steps in 731 s: ``7 passed, 0 failed``, the function step of
release 1.0 OPEN on the same T1 rows.

The first try of the release run was stopped after five minutes and run
again: a hand-off started beside it remade the patched copy under
``build/eco/src`` while the run read it. The copy's stamp hashed the file
list of the description that each make was given, which inside a sub-make
is the patched copy, so every call remade the copy. Commit b9cfe87 hashes
the released files in every make, and the copy is now made again only when
they or the patches change.

Own scripts on bad inputs
-------------------------

Each new script was seen to fail once on a bad input:

- ``scripts/eco_cones.py`` with ``--changed 'u_nothing*'``:
  ``eco_cones: FAIL: --changed u_nothing* names no register of both netlists``.
- ``scripts/eco_frozen.py`` with a pattern that matches no new cell:
  ``eco_frozen: FAIL: pattern u_nothing* matches no new cell``.
- ``scripts/free_sites.tcl`` on the placed DEF, which has no fillers:
  ``free_sites: FAIL: the layout has no fillers, so its free sites are not marked``.
- The floorplan check on the ECO's layout with the placement's bound of
  65%: ``FAIL placed_utilization: 68.1% of the core ... at most 65%``.

Not run or open
---------------

- The frozen table is generated from the built layout and committed; a
  change to the flow needs ``make eco-frozen`` again, and
  ``make eco-frozen-check`` compares the two.
- The flow is sensitive to small changes: the seven check-bit cones alone
  moved the added cells from 12,251 to 13,203 and back to 11,772 over three
  runs, because the setup repair of the spread new logic varies. The goals
  leave room for that.
