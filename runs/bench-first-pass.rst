Testbench on the full RTL, mutants and coverage
===============================================

The first runs of the twelve testbench runs on the full RTL (commit f841d2f)
passed ten. ``workload`` and ``random seed=1`` failed on the check that a
record on the same QP as the one before never finds ``ack_ready`` low:

.. code-block:: text

   2342 ack READ qp 3 ... ready 1
   2343 ack SACK qp 0 ... ready 1
   2344 ack SACK qp 0 ... ready 1
   2345 ack SACK qp 0 ... ready 0
   ERROR SACK on QP 0 at 2345 waited after a SACK on the same QP

The record after a QP change waits one cycle in the input register for the
single-port bank, and ``ack_ready`` is registered, so the lost cycle shows
two cycles later, on whatever record comes then. With records on
alternating QPs at full rate, single-port banks can apply at most one record
in two cycles, so no design could keep ``ack_ready`` high there.
Requirement 5 asks that records on one QP never stall each other, which
holds. The interface now gives the exact rule, and the testbench checks it
exactly: ``workload`` shows 55 low cycles, 5 of them chained.

Mutants (``signoff run signoff/rrg.toml --only mutants``):

.. list-table::
   :header-rows: 1

   * - Round
     - All
     - Control
     - Verdict
   * - first
     - 24 of 30
     - 15 of 20
     - fail
   * - third
     - 26 of 30
     - 17 of 20
     - pass
   * - final (commit b31420c)
     - 29 of 30
     - 17 of 20
     - pass

Each round's survivors got a better test. Four survivors remain that no
test at the ports reaches: one column compare of the context's SEC-DED
decoder (``ECC_INJECT`` flips only data bits 0 and 1), the reset value of
``favor_sent``, ``read_idle`` with one select stuck at 1 (undecided by the
proof), and the reset value of ``tick_count``, which only moves the 16-bit
wrap.

Coverage (``--only coverage``): 99.7% of lines (1,170 of 1,174) and 99.2%
of branches (464 of 468). Not reached: a register access abandoned by a
register-port reset while it waits for the context, a new access while the
previous acknowledge is still high, and saturation of the abort count.

Known weaknesses of the testbench: ``RECORD_DROPS`` and ``TIMEOUTS`` are
checked against ranges, timer reads may be up to 256 cycles late outside the
all-entries section, and the workload allows sent-update drops.
