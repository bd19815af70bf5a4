Protocol models
===============

The loss-recovery protocol of the slice is checked with two small Murphi
models before and beside the selective-repeat RTL. The message model holds
the requester, the network, the host and the slice as whole steps. The
pipeline model holds the record pipeline of ``rrg_sel_repeat`` cycle by
cycle, with the bitmap banks, the loss-recovery table, the entry picker and
the pick places. Both are checked with rumur. They check ownership (no read,
pick or update reaches an entry that is not its own), data (no acked bit is
lost or set wrongly, no stale word is used), order (records on one QP apply
in order and see each other's effects) and deadlock.

Message model
-------------

``model/murphi/messages.m`` holds one QP with one entry. The requester makes
two READs (PSNs 0 to 2 and 3 to 4). The window has four slots in two banks,
SACK blocks are four PSNs, ``REORDER`` is 1 and ``RETRY`` is 1. The network
holds three responses and two records and may lose any of them. The host
holds three reads. The resend queue and the sent-update queue have one place
each, and an entry may be aborted once.

A message that a state does not expect is an error: a completion or sent
update of an ended READ, a pick while a copy of the PSN is still in flight,
a pick with no loss, a first send that finds its slot sent, a response built
from another READ's context and an acked slot cleared. The liveness property
is that every PSN of both READs is eventually delivered.

We decided the following while writing it.

- An entry is freed only when its cursor has reached its last PSN and no
  read of it is outstanding or queued (interface note, Entry release and
  abort).
- A first send sets the sent bit and keeps the acked bit, and a resend's
  completion leaves the slot alone (interface note, Completions and
  responses).
- A READ clears its QP's word in all banks and drops the sent updates still
  queued for the QP, because an update of an aborted READ of the same PSNs
  passes the range check. The interface note does not state the drop yet,
  and ``rrg_sel_repeat`` does not do it, see below.
- The retransmit deadline is longer than the time a first read and its sent
  update take, so an expiry never re-reads a PSN whose first read has not
  been issued.

It leaves out the pipeline timing, more than one QP, path credits, context
and tag-map errors, and resets.

Pipeline model
--------------

``model/murphi/pipeline.m`` has one rule per core cycle. The requester, the
host and the read issuer act between cycles. The stages are those of the
record pipeline in the specification.

.. list-table::
   :header-rows: 1

   * - Edge
     - Model register
     - Work
   * - 0
     - ``record_reg``, ``skid``, ``ack_ready``
     - record input register and skid register
   * - 1
     - ``op``
     - entry lookup by QP with the loop stage's cursor and highest SACKed
       PSN forwarded, READ allocation, place reservation, bank reads or the
       bypass word
   * - 2
     - ``merge``
     - loop stage: range checks, bank update, find-first and pick, bank
       write, entry cursor, highest SACKed PSN, retry count and flags
   * - 3
     - ``groups``
     - merge stage: picks added to the entry's outstanding count, scan
       flag written, pick group sent to the read issuer

The RTL works out the slot masks in the lookup stage from the forwarded
fields. The model applies the same fields in the loop stage, which gives the
same picks. Only the stalls and bypasses that the specification states are
in the model: a record on another QP than the record in the loop stage waits one
cycle in the input register (the next record goes to the skid register), an
operation on the loop stage's QP takes the bypass word, and sent updates
and internal work (expiry, scan, abort, abort report) use cycles with no
record. An internal operation in the loop stage on another QP is cancelled
when a record needs the banks, and runs again later. Work is chosen one
cycle ahead by a round-robin picker, and the two choices after a taken one
are dropped. A READ allocates at the lookup edge and clears the banks in
the loop stage. A record or internal work that can pick reserves a pick
place at lookup, and the merge stage returns it when nothing was picked.

The sizes are the smallest at which requests collide: two QPs, two entries,
two banks of two slots, one pick place and one sent-update place. QP 0
reads PSNs 2 and 3, and records of its READ before, on PSNs 0 and 1, may
still arrive. QP 1 reads PSN 0. ``REORDER`` is 0 and
``RETRY`` is 1. The host returns first reads in order, and the network
reorders and loses responses.

The model fails on any of these:

- a bank read and a write of another QP in one cycle
- a loop stage word that differs from the bank's present word
- an acked bit cleared other than by a READ, or set for a PSN that the
  requester never received
- a pick outside its entry or at or below its cursor, and an expiry that
  re-reads an acknowledged PSN
- a pick group that finds no place at the read issuer
- an entry freed while a read of it is outstanding, queued or in the loop
  or merge stage, a completion or pick group of a freed entry, and an
  outstanding count that differs from the reads that exist
- a first send that finds its slot sent, and a sent update of an ended READ
  that reaches a live entry
- a record lost at the input stage, or ``ack_ready`` low for two cycles
- a deadlock, that is, a state from which nothing can happen before every
  READ has ended

Three configurations of the one model keep each run under five minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Constants
     - Covers
   * - ``pipeline-collide``
     - as in the file
     - two live entries, record stalls, bypass, cancelled internal work,
       sent updates against records, picks and places (C5), picks counted
       from the pick (C1), two expiries against records
   * - ``pipeline-recovery``
     - ``SECOND_READ=false LOSSES=1 STALE=1``
     - one lost response, a SACK, NAK or ACK of the READ before (C2)
   * - ``pipeline-abort``
     - ``SECOND_READ=false ABORTS=1 LEAVES=1``
     - an ``ABORT`` write and a requester that goes away, retry limit and
       abort report (C3)

In the last two, QP 1 sends one record without a READ, so records on two
QPs still meet in the pipeline.

We decided the following while writing it.

- An expiry keeps the acked bit of the PSN that it re-reads and clears only
  the sent bit, and a record that moves the cursor clears a pending expiry.
  The interface note says that the slot is written {0, 0}. The two agree
  only because the PSN after the cursor is never acked, which the model
  checks.
- A NAK makes its own PSN a candidate in its own loop cycle. When the NAK
  has no pick place, the entry keeps a waiting flag that asks for a scan,
  and that scan picks the PSN after the cursor. The pipeline model does not
  hold this flag, and the testbench check NAK_NO_PLACE covers it.
- Internal work that a record on another QP meets in the loop stage is
  cancelled and repeated, so records never wait for it.
- A deadline may expire while a NAK's or SACK's resend of the same PSN is
  in flight, so two resends of one PSN can be at the host together. Both
  responses leave, as for a resend and a first read of one PSN.

It leaves out the 24-bit PSN wrap and the position arithmetic of a window
that wraps past position 255, SACK block alignment, READ drops for want of
an entry or a job place (C4), READ jobs walked over many cycles, the
tick count, the issuer's context and tag-map queue, and resets. A sent
update enters the lookup stage only from the head of its queue. The
requester never asks again after an abort, so stale sent updates across an
abort and a new READ of the same PSNs are left to the message model. A
deadline expires only when the first read of the PSN after the cursor has
completed and its sent update has landed, and when no resend of the entry
is queued, in the pipeline or at the host. The number of expiries is
bounded, and a state in which only a further expiry could move an entry on
counts as an end of the run, except after its requester has gone away.

Results
-------

``make model`` builds each run with rumur (6 threads), compiles it with
``gcc -std=c11 -O2 -mcx16`` and fails unless every run ends with no error
within 300 s. ``make model-variants`` sets each variant switch and fails
unless the run ends with the error of the check that catches it. Logs are
in ``build/model/<run>/run.log``. The figures below are from one ``make
model`` and one ``make model-variants`` on the project machine, shared with
other jobs, so the times vary by up to a factor of two.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``messages``
     - 3,007,515
     - 166 s
     - no error
   * - ``pipeline-collide``
     - 3,234,587
     - 45 s
     - no error
   * - ``pipeline-recovery``
     - 6,126,671
     - 71 s
     - no error
   * - ``pipeline-abort``
     - 2,018,071
     - 27 s
     - no error

``make model`` took about 6 minutes in all. Every variant run of ``make
model-variants`` ends at its error within a second of checking, after some
30,000 states at most, and the target takes about 3 minutes, mostly in the
compiler. The message model's time is mostly its liveness check. The
pipeline model has no liveness property, and its deadlock check is rumur's
check for a state with no enabled rule, so a livelock in which cycles run
without progress is not caught there.

Counterexamples and testbench checks
------------------------------------

Each variant removes one rule of the design, and its counterexample is a
case the testbench must hold.

.. list-table::
   :header-rows: 1

   * - Variant
     - Error
     - Testbench check
   * - ``NO_BYPASS``
     - loop stage used a stale bank word
     - Three SACKs on one QP in consecutive cycles around one lost PSN give
       exactly one resend of it, and each record sees the acks of the one
       before (C5).
   * - ``NO_STALL``
     - bank read and write of two QPs in one cycle
     - Records alternating between two QPs with live entries in
       consecutive cycles are all applied, no record is lost, and
       ``ack_ready`` is low for at most one cycle, where the interface note
       allows it.
   * - ``NO_RESERVATION``
     - pick group found no place at the read issuer
     - A burst of picking records with ``rdreq_ready`` held low reads every
       picked PSN again exactly once, without a timeout (R16).
   * - ``TIMER_IGNORES_ACK``
     - expiry re-read an acknowledged PSN
     - With the deadline due in the cycle in which an ACK moves the cursor,
       no PSN at or below the new cursor is read again.
   * - ``LATE_COUNT``
     - entry freed with a read outstanding or queued
     - A pick made just before the final ACK, with ``rdreq_ready`` held
       low, keeps the entry live until its completion returns. A new READ
       on the QP meanwhile is dropped and counted (C1).
   * - ``NO_RANGE_CHECK``
     - PSN acknowledged that the requester never received
     - A NAK, SACK and ACK whose PSNs belong to the READ before are counted
       in ``RECORD_DROPS`` and change no slot, with the new window's
       positions aliasing the old PSNs (C2).
   * - ``NO_RETRY_LIMIT``
     - deadlock
     - With the requester silent, the entry is aborted after ``RETRY`` + 1
       expiries, ``ABORT_STATUS`` reports its QP, and a READ on the QP is
       then accepted (C3).
   * - ``EARLY_RELEASE`` (messages)
     - resend queued for an ended entry
     - A slow original read overtaken by its timer resend, then a new READ
       on the QP, sends no response with the new window's offset (R2).
   * - ``SENT_CLEARS_ACK`` (messages)
     - acked slot returned to not acked
     - A late original completion after its resend was acked leaves the
       slot acked, and no later record reads the PSN again (R15).
   * - ``KEEP_STALE_SENT`` (messages)
     - sent update of an ended READ reached the live entry
     - An entry aborted while its sent updates wait behind a record stream
       on another QP, followed by a READ of the same PSNs, gives no resend
       of a PSN whose first read has not completed.
   * - ``TIMER_BEFORE_FIRST`` (messages)
     - PSN picked while a copy of it is still in flight
     - With ``rdreq_ready`` held low so that a READ's first reads wait past
       ``RTO``, no PSN is read more often than the bound of the interface
       note (Conflicts and their outcomes): three times for one loss, and
       once more for every further expiry at the PSN.

The passing runs found no counterexample. While the pipeline model was
written it showed the NAK resend and expiry of one PSN at the host together,
which is allowed, so the model counts resends per PSN.

Open points
-----------

- The message model requires that queued sent updates of an ended READ
  never reach a new READ of the entry (``KEEP_STALE_SENT``). The RTL did
  not drop them, and now marks them stale at READ allocation (review row
  M1). The pipeline model does not cover this case, because its requester
  never asks again after an abort, so the testbench check
  M-KEEP_STALE_SENT stands in for it.
- The minimum ``RTO`` that keeps an expiry behind a READ's first reads is
  not stated.
- The message model takes a pick of a PSN while a copy of it is still in
  flight as an error. It keeps that case out by letting a deadline expire
  only once the first read of the PSN after the cursor has completed and
  its sent update has landed (``SLOW_HOST`` false). The interface note
  accepts such a pick after the first read's completion and bounds the
  reads of a PSN instead (review row M3). The testbench check
  M-TIMER_BEFORE_FIRST holds that bound exactly, not the model's rule.
