Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading added cases C1 to C6.
Each row gives the failing case, its severity, the change made and the test
or run that covers it. The protocol models added the rows marked M.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - PSN 40 on path 3 arrives after PSN 41 on path 4. The SACK for 41
       makes 40 a resend candidate, so a packet that was only reordered is
       read again, and every later SACK re-arms it.
     - serious
     - A SACK makes a slot a candidate only more than the reorder distance
       below the highest SACKed PSN. A pick writes the slot {0, 0}, and a
       resend's completion leaves it so.
     - RUN_R1
   * - R2
     - A timer resend overtakes a slow original read, the entry is freed,
       a new READ takes the QP, and the late original completion is sent
       with the new window's offset.
     - serious
     - The tag map holds the entry index. Each entry counts its reads and is
       freed only when none is outstanding. A completion that matches no
       live entry is dropped.
     - RUN_R2
   * - R3
     - The context and tag map are single-port, and records read the
       context at a fixed cycle, so completions slip or records stall.
     - serious
     - Completions have fixed priority on both memories. Records use the
       context only for READs and resends, through a queue in the read
       issuer.
     - RUN_R3
   * - R4
     - A response lost on a path never returns its credit, so all paths
       empty and the slice deadlocks.
     - serious
     - A path with responses outstanding and no echo for one retransmit
       timeout is refilled. C6 adds sequence echoes.
     - RUN_R4
   * - R5
     - A read returned as several completions gives several responses with
       one PSN and offset.
     - serious
     - Each read returns as exactly one completion. A completion whose
       length differs from its read is dropped and counted.
     - RUN_R5
   * - R6
     - After a core reset alone, an old completion matches a tag that a new
       read reused, and its data leaves under another QP's header.
     - serious
     - The host tag carries a generation that advances at each core reset,
       kept in the tag map. A mismatch is dropped and counted.
     - RUN_R6
   * - R7
     - A new READ finds slots written by an earlier READ or random after
       power-on, so a SACK re-reads PSNs that were never lost.
     - moderate
     - A READ clears its QP's word in all eight banks. Sent updates outside
       the live entry are dropped.
     - RUN_R7
   * - R8
     - A register access during a core reset hangs or returns corrupt data.
     - moderate
     - The core's reset state is synchronized into ``clk_reg``. An access
       that meets a core reset ends with ``reg_pslverr``. The read-data hold
       register has no reset.
     - RUN_R8
   * - R9
     - A synchronizer on the receive reset drops the beats of the two
       cycles after its release.
     - moderate
     - ``rst_rx_n`` is synchronous to ``clk_rx`` and clears only the valid
       flops, in the cycle it is sampled.
     - RUN_R9
   * - R10
     - Joining the SRAMs' M4 supply bars from M8 with via arrays blocks
       every vertical track over the macros, so the receive bus cannot
       cross the field.
     - serious
     - Short vertical M5 straps at a fixed pitch join the bars and stack to
       M8 where they cross. Receive pins stand clear of the straps.
     - RUN_R10
   * - R11
     - The instance budget left out about 7,000 physical buffers.
     - moderate
     - The size table counts them, and ``LR_ENTRIES`` is set from the first
       synthesis and placement.
     - RUN_R11
   * - R12
     - The channels between facing bank pairs were too narrow for the bank
       slices and their pins.
     - moderate
     - Channels of about 16 um, and the header builder under the tag map.
     - RUN_R12
   * - R13
     - The stage budget assumed SLVT flops and left out skew and clock
       derate.
     - moderate
     - LVT flops, and about 900 ps of logic per stage (730 ps into an SRAM).
     - RUN_R13
   * - R14
     - Gated branches under a hand-built trunk are not balanced, so skew
       misses 80 ps.
     - moderate
     - Each gated net gets its own balanced subtree, and skew is measured
       right after the tree.
     - RUN_R14
   * - R15
     - A late original completion overwrites an ack with {0, 1}, so every
       later record re-reads the PSN.
     - serious
     - A first send sets the sent bit and keeps the acked bit. A resend's
       completion leaves the slot alone.
     - RUN_R15
   * - R16
     - With ``rdreq_ready`` low, a burst loss overflows the resend queue
       and the dropped picks wait for the timer.
     - moderate
     - A record picks only with a queue place reserved, so a pick is never
       dropped. Leftover candidates stay and the entry is scanned later.
     - RUN_R16
   * - R17
     - The stage budget used half the flop's clock-to-output.
     - moderate
     - About 80 ps derated clock-to-output in the budget.
     - RUN_R13
   * - R18
     - The core was sized before the scan swap, which adds about 1,300
       um2.
     - moderate
     - The core is sized with scan flops counted.
     - RUN_R18
   * - C1
     - An entry is freed while a resend of it is still queued. A new READ
       on the QP rewrites the context, and the resend leaves with a wrong
       offset.
     - serious
     - A pick counts as outstanding from the cycle it is made until its
       completion or cancellation.
     - RUN_C1
   * - C2
     - A delayed SACK or NAK of an earlier READ on the QP marks PSNs of the
       current READ as acked, or starts a read at a negative offset.
     - serious
     - Every record PSN is compared with the live entry's first and last
       PSN. Records outside are ignored and counted, and SACK mask bits
       outside are ignored alone.
     - RUN_C2
   * - C3
     - An entry whose requester has gone away is never freed, and after
       enough such QPs every READ is dropped.
     - serious
     - A retry limit and an abort register end the entry, and its QP is
       reported.
     - RUN_C3
   * - C4
     - A READ allocates its entry but finds no place for its context write,
       so its responses use the previous READ's context.
     - serious
     - A READ reserves a job place before it changes any state, and is
       dropped and counted without one.
     - RUN_C4
   * - C5
     - Three back-to-back SACKs on one QP pick the same lost PSN three
       times, because the pick is written back late.
     - serious
     - A pick writes the slot {0, 0} in the loop cycle itself, with a queue
       place reserved, and the bypass carries that word to the next record.
     - RUN_C5
   * - C6
     - A busy path never goes silent for a whole timeout, so the credits of
       its lost responses never return and throughput decays.
     - serious
     - Responses carry a per-path sequence number that records echo, and
       outstanding credits count from the newest echo.
     - RUN_C6
