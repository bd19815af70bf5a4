Testbench closure: SEC-DED columns, arbitration, coverage and the read bound
=============================================================================

The first pass (``bench-first-pass.rst``) left four mutants alive, three
lines and branches unreached, and a check of the reads of a PSN that was
stricter than the interface note. This run closes the testbench on the RTL
of the freeze (commit 4c79e9b). No RTL file changed. Each new check was run
once against a scratch copy of the RTL with the mutant or a fault put in by
hand (under ``build/tb-closure``), and failed there.

SEC-DED columns
---------------

``ECC_INJECT`` flips only stored bits 0 and 1, so one column compare of the
context decoder was never exercised (mutant 7, ``syndrome[5]`` stuck at 0 in
the compare with column 0x6d). The SRAM models in ``tb/models`` now flip
stored bits of one word when the testbench asks, and ``signoff/rrg.toml``
gives them to the command as the models of both macros. The ``ecc`` run
flips each of the 128 bits of a context word alone and then with the next
bit, and reads the word through ``CTX_CMD`` every time. It does the same
with the 64 bits of the tag map word of an outstanding read, just before
the read's completion arrives. Mutant 7 fails at once::

   ERROR context columns: bit 69 flipped, CTX_DATA2 reads 36d3f3b9, expected 36d3f399

A tag map decoder that does not correct data bit 10 fails on the response
that carries the uncorrected PSN.

The tag map sweep found a miss of the interface note. A completion whose tag
map word has a double error still ends its read, but on the entry that the
uncorrected word names. When one of the two bits lies in the entry field
[38:32], the read ends on another entry. Its own entry counts the read as
outstanding for ever, and an abort of it never ends::

   ERROR ABORT_STATUS shows no ended abort after 40 reads (00000000)

The RTL is frozen, so the eight pairs that touch the entry field are left
out of the run and taken only with ``+tag_entry_pairs``. The miss stays
open.

Arbitration after a core reset
------------------------------

Mutant 104 inverts the reset condition of ``favor_sent``, which holds it at
0 in operation, so internal work always goes ahead of a sent update. The
``core_reset`` run now sweeps the release of one completion across the
expiry of another entry, each trial from a core reset with ``TICK`` 0. At
one offset the sent update and the expiry are ready in the same cycle. From
a reset the expiry goes first and reads 70 cycles after its READ. After
another entry's expiry it waits for the update and reads after 72::

   arbitration: expiry alone after 70 cycles; by offset, after a reset
   '{... 'h34:'h47, 'h35:'h46, ...}; after internal work '{... 'h34:'h47, 'h35:'h48, ...}

Mutant 104 gives 70 in both kinds of trial and a reset value of 1 gives 72
in both, and each fails with ``the two kinds of trial differ at 0 offsets,
expected one``.

Tick count
----------

Mutant 106 resets ``tick_count`` to 0x0080. The count feeds only the
deadline value, and a deadline is compared with it for equality only, so
the offset cancels as long as every live entry's deadline was loaded after
the reset. ``tb/proofs`` holds the proof. Beside the selective-repeat unit
it keeps the mutant's count, deadline value and 32 deadlines, loaded by the
unit's own enables, and asserts that every live entry's deadline compares
equal in both or in neither. The unit's inputs and SRAM read data are free,
and the clock-gated registers are taken as registers with a load enable.
The proof, run then from a hand-written script in ``tb/proofs`` (k-induction
to depth 3 with yices; it is now ``make proof-tick-reset``), ended after 28
minutes with::

   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The same harness with a mutant count that advances in every cycle instead
of on ticks fails in the base case at step 1.

read_idle with one select stuck at 1
------------------------------------

Mutant 105 ORs the idle flag of entry 29 into ``read_idle``, which only the
abort report reads. A report is chosen one cycle ahead for an entry that was
idle then, so the flag can fall before the report only if a read ends on an
entry that counts none. Under the interface note that never happens. It does
happen through the tag map miss above, where a read ended on the wrong entry
takes its count below zero. A scratch test aborted an entry with no read
outstanding while a double error sent another entry's read end to it, at
offsets swept across the abort. At one offset the RTL never reported the
abort and the mutant did, as the interface note asks. The mutant is thus not
equal to the RTL at the ports, so no proof can show it, and no test that
holds the interface note can catch it. It stays a survivor until the tag map
miss is mended.

Lines and branches not reached
------------------------------

The ``registers`` run takes three new steps:

- With ``clk_core`` at the shift period of 10 ns, back-to-back accesses find
  the acknowledge of the access before still high, and the register side
  waits for it (``rrg_reg_bridge``, line 105). A fault that starts the
  access anyway returns the data of the access before.
- A ``CTX_CMD`` read waits for the context behind 24 one-beat completions
  with the core at 10 ns, and a register-port reset cuts it there
  (``rrg_reg_port``, lines 218 to 223). The next access reaches the core
  before the grant and must get its own acknowledge. A fault that
  acknowledges the abandoned read makes that access read ``0000000c``.
- 288 aborts, 32 at a time, take the count of ``ABORT_STATUS`` to 255 and
  keep it there (``rrg_reg_port``, line 361). A count that wraps reads
  ``000001ff`` after 256.

No exclusion was needed.

The read bound
--------------

M-TIMER_BEFORE_FIRST allowed two reads of a PSN, while the interface note
allows three for one loss and one more for every further expiry at the PSN
(review row M3). The test now drives the third read. The first read's
response is lost and the expiry's completion held, so the requester's NAK
picks the PSN again. The old bound fails on the frozen RTL::

   ERROR timer before first: PSN 98304 read 3 times with 1 expiries, at most 2 allowed

The check now counts the expiries in ``TIMEOUTS`` and holds the bound of the
interface note. It fails on a fault in which a record's pick leaves the slot
sent (``PSN 98304 read 9 times with 1 expiries, at most 3 allowed``). The
old test also looked up the entry before its READ was taken, and so judged
the entry of the READ before on QP 29. It now waits for its own.

Results
-------

``signoff run signoff/rrg.toml --only bench,mutants,coverage -j 3 --out
build/signoff/tb-closure``, against the last whole sign-off run
(``route-32-fourth``):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-32-fourth
     - tb-closure
   * - Mutants, all
     - 29 of 30
     - 30 of 30
   * - Mutants, control
     - 17 of 20
     - 18 of 20 (105 and 106 survive)
   * - Lines
     - 99.7% (1,200 of 1,204)
     - 100% (1,204 of 1,204)
   * - Branches
     - 99.2% (476 of 480)
     - 100% (480 of 480)
   * - Verilator time of the twelve runs (``rtl_simulation_s``)
     - 8.1 s
     - 12.9 s

The longest run is ``ecc`` at 2.2 s. The twelve runs also pass in the
four-state simulator, run by a copy of ``scripts/run_bench.sh`` that writes
to ``build/tb-closure/bench``.

.. list-table:: New checks and the faults they were seen to fail on
   :header-rows: 1

   * - Check
     - Run
     - Fault in the scratch RTL
   * - ECC_CONTEXT_COLUMNS
     - ecc
     - mutant 7
   * - ECC_TAG_COLUMNS
     - ecc
     - no correction of tag map data bit 10
   * - FIRST_ARBITRATIONS
     - core_reset
     - mutant 104; ``favor_sent`` reset to 1
   * - SLOW_CORE_ACCESSES
     - registers
     - the idle state starts an access with the old acknowledge high
   * - ABANDONED_CONTEXT_READ
     - registers
     - the core acknowledges an abandoned context access
   * - ABORT_COUNT
     - registers
     - the abort count wraps
   * - M-TIMER_BEFORE_FIRST
     - nak_timer (test alone)
     - a record's pick leaves its slot sent

Open and not run
----------------

- The tag map miss: a double error in the entry field ends the read on
  another entry. The eight pairs are left out of the ``ecc`` run.
- Mutant 105 survives, for the reason above.
- The interface note does not give the data that ``CTX_CMD`` reads from a
  word with an uncorrectable error, so the double errors of the context are
  checked by their count only.
- gatesim and power were not run again with the new SRAM models.
