Testbench for functional ECO 1: tag map pairs, CTX_CMD data and tag owners
============================================================================

Release 1.0 ended a read on the entry named by its tag map word, so a double
error in the entry field [38:32] ended it on another entry (review row T1).
The testbench left those eight bit pairs out unless ``+tag_entry_pairs`` was
given. We now run them in the released testbench, check the data that a
``CTX_CMD`` read returns from an uncorrectable context word, and add the
cases of the ECO as ``eco/tb.patch``. No RTL file changed. Scratch copies of
the RTL, patched bench trees and quick builds are under ``build/tb-eco`` and
``build/tb-quick``.

Released testbench
------------------

The tag map sweep in the ``ecc`` run now takes all 64 pairs of the word, and
the plusarg is gone. The run fails on release 1.0 as expected::

   ERROR ABORT_STATUS shows no ended abort after 40 reads (00000000)

The interface now gives the data of a ``CTX_CMD`` read from a context word
with a double error. The decoder flips a data bit only when the syndrome
equals that bit's column, and every data column has odd weight of at least 3.
Two flipped bits give an even syndrome, which matches no column, so the 120
data bits load ``CTX_DATA0`` to ``CTX_DATA3`` as stored. The ``ecc`` run
checks this twice:

- after the injected double error of QP 61, the word must read with bits 0
  and 1 inverted;
- in the context sweep, every adjacent pair is read back from each data word
  that holds a flipped bit, and from all four when a check bit is flipped.

Both checks failed on a scratch RTL that loads zeros on a double error::

   ERROR ecc: CTX_CMD read of a double context error gives 000000000000000000000000000000, expected 0000a0bc2e0a314839698c40410003 as stored
   ERROR context columns: bits 0 and 1 flipped, CTX_DATA0 reads 00000000, expected c17adf52 as stored

Sign-off with a failing run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command takes the ``ecc`` run's failure in ``bench`` as expected. Coverage
and mutants, however, need every run to pass on the clean RTL, and cannot
judge anything while one fails::

   ERROR coverage     1 of 2 items passed, 599 s
           error run: run test=ecc of rrg_tb does not pass: BENCH FAIL, ...
   ERROR mutants      0 of 1 items passed, 1194 s
           error run: with no mutant on, run test=ecc of rrg_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, ...

Every run of the bench feeds both checks, and the bench has its twelve runs,
so no run can hold the pairs without stopping them. We list all three items
in ``tb/pending``, with the figures of ``bench-closure.rst`` as the last
measured ones. The ECO's configuration measures coverage and mutants on the
patched design, where every run passes. With the three rows, ``signoff run
signoff/rrg.toml --only lock,design,bench,mutants,coverage`` ends with::

   SIGNOFF PARTIAL rrg (not signed off): 2 passed; open: bench, coverage, mutants; not run: gatesim, ...

The command accepts only one list of open items, so ``tb/pending`` and
``signoff/pending`` cannot both stand in the project.

ECO testbench
-------------

``eco/tb.patch`` applies after ``eco/rtl.patch`` in ``make eco-src``. It
widens the tag map sweep to every pair of the word and adds three cases
inside the existing runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it does
   * - ECC_TAG_COLUMNS
     - ecc
     - Every single error and every double error of the 64 stored bits, one
       on each completion. See the next section.
   * - E1
     - latency
     - QP 104 reads nine PSNs and keeps the last read outstanding. QP 105
       then issues eight first reads with ``cmp_valid`` low for 20 cycles
       before and all through, on tags that QP 104 used last (8 of 8 in the
       run). Both entries must end and take a new READ.
   * - E2
     - core_reset
     - The last read of QP 100 is outstanding at a core reset. QP 102 holds
       an entry and QP 101's reads take the stale tag. The word gets a double
       error, the stale completion arrives, and the word is then repaired. QP
       103's reads must not take the tag, and QP 101's read must leave once
       under its own header. Three trials flip a pair in the entry field, in
       the PSN field and in the generation field, the last chosen so that
       the word's generation reads as the stale one.
   * - REGISTER_RESET_DOUBLE
     - side_reset
     - A register-port reset clears the generation while reads of QP 74 are
       outstanding. One word gets a double error in the generation field.
       Its completion must still end the read, so an abort of the entry
       ends.

REGISTER_RESET_DOUBLE follows from E2. A first form of the RTL patch ended
a read on ``s2_busy && ((s2_double && s2_current) || s2_map_generation ==
s2_generation)``. It failed the generation trial of E2 and the register
reset case, and ``eco/rtl.patch`` now keeps the generation of each tag's read
in flops beside its entry.

E1 cannot fail on the RTL, where the owner flops are clocked in every cycle.
A scratch RTL that writes an owner only while a beat is in the ingress stages
stands in for a gated branch, and fails::

   ERROR E1: QP 105 not finished in 3000 cycles
   ERROR QP 105 found no free entry in 20000 cycles at 31131

.. list-table:: Patched testbench, Verilator, failing runs
   :header-rows: 1

   * - RTL
     - Failing runs
     - First error
   * - release 1.0
     - ecc, core_reset
     - ``rdreq at 4690 reuses tag 2 which is outstanding`` (E2, entry pair);
       ``the entry of QP 66, flips 0 to 127 (entry field pairs), was not
       freed by its abort``
   * - first form of the RTL patch
     - core_reset, side_reset
     - ``rdreq at 5191 reuses tag 2 which is outstanding`` (E2, generation
       pair); ``ABORT_STATUS shows no ended abort after 40 reads``
   * - ``eco/rtl.patch``
     - none
     -

E2 sends only the one stale completion, on a tag that is outstanding again.
The model's completion check (``!read_of.exists(tag) || read_of[tag]...``)
is built by Verilator without the short circuit, and the associative read
inserts a default read, so a completion on a tag that is not outstanding
later shows as a reused tag. R6 passes, so its stale completions all arrive
on tags that are outstanding again.

Tag map sweep over every pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released sweep flips each stored bit with the next one, which is 64 of
the 2,016 pairs of the 64 stored bits (57 data and 7 check bits). In the
ECO's bench the ``ecc`` run flips each bit alone and every pair, one flip in
the stored word just before its completion is let go from the host. A
single error must give the response it would have given, and a double error
must drop the completion, count as uncorrectable and end the read on its own
entry.

- The 2,080 flips take 17 READs on QPs 66 to 82, at most 128 PSNs each.
  ``ECC_COUNTS`` and ``ECC_ADDRESS`` are checked and cleared after each READ,
  because the counts saturate at 255.
- Every entry stays live until the last READ is done, so the READs take 17
  entries (0 to 16, since entries are allocated first free) and a read that
  ends on a wrong entry can land on a live one. ``RTO`` is 60,000 ticks
  (240,000 cycles) during the sweep, so that no entry expires before its
  abort.
- The entries are then aborted one at a time. Each must free and show its QP
  in ``ABORT_STATUS``, and only the PSNs with a single error may have left,
  once each.
- The 420 pairs that touch the entry field [38:32] come first, in four
  READs of their own. The single errors and the 1,596 other pairs follow in
  13 READs. On release 1.0 a read that an entry pair ends on the wrong entry
  lands on one of the first four entries or on a free one, which its next
  allocation clears, so the failure stays with those four READs.

The run reports::

   tag map columns: 64 single and 2016 double errors over 17 READs

Pair sweep on faulty RTL
~~~~~~~~~~~~~~~~~~~~~~~~

We applied only ``eco/tb.patch`` to a scratch copy of the released sources
and ran the twelve runs in a quick Verilator build (``-O0``). ``ecc`` and
``core_reset`` fail, the other ten pass. In ``ecc`` exactly the four READs of
entry pairs fail, and the other 13 free after their aborts::

   ERROR ABORT_STATUS shows no ended abort after 40 reads (00000000)
   ERROR tag map columns: the entry of QP 66, flips 0 to 127 (entry field pairs), was not freed by its abort
   ERROR ABORT_STATUS shows no ended abort after 40 reads (00000000)
   ERROR tag map columns: the entry of QP 67, flips 128 to 255 (entry field pairs), was not freed by its abort
   ERROR ABORT_STATUS shows no ended abort after 40 reads (00000000)
   ERROR tag map columns: the entry of QP 68, flips 256 to 383 (entry field pairs), was not freed by its abort
   ERROR ABORT_STATUS shows no ended abort after 40 reads (00000000)
   ERROR tag map columns: the entry of QP 69, flips 384 to 419 (entry field pairs), was not freed by its abort
   tag map columns: 64 single and 2016 double errors over 17 READs
   8 bench errors, 0 model errors
   BENCH FAIL

The counts, addresses and responses of the sweep are right on release 1.0,
so only the abort check sees review row T1. Three scratch faults in
the patched RTL show that the other checks fail too:

.. list-table:: ``ecc`` run of the patched testbench on scratch faults
   :header-rows: 1

   * - Fault
     - First error
   * - ``s2_double`` left out of ``s2_drop``
     - ``egress at 51031 header ... (QP 66 PSN 4587577 resend 0) matches no
       accepted completion``
   * - ``tag_uncorrectable`` not set for odd tags
     - ``tag map columns: ECC_COUNTS 40000000 after 0 single and 128 double
       errors on QP 66``
   * - QP field [7:0] taken from the word before correction
     - ``tag map columns: QP 70 PSN 4587520 left 0 times with bit 0
       flipped``, and the same for bits 1 to 7

Mutant 105
----------

Mutant 105 ORs the idle flag of entry 29 into ``read_idle``. It shows only
when the entry chosen for an abort report stops being idle in the cycle
before the report, which needs a read to end on an entry that counts none.
With the ECO a read ends only on the entry kept in the owner flops, written
with the tag map word. The ingress takes a tag as outstanding only after that
write, and the read's end frees the tag in the same step, so the owner still
counts the read. No input reaches the case, and no test can catch the mutant.

The command's proof of the mutant ran out of its time, so it stays a
survivor at both levels.

Results
-------

After ``make eco-src``, ``BENCH_DESIGN=build/eco/design.json
BENCH_BUILD=build/tb-pairs scripts/run_bench.sh`` passes all twelve runs in
Verilator and in the four-state simulator. The Verilator build took 962 s.

``signoff run signoff/rrg_eco1.toml --only design,bench,mutants,coverage
--out build/signoff/tb-eco1-pairs -j 8`` passes all four checks, with the
usual two survivors::

   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        17 of 17 items passed, 711 s
   PASS  coverage     3 of 3 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 1680 s
           note: survivor 105 (control): .../eco/src/rtl/rrg_lr_table.sv:314: u_sel_repeat.u_table.select[29] stuck at 1 ...
           note: survivor 106 (control): .../eco/src/rtl/rrg_sel_repeat.sv:205: bit 7 of a constant inverted ...
   SIGNOFF PARTIAL rrg_eco1 (not signed off): 4 passed; not run: lock, gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-closure, release 1.0
     - released bench, release 1.0
     - ECO bench, adjacent pairs
     - ECO bench, every pair
   * - Runs passing in Verilator
     - 12 of 12 (entry pairs left out)
     - 11 of 12 (``ecc`` fails)
     - 12 of 12
     - 12 of 12
   * - Runs passing in the four-state simulator
     - 12 of 12
     - 11 of 12 (``ecc`` fails)
     - 12 of 12
     - 12 of 12
   * - Mutants, all
     - 30 of 30
     - not run
     - 30 of 30
     - 30 of 30
   * - Mutants, control
     - 18 of 20 (105 and 106 survive)
     - not run
     - 18 of 20 (105 and 106 survive)
     - 18 of 20 (105 and 106 survive)
   * - Lines and branches
     - 100% and 100%
     - not run
     - 100% and 100%
     - 100% and 100% (1209 lines, 482 branches)
   * - Verilator time of the twelve runs (``rtl_simulation_s``)
     - 12.9 s
     - 11.4 s
     - 11.3 s
     - 9.8 s

The twelve-run time moves with the load on the machine by more than the
sweep adds. The ``ecc`` run itself:

.. list-table::
   :header-rows: 1

   * - Figure
     - adjacent pairs
     - every pair
   * - Tag map flips (single and double errors)
     - 64 and 64
     - 64 and 2016
   * - READs and entries in the sweep
     - 1
     - 17
   * - Core cycles of the run
     - 50,511
     - 73,836
   * - Run time, quick ``-O0`` build
     - 7.1 s
     - 10.5 s
   * - Run time, ``scripts/run_bench.sh``, Verilator
     - not measured
     - 2.23 s
   * - Run time, ``scripts/run_bench.sh``, four-state simulator
     - not measured
     - 2.26 s

The four-state runs used ``scripts/run_bench.sh``, the ECO's with
``BENCH_DESIGN`` naming the patched copy. The first sign-off runs were made
from a copy of the working tree with ``tb/pending`` in place of
``signoff/pending``. The last one ran in the project itself, where
``tb/pending`` is the only list.

Open and not run
----------------

- The ``ecc`` run fails on release 1.0 (review row T1), so coverage and
  mutants cannot run at the release level.
- Mutant 105 survives, for the reason above.
- The released bench keeps its adjacent-pair sweep. Every pair runs only in
  the ECO's bench.
- The sweep's READs take entries 0 to 16, so entries 17 to 31 see no flip
  and bit 4 of the owner entry is set for one READ only.
- On release 1.0 the sweep finds review row T1 only through the aborts at
  its end. A read ended on a wrong entry is not seen at the completion.
- ``ECC_ADDRESS`` is checked after the last completion of each READ only.
- The owner flops carry no check bits, and no test upsets them.
- gatesim was not run. E1 matters on the ECO's netlist, where the owner
  flops may share a gated branch.
