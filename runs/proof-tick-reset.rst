Tick reset proof on the synthesis file list
===========================================

The proof in ``tb/proofs/tick_reset.sv`` backs the record of mutant 106,
which resets ``tick_count`` of the selective-repeat unit to 0x0080 instead
of 0. Beside ``rrg_sel_repeat`` (32 entries) the proof top keeps the
mutant's tick count, deadline value and 32 deadline registers, loaded with
the unit's own enables. It asserts that the two counts differ by 0 before
the first reset and by 0x80 after it, that the deadline value carries the
same offset one cycle later, and that every live entry's deadline compares
equal with the count in both or in neither. The unit's inputs and the SRAM
read data are free, and the clock-gated registers are taken as registers
with a load enable. It is proved by k-induction to depth 3 with yices.

Cause
-----

The proof read a hand-written list of eight RTL files. Since the bitmap
banks clock their macros through ``rrg_clock_gate``, that list no longer
elaborates. Run by hand with sby in a scratch folder, the old file stopped
with::

   rrg_bitmap_bank.sv:69:3: error: unknown module 'rrg_clock_gate'
   Build failed: 1 error, 0 warnings
   DONE (ERROR, rc=16)

Fix
---

The proof now reads the RTL list of synthesis. ``make proof-tick-reset``
(``tb/proofs/proofs.mk``, included from the top ``Makefile``) writes
``build/proofs/tick_reset.sby`` from the ``files`` of ``design.json`` and
runs it in ``build/proofs/tick_reset``. The rule works as follows:

- A stand-in of ``tb/proofs`` replaces the RTL file that defines the same
  module. Today that drops ``rtl/rrg_gated_register.sv`` for
  ``gated_register.sv``. ``memories.sv`` defines the SRAM macros, which no
  RTL file defines, so it is only added.
- The clock gate cell is read from its simulation model
  ``tb/models/ICGx2_ASAP7_75t_L.sv``. The gated macro clock reaches only
  the memory stand-in, which ignores its clock, so the cell's latch is
  removed as unused while the model is prepared and takes no part in the
  proof.
- Options, engine, depth and properties are unchanged. A limit of 5400 s
  was added to the options.
- The target passes only when sby exits with 0 and its status file reads
  PASS. A missing tool, file or stand-in, an elaboration error, a timeout
  or an unknown result fails it. It is not part of ``ci``.

.. list-table::
   :header-rows: 1

   * - File list
     - Files read
     - Result
     - Time
   * - hand-written, ``tb/proofs/tick_reset.sby``
     - 8 RTL and 3 proof files
     - ERROR at elaboration
     - under 1 s
   * - generated from ``design.json``
     - 24 RTL, 1 cell model and 3 proof files
     - PASS
     - 1756 s

Passing run
-----------

We ran ``make proof-tick-reset`` on commit 0021d83 with this change, with
SBY v0.68, Yosys 0.69+post (git sha1 v0.69) and Yices 2.7.0. The induction
passed after 11 minutes and the base case after 29. The tail of the log::

   engine_0.induction: ##   0:11:08  Temporal induction successful.
   engine_0.basecase: ##   0:29:07  Status: passed
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:29:16 (1756)
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   tick reset proof: PASS, sby exit code 0

Failing runs on bad inputs
--------------------------

Both runs wrote to a scratch folder outside the repository through
``PROOF_DIR`` and passed their file list through ``RTL_FILES`` on the make
command line. The RTL in the repository was not changed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
     - Time
     - make
   * - ``rtl/rrg_clock_gate.sv`` left out of the list
     - ERROR at elaboration
     - under 1 s
     - exit 2
   * - copy of ``rrg_sel_repeat.sv`` whose reset keeps ``tick_count``
     - FAIL in the base case at step 1
     - 728 s
     - exit 2

With the gate file left out, the elaboration stops on the line of the old
failure::

   rrg_bitmap_bank.sv:69:3: error: unknown module 'rrg_clock_gate'
   DONE (ERROR, rc=16)
   tick reset proof: ERROR, sby exit code 16

With ``tick_count <= '0`` replaced by ``tick_count <= tick_count`` in the
reset branch, the count keeps any value through reset, and the assertion
on the offset of the two counts (``tick_reset.sv`` line 109) fails right
after the reset::

   engine_0.basecase: ##   0:11:58  Assert failed in tick_reset_proof: tick_reset.sv:109.5-109.52 (_witness_.check_25642)
   summary:   failed assertion tick_reset_proof._witness_.check_25642 at tick_reset.sv:109.5-109.52 step 1
   DONE (FAIL, rc=2)
   tick reset proof: FAIL, sby exit code 2

We also checked the target's failure paths once each. Without sby on the
path it ends with ``sby: not found`` and sby exit code 127. With a limit of
20 s it ends with ``DONE (TIMEOUT, rc=8)``, and with a missing cell model
make stops before sby starts. Every one of these runs failed the target.

Not run
-------

The induction step of the faulty RTL was stopped by sby once the base case
had failed, so it was not seen to fail on its own. Only the tick reset
proof was run. The proof keeps the gated registers as load-enable
registers, so it says nothing about the clock gates themselves, and it
covers the unit at 32 entries only.
