Interface of the read response generator slice
===============================================

The slice ``rrg`` turns host-memory read completions into RDMA read
responses for one 400G port. This note gives what is seen at its ports and
registers, in enough detail to verify the block from it. Sizes that follow a
parameter are given for ``LR_ENTRIES`` loss-recovery entries.

All buses are valid/ready links. A transfer happens at a rising edge of the
link's clock where both ``valid`` and ``ready`` are high. A source keeps
``valid`` and its data stable until the transfer. Bit fields are given as
``[msb:lsb]`` of the port. Reserved input bits are ignored. Reserved output
bits are driven 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Notes
   * - ``clk_core``
     - clock, 850 MHz
     - completions, read requests, records, egress
   * - ``clk_rx``
     - clock, 900 MHz
     - receive pass-through
   * - ``clk_reg``
     - clock, 100 MHz
     - register port
   * - ``rst_core_n``
     - asynchronous, low
     - core reset, synchronized to ``clk_core`` and, for the register
       port, to ``clk_reg``
   * - ``rst_reg_n``
     - asynchronous, low
     - register-port reset, synchronized to ``clk_reg``
   * - ``rst_rx_n``
     - synchronous to ``clk_rx``, low
     - timed like the receive bus

The three clocks are asynchronous to each other.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cmp_valid``, ``cmp_ready``
     - in, out
     - 1
     - core
     - completion beat handshake
   * - ``cmp_data``
     - in
     - 512
     - core
     - 64 bytes of read data, byte 0 in bits [7:0]
   * - ``cmp_side``
     - in
     - 64
     - core
     - completion sideband, below
   * - ``rdreq_valid``, ``rdreq_ready``
     - out, in
     - 1
     - core
     - host read request handshake
   * - ``rdreq_data``
     - out
     - 96
     - core
     - host read request, below
   * - ``ack_valid``, ``ack_ready``
     - in, out
     - 1
     - core
     - record handshake
   * - ``ack_data``
     - in
     - 128
     - core
     - READ, ACK, SACK or NAK record, below
   * - ``egr_valid``, ``egr_ready``
     - out, in
     - 1
     - core
     - response beat handshake
   * - ``egr_sop``, ``egr_eop``
     - out
     - 1
     - core
     - first and last beat of a response
   * - ``egr_data``
     - out
     - 512
     - core
     - 64 bytes of response payload
   * - ``egr_hdr``
     - out
     - 128
     - core
     - response header, valid on every beat of the response
   * - ``rx_in_valid``, ``rx_in_data``
     - in
     - 1, 576
     - rx
     - receive bus from the MAC
   * - ``rx_out_valid``, ``rx_out_data``
     - out
     - 1, 576
     - rx
     - receive bus to the packet buffer, data defined only with
       ``rx_out_valid``
   * - ``reg_psel``, ``reg_penable``, ``reg_pwrite``
     - in
     - 1
     - reg
     - APB control
   * - ``reg_paddr``
     - in
     - 12
     - reg
     - byte address, bits [1:0] ignored
   * - ``reg_pwdata``, ``reg_prdata``
     - in, out
     - 32
     - reg
     - APB data
   * - ``reg_pready``, ``reg_pslverr``
     - out
     - 1
     - reg
     - APB response
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     - each chain's
     - chains 0 to 15 on ``clk_core``, 16 and 17 on ``clk_rx``, 18 on
       ``clk_reg``

Completion sideband
~~~~~~~~~~~~~~~~~~~

The host returns each read as exactly one completion, whose beats follow
each other with no other completion between them. Idle cycles between beats
are allowed. The fields below are read on the first beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - sop
     - first beat of a completion
   * - [1]
     - eop
     - last beat of a completion (both set for a single beat)
   * - [9:2]
     - tag
     - tag index of the read request
   * - [12:10]
     - generation
     - tag generation of the read request
   * - [19:13]
     - beats
     - length in 64-byte beats, 1 to 64
   * - [20]
     - error
     - the host could not read the data
   * - [63:21]
     - reserved
     -

The slice frames completions by ``sop`` and ``eop``. The beat count field must
equal the number of beats between them.

Read request
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [47:0]
     - address
     - host byte address
   * - [54:48]
     - beats
     - length in 64-byte beats, 1 to 64
   * - [62:55]
     - tag
     - tag index, echoed in the completion
   * - [65:63]
     - generation
     - tag generation, echoed in the completion
   * - [73:66]
     - QP
     - queue pair, for the host's own use
   * - [74]
     - resend
     - set when the PSN is read again
   * - [95:75]
     - reserved
     -

Records
~~~~~~~

Every record carries a kind in [1:0], a QP in [9:2] and a PSN in [33:10].
PSNs are 24-bit numbers and compare modulo 2^24.

.. list-table:: READ record (kind 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [33:10]
     - PSN
     - first PSN of the READ
   * - [41:34]
     - count
     - number of PSNs minus 1 (a READ covers 1 to 256 PSNs)
   * - [47:42]
     - last beats
     - length of the last PSN's packet in 64-byte beats, minus 1
   * - [95:48]
     - address
     - remote address, the host byte address of the first PSN's data
   * - [127:96]
     - key
     - key, returned in every response header

.. list-table:: ACK (kind 1), SACK (kind 2) and NAK (kind 3) records
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [33:10]
     - PSN
     - ACK and SACK: cumulative PSN, the newest PSN up to which every PSN
       was received. NAK: the PSN that is missing; every PSN before it was
       received.
   * - [57:34]
     - block
     - SACK only: block PSN, aligned to 32 (bits [4:0] ignored)
   * - [89:58]
     - mask
     - SACK only: bit i set when block PSN + i was received
   * - [93:90]
     - path
     - path of the response that caused the record
   * - [109:94]
     - sequence
     - newest path sequence number received on that path
   * - [110]
     - echo
     - path and sequence are valid
   * - [127:111]
     - reserved
     -

The highest SACKed PSN of a SACK is the block PSN plus the index of the
highest set mask bit. ACK and NAK records do not read the block and mask.

Response header
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - QP
     - queue pair
   * - [31:8]
     - PSN
     - the response's own PSN
   * - [63:32]
     - key
     - key of the READ
   * - [83:64]
     - offset
     - remote offset in bytes, (PSN minus base PSN) times the MTU
   * - [90:84]
     - beats
     - payload length in 64-byte beats, 1 to 64
   * - [94:91]
     - path
     - network path chosen by the sprayer
   * - [110:95]
     - sequence
     - per-path sequence number of the response
   * - [111]
     - resend
     - set when the PSN was read again
   * - [127:112]
     - reserved
     -

Normal operation
----------------

READ records
~~~~~~~~~~~~

A READ allocates a loss-recovery entry for its QP when all of these hold:
an entry is free, no live entry has the same QP, and the read issuer has a
free place for the READ (it holds four). Otherwise the READ is dropped and
counted in ``READ_DROPS``, and nothing else changes. On allocation the
slice clears the QP's word in all eight bitmap banks, so every slot of the
QP reads {acked 0, sent 0}, and queues the READ at the read issuer. The
issuer takes its READs in order. When a READ reaches the head of its queue,
the slice:

- writes the base PSN, remote address and key into the QP's context, and
  keeps the MTU code and path-set index that the register port set;
- arms the entry's retransmit deadline;
- issues one host read for each PSN of the READ, in PSN order. Each read is
  one MTU long, except the last, whose length the record gives.

A READ can wait at the issuer for any time, behind the reads of earlier
READs and behind resends. Its entry does not expire before the deadline is
armed, so no read and no response of the entry uses the QP's context before
the READ has written it.

Resends go ahead of first reads at the read issuer. Up to four reads that
have left the issuer's queues still go out in order, ahead of a later resend
and after their entry begins aborting. The MTU code is 0 to 4 for 256 to
4096 bytes, and codes above 4 are taken as 4. The host address of a PSN is
the remote address plus the remote offset.

A READ must not reuse the PSNs of an earlier READ on its QP while records of
that READ can still arrive, because records carry no READ identity.

Completions and responses
~~~~~~~~~~~~~~~~~~~~~~~~~

Each completion looks up its tag and then its QP's context. It leaves as one
response, with ``egr_sop`` on its first beat and ``egr_eop`` on its last, and
a header that gives its own PSN and remote offset. The header's first beat is
valid at ``egr_valid`` at most 9 cycles after the completion's first beat is
accepted, when egress is ready and a path has credit.

A completion is dropped, with all its beats, and counted in ``CMP_DROPS``
when any of these holds: its tag is not outstanding, its generation differs
from the read's, the entry that issued the read is no longer live or has
another QP, its beat count differs from the read's, its error bit is set,
or the tag map or context word has an uncorrectable error. A dropped
completion still ends its read, so the entry no longer counts it as
outstanding. A PSN whose completion was dropped is recovered by the
retransmit timer. A resend whose context word has an uncorrectable error is
cancelled before its read is issued, and the timer recovers it too.

A first send sets the sent bit of its PSN's slot and keeps the acked bit.
A resent PSN's slot is left as it is. The sent update waits in a queue of
eight. A sent update, an expiry or a scan on another QP needs two cycles in
a row with no record after the last record's bank write, so records every
third cycle or more often hold them off. When that queue is full the update
is dropped and counted in ``SENT_DROPS``, and the PSN is then never a
SACK candidate, only a timer one.

A READ that takes an entry drops, without counting them, the sent updates
still queued for that entry, because they belong to the entry's previous
READ. A sent update of a READ that has ended or been aborted therefore never
marks a slot of a later READ as sent, also when the later READ is on the same
QP and covers the same PSNs. Each slot of the new READ reads {0, 0} until its
own first send.

Acknowledgements and resends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records on a QP with no live entry or with an entry that is being aborted,
and records whose PSN lies outside the live entry, are ignored and counted in
``RECORD_DROPS``. The PSN is inside the entry when it lies from the first PSN
minus 1 to the last PSN (NAK: from the first to the last). A SACK mask bit
whose PSN lies outside the entry is ignored alone.

- ACK, SACK and NAK set the acked bit of every PSN up to the cumulative PSN
  (NAK: up to the PSN before it), and move the entry's cumulative cursor
  forward. An older cumulative PSN than the cursor moves nothing, and the
  record's SACK mask still applies.
- SACK also sets the acked bit of every PSN that its mask gives. It moves
  the entry's highest SACKed PSN forward to the PSN of its highest mask bit
  when that PSN lies inside the entry, and leaves it otherwise.
- After each ACK, SACK or NAK, a slot is a resend candidate when it reads
  {acked 0, sent 1}, lies above the cumulative cursor, and lies more than the
  reorder distance (``REORDER``) below the highest SACKed PSN. A new entry
  has no highest SACKed PSN, so the SACK rule makes no candidate until a
  SACK gives one inside the entry.
- A NAK also makes its own PSN a candidate when its slot reads {0, 1}. When
  the NAK finds no free place in the resend queue, its PSN stays a
  candidate. The entry is then scanned once a place is free and records
  leave the bank cycles that a scan needs, as given under Completions and
  responses. The scan picks the PSN when its slot still reads {0, 1}. The
  PSN stops being a candidate at that scan, when a record moves the cursor,
  and at an expiry of the entry, which reads it anyway.
- A record picks at most one candidate in each bank. A pick writes the slot
  {0, 0} and queues the PSN to be read again. A record picks only when the
  resend queue has a free place. Candidates that are not picked stay in
  their slots, and the entry is scanned again, in the cycles without records
  given under Completions and responses, until it has no candidate. A scan
  finds the candidates of the SACK rule and the PSN of a NAK that found no
  place.
- Each pick is counted on its entry as outstanding from the moment it is
  made until its completion returns or its read is cancelled.

The retransmit deadline is re-armed at ``RTO`` ticks whenever a record moves
the cursor, and at each expiry. An expiry re-arms the deadline when it is
served, which can be some cycles after it fell due. A write to ``RTO``
applies from the next arming of each deadline. A tick is ``TICK + 1`` core
cycles. On expiry the PSN after the cursor is read again, whether or not it
was sent. Its sent bit is cleared and its acked bit kept. The count of
expiries restarts whenever the cursor moves. The first ``RETRY`` expiries in
a row read again, and the next one aborts the entry instead. An entry whose
cursor has reached its last PSN does not expire.

With no contention, a NAK or a SACK that picks a PSN leads to
``rdreq_valid`` for that PSN at most 8 cycles after the record is accepted.
A record on the same QP as the record before it never waits in the bitmap
loop, because the loop stage bypasses the bank. A record on another QP waits
one cycle in the input register, because the bank words are read and written
through one port. ``ack_ready`` is registered, so that cycle is taken from the
port later. ``ack_ready`` may be low for one cycle right after a cycle in which
a record is accepted, when the record accepted before it came in the previous
cycle with ``ack_ready`` high and has a QP other than that of the record
accepted before that one. Two records back to back, the first on a new QP,
thus give one low cycle two cycles after the first. A third record accepted
right after that low cycle gives another one when the second record was also
on a new QP. The first record after a core reset counts as on a new QP.
``ack_ready`` is high in every other cycle from the fourth ``clk_core`` edge
after ``rst_core_n`` rises. A stream of records on one QP that follows
records on other QPs can thus see at most two such cycles, both before its
third record is accepted.

Entry release and abort
~~~~~~~~~~~~~~~~~~~~~~~

An entry is freed when its cursor has reached its last PSN and no read of
it is outstanding or queued. A completion ends its read and frees its tag
when it leaves the path pick, so a completion that waits there for credit
keeps its entry live. An abort, from the ``ABORT`` register or the
retry limit, stops the entry's picks and timer, cancels its queued reads,
waits for its outstanding completions, frees the entry, and reports its QP
in ``ABORT_STATUS``. The reads of a READ that still waits at the read issuer
are cancelled when the issuer reaches that READ, so its entry stays live,
and ``ABORT_STATUS`` does not report it, until then. Reads that have left
the issuer's queues are not cancelled and still go out, as given under READ
records. Completions and sent updates of an aborting entry are dropped. An
``ABORT`` write waits in the core for a cycle without a record, and a second
write before then replaces it. An ``ABORT`` of a QP without a live entry
changes nothing.

Path credits
~~~~~~~~~~~~

Each response goes out on one of the 16 paths of its QP's path set, chosen
round robin among the paths of the set that have credit. Each path set
keeps its own round-robin position. Every path numbers its responses with a
16-bit sequence number, which the header carries.
A path has ``outstanding = sent - (echo + 1)`` credits in use, modulo 2^16,
where ``sent`` counts the responses sent on it and ``echo`` is the newest
echoed sequence number. A path has credit while its outstanding count is
below its ``PATH_LIMIT``. An ACK, SACK or NAK record with the echo valid bit
moves its path's echo forward when the echoed number lies within the path's
outstanding responses, so the credits of lost responses return with later
ones. The echo is taken even from a record that is ignored for its QP. A path
with responses outstanding and no echo for ``RTO`` ticks is refilled. The
refill count restarts at each accepted echo and while the path has nothing
outstanding. When no path of the set has credit, the completion waits and
``cmp_ready`` falls. Every path set in use must hold a path whose
``PATH_LIMIT`` is above 0. Without one, a completion on that set waits for
ever, and so does every completion behind it.

Receive pass-through
~~~~~~~~~~~~~~~~~~~~

``rx_out_valid`` repeats ``rx_in_valid`` two ``clk_rx`` cycles later, and
``rx_out_data`` carries the data of each valid beat with it. The bus has no
ready. ``rx_out_data`` is defined only while ``rx_out_valid`` is high. Each
stage loads data only with a valid beat, so between beats the output holds
the last beat, and after power-on it is unknown until the first beat.

Memory errors
~~~~~~~~~~~~~

The context and the tag map correct single-bit errors and detect double-bit
errors on every read. Each error counts in ``ECC_COUNTS`` and leaves its word
in ``ECC_ADDRESS``. A tag map error counts only in the word of an outstanding
read, while a context error counts on every read, register reads included.
An uncorrectable word drops the completion or cancels the resend that read
it. A READ whose context read is uncorrectable keeps the MTU code, path-set
index and reserved bits as they were read, and its write stores them with
correct check bits.

A ``CTX_CMD`` read of a context word with an uncorrectable error still loads
``CTX_DATA0`` to ``CTX_DATA3``. They take the 120 data bits as stored, with
no bit corrected, so a flipped data bit reads inverted and a flipped check
bit is not seen.

``ECC_INJECT`` flips stored bits in the next write of a memory. The context is
written by READ allocations and by ``CTX_CMD``, the tag map by every host
read that is issued.

Registers
---------

The register port is an APB slave on ``clk_reg``. Every access passes
through a handshake into the core domain and takes six ``clk_reg`` cycles,
setup phase included, while ``clk_core`` runs at its functional frequency.
A ``CTX_CMD`` write that reads or writes the context also waits for that
access, which the context grants only in cycles that completions and the
read issuer leave free. Only a core reset sets ``reg_pslverr``, as given
under the resets below.

``reg_prdata`` holds the data of the last read that ended without
``reg_pslverr``. A write, or an access that ends with ``reg_pslverr``,
leaves it as it was, and a register-port reset clears it to 0.

Unmapped addresses read 0 and ignore writes. All registers below live in the
core domain and are reset by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``VERSION``
     - RO
     - 0x0052_0100
     - block identifier and version
   * - 0x008
     - ``RTO``
     - RW
     - 0x0100
     - [15:0] retransmit timeout in ticks, which must not be 0. At 0 a
       deadline falls due at once or only after the tick count wraps,
       65,536 ticks later, depending on the tick phase.
   * - 0x00C
     - ``TICK``
     - RW
     - 0x003F
     - [15:0] a tick is TICK + 1 core cycles
   * - 0x010
     - ``REORDER``
     - RW
     - 0x08
     - [7:0] reorder distance in PSNs
   * - 0x014
     - ``RETRY``
     - RW
     - 0x7
     - [3:0] expiries allowed before an abort
   * - 0x018
     - ``ABORT``
     - WO
     -
     - [7:0] QP. A write aborts the QP's live entry, if any. The register
       reads 0.
   * - 0x01C
     - ``ABORT_STATUS``
     - RO, read clears [8]
     - 0
     - [7:0] QP of the newest aborted entry, [8] an abort ended since the
       last read, [23:16] aborts, saturating
   * - 0x020
     - ``ECC_INJECT``
     - RW, self-clearing
     - 0
     - [0] flip context bit 0, [1] flip context bits 0 and 1, [2] flip tag
       map bit 0, [3] flip tag map bits 0 and 1, in the next write of that
       memory. With both bits of one memory set, bits 0 and 1 flip. [1:0]
       clear when the context write takes them, [3:2] when the tag map
       write does.
   * - 0x024
     - ``ECC_COUNTS``
     - RO, a write of any value clears
     - 0
     - [7:0] context corrected, [15:8] context uncorrectable, [23:16] tag
       map corrected, [31:24] tag map uncorrectable, each saturating
   * - 0x028
     - ``ECC_ADDRESS``
     - RO
     - 0
     - [7:0] context word, [15:8] tag map word, of the newest error
   * - 0x040 + 4p
     - ``PATH_LIMIT[p]``
     - RW
     - 0x20
     - [5:0] credit limit of path p
   * - 0x080 + 4s
     - ``PATH_SET[s]``
     - RW
     - 0xFFFF
     - [15:0] paths of path set s
   * - 0x100
     - ``CTX_QP``
     - RW
     - 0
     - [7:0] context word for CTX_CMD
   * - 0x104 to 0x10C
     - ``CTX_DATA0`` to ``CTX_DATA2``
     - RW
     - 0
     - context data bits [95:0], bit 0 in CTX_DATA0[0]
   * - 0x110
     - ``CTX_DATA3``
     - RW
     - 0
     - [23:0] context data bits [119:96], [31:24] read 0
   * - 0x114
     - ``CTX_CMD``
     - WO
     -
     - [1:0] 1 reads the word into CTX_DATA0 to CTX_DATA3, 2 writes them
       into the word, other values do nothing. The register reads 0.
   * - 0x200
     - ``CMP_DROPS``
     - RO, saturating
     - 0
     - completions dropped
   * - 0x204
     - ``READ_DROPS``
     - RO, saturating
     - 0
     - READ records dropped
   * - 0x208
     - ``RECORD_DROPS``
     - RO, saturating
     - 0
     - ACK, SACK and NAK records ignored
   * - 0x20C
     - ``SENT_DROPS``
     - RO, saturating
     - 0
     - sent updates dropped
   * - 0x210
     - ``RESENDS``
     - RO, saturating
     - 0
     - host reads issued again
   * - 0x214
     - ``TIMEOUTS``
     - RO, saturating
     - 0
     - retransmit deadlines expired
   * - 0x218
     - ``RESPONSES``
     - RO, wrapping
     - 0
     - responses sent

The context word holds base PSN [23:0], remote address [71:24], key
[103:72], MTU code [106:104] and path-set index [110:107]; bits [119:111]
are reserved and read back as written. Eight SEC-DED check bits are stored
beside them. The tag map word holds QP [7:0], PSN [31:8], entry [38:32],
generation [41:39], resend [42], valid [43] and beats [50:44], with seven
check bits.

Resets of one domain alone
--------------------------

Core reset
~~~~~~~~~~

From the first ``clk_core`` edge at which ``rst_core_n`` is low,
``cmp_ready``, ``ack_ready``, ``rdreq_valid`` and ``egr_valid`` are low, and
no transfer takes place on those links. Every register of the slice but the
reset synchronizers and the three flops of the tag generation has a
synchronous reset, so the outputs fall at that edge and not before it.
``cmp_ready`` and ``ack_ready`` rise again at the third ``clk_core`` edge
after ``rst_core_n`` rises, so the first completion or record can be
accepted at the fourth. Beats that arrive after a core reset with no first
beat before them are dropped. Whether they count in ``CMP_DROPS`` is free.
Every entry, queue, credit, counter and register of the core is cleared to
its reset value. The SRAM contents are kept.

The tag generation advances by one in the first cycle after the reset ends.
No reset clears it, so completions of reads issued before the reset carry
another generation and are dropped, whatever register-port resets came
before and also when both resets are asserted together. The generation has
three bits and repeats after eight core resets, so a read held at the host
across eight or more core resets can be taken for a new read on its tag.
The generation's value after power-on is free.

The register side sees the core in reset from the first ``clk_reg`` edge
after ``rst_core_n`` falls, and sees it leave reset at the third ``clk_reg``
edge after ``rst_core_n`` rises. Register accesses meet a core reset as
follows:

- An access whose access phase begins while the register side sees the core
  in reset ends with ``reg_pslverr`` after three ``clk_reg`` cycles, setup
  phase included.
- An access in progress when ``rst_core_n`` falls ends with ``reg_pslverr``
  at the latest at the third ``clk_reg`` edge after the fall.
- A core reset that falls in the last two cycles of an access, after the
  core's acknowledge has reached the register side, does not set
  ``reg_pslverr``. The access ends normally. A write has taken effect and a
  read returns the value read before the reset.

A write that ends with ``reg_pslverr`` has taken its whole effect or none.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` resets the APB side. It leaves the tag generation as it is.
``reg_pready`` and ``reg_pslverr`` are low and ``reg_prdata`` is 0 while the
APB side is in reset. The APB side leaves reset at the second ``clk_reg``
edge after ``rst_reg_n`` rises and starts no access in the two cycles after
that. An access that begins in this time is held with ``reg_pready`` low and
then carried out, so one that begins right after the rise ends at about the
ninth ``clk_reg`` edge. An access in progress when ``rst_reg_n`` falls is
abandoned, and a write that had reached the core takes effect. The core's
traffic goes on unchanged.

Receive reset
~~~~~~~~~~~~~

``rst_rx_n`` clears the valid flops of both stages at the edge where it is
sampled low. Beats presented while it is low are dropped, and the first beat
presented after it rises comes out two cycles later. The data flops have no
reset.

Conflicts and their outcomes
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two records on one QP in consecutive cycles
     - Applied in order. The second sees every effect of the first, its
       picks included, because the bank word passes from one to the next
       through the bypass. A PSN is thus picked once.
   * - A record on another QP than the record before it
     - Applied in order, one cycle apart, with ``ack_ready`` as given under
       acknowledgements.
   * - A sent update and a record on one bank word
     - Applied one after the other in an order that is free. Both effects
       are kept. The record sees the sent bit only if the update came first.
   * - A READ for a QP that already has an entry, aborting or not
     - Dropped and counted. The live entry is not changed.
   * - A READ and a record on its QP in consecutive cycles
     - Applied in order. The record finds the new entry and the cleared
       slots.
   * - A completion and a register access on the context
     - The completion goes first. The register access waits for a cycle that
       completions and the read issuer leave free.
   * - A register write of a context word and a READ on its QP
     - The order is free, and the later write sets the whole word. A
       register write that falls between the READ's context read and its
       write is lost, because the READ writes back the MTU code, path-set
       index and reserved bits that it read. The MTU code and path-set index
       should be set while the QP has no entry.
   * - A resend and a first read of one PSN
     - Both reads are issued, in a free order. Each completion leaves as a
       response, so the requester can see the PSN twice. When the first
       read's completion comes after the pick, its sent update sets the sent
       bit again, so a later SACK or NAK can pick the PSN once more. A PSN is
       thus read at most three times for one loss: its first read, the read
       of an expiry while the first read is outstanding, and one pick by a
       SACK or NAK after the first read's completion. Every further expiry
       at the PSN reads it once more.
   * - A sent update of a READ that ended or was aborted, still queued when
       a new READ on its QP takes the entry
     - The new READ drops it, so it changes no slot of the new READ. A PSN of
       the new READ is therefore never picked before its own first send.
   * - A NAK that finds no free place in the resend queue
     - The NAK's other effects take place at once. Its PSN is picked by a
       scan of the entry once a place is free, unless the cursor moved or an
       expiry read the PSN first.
   * - A completion after its entry began aborting
     - Dropped and counted. It still ends its read, which the entry waits
       for before it is freed.
   * - A completion after its entry ended
     - Only a completion whose read is no longer outstanding can arrive
       then, because an entry ends only when none of its reads is. It is
       dropped and counted and changes nothing else.
   * - A completion whose tag a new read took after a core reset
     - Dropped and counted, because the generations differ when fewer than
       eight core resets lie between the two reads, whatever register-port
       resets came between them. The new read is not ended.
   * - A SACK or NAK from an earlier READ on the QP
     - Ignored and counted when its PSN lies outside the live entry.
   * - A record and a timer expiry on one entry
     - The record goes first. The expiry waits for the cycles without
       records given under Completions and responses. A record that moves
       the cursor first re-arms the deadline, and the expiry is then
       dropped.
   * - A record and an ``ABORT`` write on one QP
     - The record goes first. The abort takes the next cycle without a
       record.
   * - A response and an echo on one path in the same cycle
     - Both take effect.
   * - A write to ``ECC_COUNTS`` and a memory error in the same cycle
     - The counts clear, and the error counts 1.
   * - A write to ``ECC_INJECT`` and a memory write that takes the old value
     - The write stands, also when it lands at the edge of the take. The
       memory takes the new value at its first write from the second cycle
       after the take.
   * - A read of ``ABORT_STATUS`` in the cycle in which an abort ends
     - The read returns the value from before. Bit 8 stays set for the next
       read.
   * - A transfer in the first cycle after a reset ends
     - Core reset: completions and records are accepted from the fourth
       ``clk_core`` edge after ``rst_core_n`` rises, as in any other cycle.
       A register access whose access phase begins before the third
       ``clk_reg`` edge after the rise ends with ``reg_pslverr``. Register
       reset: the access is held and then carried out. Receive reset: the
       first beat passes.
