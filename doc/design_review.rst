Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading added cases C1 to C6.
Each row gives the failing case, its severity, the change made and the test
or run that covers it. The protocol models added the rows marked M.
Rows P1 to P5 are the findings on the plan of release 2.0, and rows G1 to G5
came from working concrete cases through the revision's RTL and outline in a
review kept apart from their design.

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
     - testbench run ``test=sack``, check R1
   * - R2
     - A timer resend overtakes a slow original read, the entry is freed,
       a new READ takes the QP, and the late original completion is sent
       with the new window's offset.
     - serious
     - The tag map holds the entry index. Each entry counts its reads and is
       freed only when none is outstanding. A completion that matches no
       live entry is dropped.
     - testbench run ``test=nak_timer``, check R2
   * - R3
     - The context and tag map are single-port, and records read the
       context at a fixed cycle, so completions slip or records stall.
     - serious
     - Completions have fixed priority on both memories. Records use the
       context only for READs and resends, through a queue in the read
       issuer.
     - testbench run ``test=workload``, check R3
   * - R4
     - A response lost on a path never returns its credit, so all paths
       empty and the slice deadlocks.
     - serious
     - A path with responses outstanding and no echo for one retransmit
       timeout is refilled. C6 adds sequence echoes.
     - testbench run ``test=credit``, check R4
   * - R5
     - A read returned as several completions gives several responses with
       one PSN and offset.
     - serious
     - Each read returns as exactly one completion. A completion whose
       length differs from its read is dropped and counted.
     - testbench run ``test=nak_timer``, check R5
   * - R6
     - After a core reset alone, an old completion matches a tag that a new
       read reused, and its data leaves under another QP's header.
     - serious
     - The host tag carries a generation that advances at each core reset,
       kept in the tag map. A mismatch is dropped and counted.
     - testbench run ``test=core_reset``, check R6
   * - R7
     - A new READ finds slots written by an earlier READ or random after
       power-on, so a SACK re-reads PSNs that were never lost.
     - moderate
     - A READ clears its QP's word in all eight banks. Sent updates outside
       the live entry are dropped.
     - testbench run ``test=sack``, check R7
   * - R8
     - A register access during a core reset hangs or returns corrupt data.
     - moderate
     - The core's reset state is synchronized into ``clk_reg``. An access
       that meets a core reset ends with ``reg_pslverr``. The read-data hold
       register has no reset.
     - testbench run ``test=core_reset``, check R8
   * - R9
     - A synchronizer on the receive reset drops the beats of the two
       cycles after its release.
     - moderate
     - ``rst_rx_n`` is synchronous to ``clk_rx`` and clears only the valid
       flops, in the cycle it is sampled.
     - testbench run ``test=side_reset``, check R9
   * - R10
     - Joining the SRAMs' M4 supply bars from M8 with via arrays blocks
       every vertical track over the macros, so the receive bus cannot
       cross the field.
     - serious
     - Short vertical M5 straps at a fixed pitch join the bars and stack to
       M8 where they cross. Receive pins stand clear of the straps.
     - placement of commit 278f0e1: all 579 receive pins clear of the 108 vertical straps; run record Second placement
   * - R11
     - The instance budget left out about 7,000 physical buffers.
     - moderate
     - The size table counts them, and ``LR_ENTRIES`` is set from the first
       synthesis and placement.
     - placement of commit 278f0e1: 21,735 buffers added to 56,149 cells; run record Second placement
   * - R12
     - The channels between facing bank pairs were too narrow for the bank
       slices and their pins.
     - moderate
     - Channels of 24 um, and the header builder under the tag map. The
       plan's 16 um left the east channel, which also takes the slices of
       banks 3 and 7, with 14,098 router faults.
     - routed layouts at 32 entries, 16 um and 24 um channels; run record Routed layout at 32 entries
   * - R13
     - The stage budget assumed SLVT flops and left out skew and clock
       derate.
     - moderate
     - LVT flops, and about 900 ps of logic per stage (730 ps into an SRAM).
     - placement of commit 278f0e1: all flops LVT, WNS -53.2 ps at SS; run records Loss-recovery masks a stage early and Second placement
   * - R14
     - Gated branches under a hand-built trunk are not balanced, so skew
       misses 80 ps.
     - moderate
     - Each gated net gets its own balanced subtree, and skew is measured
       right after the tree.
     - clock tree of the first routed layout: skew 16.6 ps after the tree, 42.4 ps routed; run record First routed layout
   * - R15
     - A late original completion overwrites an ack with {0, 1}, so every
       later record re-reads the PSN.
     - serious
     - A first send sets the sent bit and keeps the acked bit. A resend's
       completion leaves the slot alone.
     - testbench run ``test=sack``, check R15
   * - R16
     - With ``rdreq_ready`` low, a burst loss overflows the resend queue
       and the dropped picks wait for the timer.
     - moderate
     - A record picks only with a queue place reserved, so a pick is never
       dropped. Leftover candidates stay and the entry is scanned later.
     - testbench run ``test=burst``, check R16
   * - R17
     - The stage budget used half the flop's clock-to-output.
     - moderate
     - About 80 ps derated clock-to-output in the budget.
     - placement of commit 278f0e1: all flops LVT, WNS -53.2 ps at SS; run records Loss-recovery masks a stage early and Second placement
   * - R18
     - The core was sized before the scan swap, which adds about 1,300
       um2.
     - moderate
     - The core is sized with scan flops counted.
     - placement of commit 278f0e1: 52.1% utilization after the scan swap; run record Second placement
   * - C1
     - An entry is freed while a resend of it is still queued. A new READ
       on the QP rewrites the context, and the resend leaves with a wrong
       offset.
     - serious
     - A pick counts as outstanding from the cycle it is made until its
       completion or cancellation.
     - testbench run ``test=nak_timer``, check C1
   * - C2
     - A delayed SACK or NAK of an earlier READ on the QP marks PSNs of the
       current READ as acked, or starts a read at a negative offset.
     - serious
     - Every record PSN is compared with the live entry's first and last
       PSN. Records outside are ignored and counted, and SACK mask bits
       outside are ignored alone.
     - testbench run ``test=sack``, check C2
   * - C3
     - An entry whose requester has gone away is never freed, and after
       enough such QPs every READ is dropped.
     - serious
     - A retry limit and an abort register end the entry, and its QP is
       reported.
     - testbench run ``test=nak_timer``, check C3
   * - C4
     - A READ allocates its entry but finds no place for its context write,
       so its responses use the previous READ's context.
     - serious
     - A READ reserves a job place before it changes any state, and is
       dropped and counted without one.
     - testbench run ``test=burst``, check C4
   * - C5
     - Three back-to-back SACKs on one QP pick the same lost PSN three
       times, because the pick is written back late.
     - serious
     - A pick writes the slot {0, 0} in the loop cycle itself, with a queue
       place reserved, and the bypass carries that word to the next record.
     - testbench run ``test=sack``, check C5
   * - C6
     - A busy path never goes silent for a whole timeout, so the credits of
       its lost responses never return and throughput decays.
     - serious
     - Responses carry a per-path sequence number that records echo, and
       outstanding credits count from the newest echo.
     - testbench run ``test=credit``, check C6
   * - M1
     - A sent update of an ended or aborted READ waits in the queue until a
       new READ takes the same entry on the same QP and PSNs, then marks an
       unsent PSN as sent, so a SACK reads it again while its first read is
       out.
     - moderate
     - A READ allocation marks the entry's queued sent updates stale, and
       the lookup drops them.
     - message model variant ``KEEP_STALE_SENT``; testbench run ``test=burst``, check M-KEEP_STALE_SENT
   * - M2
     - A NAK whose PSN finds no pick place is served only by the timer,
       because the scan searches the SACK range alone.
     - moderate
     - The entry keeps a waiting flag that asks for a scan, and the scan
       picks the PSN after the cursor.
     - testbench run ``test=burst``, check NAK_NO_PLACE
   * - M3
     - A timer read while the first read is still out, then the first read's
       completion, makes the PSN a SACK candidate again, so one loss can be
       read three times.
     - minor
     - None. The bound of three reads per loss is stated in the interface.
       A fourth slot state would fix it, at the cost of the loop's latest
       signal in the acked bit's write data.
     - open, listed
   * - T1
     - A tag map word with a double error in its entry field (bits 38:32)
       ends its read on the entry that the corrupted field names, not on the
       entry that issued it. That entry then counts the read as outstanding
       for ever, it is never freed, and an abort of it never ends. The
       interface asks that a dropped completion still end its own read.
       Found by the testbench's tag map sweep after the RTL freeze.
     - moderate
     - Open in release 1.0, whose RTL stays as released. Fixed by
       functional ECO 1 (below), which keeps the entry and generation of
       each busy tag in flops and ends the read on them.
     - release 1.0: testbench run ``test=ecc`` fails on the eight
       entry-field pairs and is listed in ``tb/pending``; ECO 1: the same
       run passes with every pair

Functional ECO 1
----------------

The fix of T1 was planned as a functional ECO on the routed database of
release 1.0. The plan's review gave E1 to E4. The change was then reviewed
once more, on its RTL patch, by working cycle-level cases through the
patched RTL and simulating them, which gave F1 to F3.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A READ's first reads are issued while no completion moves, so
       ``tag_write_grant`` comes while the beat stage's clock gate is shut.
       New flops hung on that gated branch keep the tag's previous owner.
       The leaf buffers near the read issuer also cannot take 1,280 more
       sinks within the 50 ps clock transition.
     - serious
     - The owner flops are free-running and hang on 54 leaf buffers of
       their own, each fed from a free-running branch whose leaves arrive
       within 10 ps of the mean, and sized to it before the routed repair.
     - case E1 of the ECO's testbench run ``test=latency``, also run on
       the ECO's routed netlist by sign-off's gate-level simulation; own
       clock check after the ECO (skew, insertion, transition)
   * - E2
     - After a core reset a new read on entry 5 takes tag 3, a double
       error hits word 3, and the old read's completion arrives.
       ``s2_ends_read`` was set by the double error alone, so the new read
       is ended and tag 3 freed while it is outstanding.
     - moderate
     - A read ends only when the completion's generation equals the
       generation kept for the tag (F1, F2).
     - case E2 of the ECO's testbench run ``test=core_reset``, with the
       double error in the entry, PSN and generation fields; fails on
       release 1.0
   * - E3
     - The cost left out the write select of every flop, since the scan
       flop has no enable.
     - moderate
     - Recounted from the patched synthesis and measured on the ECO's
       layout (specification, Functional ECO 1).
     - ECO record, cell and area table
   * - E4
     - Stitching 1,280 flops by location into the chains near them gives
       one or two chains of 1,600 flops or more.
     - moderate
     - The new flops are cut in order of place into one run for each core
       chain, sized so that every core chain ends within one flop of the
       others.
     - own scan shift simulation through every chain and the floorplan
       check's chain balance, on the ECO's layout
   * - F1
     - A stale completion still ended a live read when the double error
       fell in the generation field: with the word's generation 2 read as
       1, the old read's completion of generation 1 matched it, so the new
       read on the reused tag was ended and the tag freed while busy.
     - moderate
     - The end decision no longer reads the tag map word. The owner flops
       keep the issuing generation as well as the entry (3 more bits a
       tag), and a read ends when the tag is busy and the completion's
       generation equals the kept one.
     - the generation-field trial of case E2 (``test=core_reset``); fails on
       release 1.0 and on the first patch
   * - F2
     - A register-port reset clears the generation while reads are
       outstanding. A double error in such a read's generation field then
       kept the read from ever ending, since the completion is not of the
       current generation. Release 1.0 ends this read.
     - moderate
     - As F1. The plan's reason for the current-generation rule, that every
       busy tag carries the current generation, holds across core resets
       only.
     - case REGISTER_RESET_DOUBLE of the ECO's testbench run
       ``test=side_reset``; fails on the first patch
   * - F3
     - The full tag map sweep in the released testbench makes the released
       design's ``test=ecc`` run fail.
     - none
     - Intended: the released testbench runs every pair of its sweep, and
       the failing run is listed in ``tb/pending`` with T1 as its reason.
       Sign-off's coverage and mutant checks cannot run while a run fails
       on the clean design, so they are listed too.
     - ``signoff run signoff/rrg.toml`` gives SIGNOFF OPEN on those rows
   * - B1
     - Found while building the ECO. Sign-off's equivalence proof compares
       the ECO's netlist with the patched synthesis, which built the tag
       map's check-bit parities another way. One check bit of the released
       cone was left undecided (bit 59, then bit 60 in the next run).
     - moderate
     - The seven check-bit inputs of the tag map take the patched cones as
       the changed registers do.
     - sign-off equiv, 6 of 6 on the ECO's layout
   * - B2
     - Found while building the ECO. New leaf buffers on the branch of the
       nearest released leaf arrived 50 to 150 ps early or, with the near
       branches taken, were hung 100 um and more away and arrived up to
       90 ps late; loaded branches broke the 80 ps transition at leaf
       inputs.
     - serious
     - Leaves hang only on branches whose leaves arrive within 25 ps of
       the mean, two to a branch and within 30 um, and the rest on copies
       of a near branch driver (specification, Functional ECO 1, Layout).
     - own clock check after the ECO; sign-off electrical
   * - B3
     - Found while building the ECO. The setup repair of the new logic
       moved new flops up to 45 um from their clock groups, and the clock
       transition at those flops reached 123 ps.
     - serious
     - The repair runs without cell moves, and the new flops and clock
       buffers stay locked through it.
     - own clock check after the ECO; sign-off electrical
   * - B4
     - Found while building the ECO's testbench. Verilator evaluates both
       sides of an ``||`` in the reference model's completion check, so a
       completion on a tag that is not outstanding adds an entry to the
       model's map of reads, and a later reuse of that tag is reported as
       an error.
     - minor
     - None in the model. Case E2 sends only the one stale completion, on
       a tag that is outstanding again.
     - open, listed
   * - P1
     - Release 2.0's fold adds about 1,170 um2 at synthesis, so release
       1.1's outline would start the revision at about 55%, outside the
       floorplan check's 51.5 to 52.5%.
     - serious
     - The revision sizes its outline again from its frozen netlist at 52%
       and 1.2:1 (207.36 x 172.80 um core, 37,493 um2 die). It is not a
       drop-in for release 1.1, and the die area goal follows the derived
       outline.
     - floorplan check on the revision's placement (27 of 27)
   * - P2
     - The plan's area goal of 14,400 um2 routes at about 65.8% in release
       1.1's core, and its own terms already sum to more.
     - serious
     - Cell area at most 14,100 um2, from the bottom-up fold less recovered
       repair and hold buffers, in a core sized again (P1).
     - sign-off goals on the first full pass; run record Release 2.0, first
       pass
   * - P3
     - The lock now holds release 1.1's testbench, so a rebuild of release
       1.0 or 1.1 from its commit fails the lock check.
     - moderate
     - Both releases are rebuilt from commit b9cfe87 and compared by their
       routed DEF hashes and hand-off views (``runs/releases.sha256``);
       their recorded verdicts stand.
     - rebuild of both releases, DEFs equal byte for byte (run record Power
       and cell area of releases 1.0 and 1.1)
   * - P4
     - Gating the owner words cuts their clock load by 42%, not eightfold:
       256 gate clock pins of about 2.1 fF against 2,048 flop pins of
       0.49 fF.
     - minor
     - The specification says 42%, and the fold's power is taken from the
       measured breakdown.
     - power breakdown of release 1.1 and sign-off power of the first pass
   * - P5
     - The plan took the hold buffer count before routing (4,285) as the
       baseline.
     - minor
     - The breakdown counts the routed layout: 5,934 hold buffers in
       release 1.0 and 6,486 in release 1.1.
     - run record Power and cell area of releases 1.0 and 1.1
   * - G1
     - Found in the review of the revision. The write grant in each owner
       gate's enable is not needed for function: r6 keeps its tag, entry
       and generation after the grant, so a word clocked without it takes
       the value it already holds. All twelve runs pass with the grant
       left out.
     - minor
     - None in the RTL; the grant keeps the gates shut between writes,
       which is the power the revision is for. A mutant that drops the term
       cannot be seen at the ports, and is listed if the mutant draw takes
       it.
     - sign-off mutants (the draw of the revision did not take it);
       activity of the owner gates in the power run of the first pass
   * - G2
     - Found in the review. In four-state simulation the clock gate model
       lets a word load known data under an X on ``tag_write_grant``,
       ``r6_tag`` or ``scan_en``, where the select form kept X.
     - none
     - None: none of these is X after reset, and every gated register
       behaves so.
     - four-state reset check on the routed netlist
   * - G3
     - Found in the review. At the new width the last M9 strap pair fell
       across the SRAM field's east edge, and the grid generator moved its
       M3 strap into the east port band.
     - minor
     - The M9 and M3 straps are offset from the field so that a whole pair
       stands in each inset (specification, Outline).
     - floorplan check ``inset_straps``; sign-off grid and drc on the first
       pass
   * - G4
     - Found in the first layouts and the review. The new height put the
       SRAM field's top edge under an M8 strap, and the SRAM grid's stacks
       shorted there (36 router markers, all on VDD).
     - moderate
     - The M8 straps keep release 1.x's place against the field's top
       edge.
     - router markers of the first pass; sign-off drc and lvs
   * - G5
     - Found in the review. The specification, the integration notes and
       two comments still gave release 1.x's outline, straps and chain
       lengths, and the floorplan check prints the shortest chain alone.
     - minor
     - The specification and the integration notes give the revision's
       figures (11 core chains of 1,088 and 5 of 1,089).
     - this review

Rows C1 to C6 came from working concrete cases through the clock gates that
synthesis infers from register enables in closure, and rows S1 to S6 through
the clock gates of the bitmap banks' macros, each in a review kept apart from
the change. The figures come from the netlist, a three-valued evaluation of
each gate's enable, the four-state reset check, the locked testbench in both
simulators, and an old-against-new comparison of one bank.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The gates of ``sent``, ``outstanding``, ``retry`` and the header
       builder's stage 5 were traced to their enables. Each opens on the
       RTL's load condition (a pick of its own path, an accepted echo or a
       refill, an allocation or a retry write, ``s4_move``) and in reset.
     - none
     - None.
     - equivalence of the RTL with the gated netlist
   * - C2
     - 893 bits with a synchronous reset sit behind 116 inferred gates and
       take their reset value only because the gate is open in reset. Each
       gate's enable evaluates to 1 with only the core reset asserted.
     - none
     - None: the core clock runs in reset, as before.
     - four-state reset check
   * - C3
     - Synthesis ties the inferred gates' test enable low, so their
       registers would stop in shift.
     - major
     - The scan swap joins every tied-low test enable to ``scan_en``, the
       stitching fails unless every clock gate takes ``scan_en``, and the
       tie cells left without a load are removed (212 of them stayed in the
       first placement).
     - scan shift simulation on the routed netlist; stitching check
   * - C4
     - The 9 gates of ``u_reg_port``'s configuration registers (125 bits)
       open in every cycle that its state machine is idle, so they keep
       their select and save nothing (about 18 uW of gate power). The
       ``countdown`` gates open in every cycle that a path has nothing
       outstanding, because the RTL reloads the timeout value then.
     - minor
     - None in this release.
     - power at the workload
   * - C5
     - A gate that opens too often cannot be seen at the ports for the
       configuration registers, idle ``countdown`` and data registers that
       are dead until their stage is valid. The locked testbench cannot kill
       such a mutant.
     - minor
     - None: listed as a weakness of the bench.
     - none
   * - C6
     - The enables of the sprayer's pick (``sent``, ``outstanding``,
       ``last``), the ``retry`` lookup and ``op_old_*`` are 15 to 20 levels
       deep and now end at a gate's clock pin, which the clock reaches
       earlier than the flops.
     - minor
     - None needed: the layout's repair closes them.
     - sign-off slack
   * - S1
     - A bank's read data is used only in the cycle right after that bank's
       read, a READ clears the word without using it, and ``bypass_take``
       always comes with an enabled edge, so a macro that keeps its last
       word through disabled cycles gives every used value that the free
       macro gave.
     - none
     - None.
     - old-against-new comparison of one bank
   * - S2
     - Frozen and gated banks side by side, with the testbench's macro and
       gate models and the same random inputs: 8 seeds on banks 0 and 5,
       2,000,000 functional and 160,000 shift cycles, no mismatch where the
       frozen bank is known. With the gate's enable tied to 0 the comparison
       failed (99,624 mismatches), and with it on ``loop_writes`` (2,020).
     - none
     - None.
     - that comparison
   * - S3
     - The equivalence check of the frozen RTL against the gated netlist
       differs at exactly the eight bank macros' clock pins, which is the
       change.
     - none
     - None.
     - that equivalence run
   * - S4
     - A gated macro pin behind an ICGx2 would see about 136 ps of clock
       transition at SS, and a later macro clock eats into the macro's hold
       and read paths.
     - moderate
     - None needed: the clock tree buffers the gate's output (21 to 26 ps at
       the macros at global route) and balances the macros with the
       registers.
     - sign-off clocks, electrical and slack
   * - S5
     - The gate's enable stuck at 1, the test enable stuck, or the macro put
       back on the free clock change only the idle macro's clock pin and
       survive the locked testbench; stuck at 0 or on another enable fails
       8 of its 12 runs.
     - minor
     - None: listed as a weakness of the bench.
     - none
   * - S6
     - The proof of ``tb/proofs`` reads a fixed list of RTL files without a
       clock gate module, so it stops at elaboration on the gated bank
       (``unknown module 'rrg_clock_gate'``). It backs the record of mutant
       106 and is not part of CI or sign-off; the locked list cannot be
       changed here.
     - minor
     - Release 2.1: the proof's script is written from the RTL list that
       synthesis reads (``make proof-tick-reset``), with the clock gate
       cell's model. It elaborates and passes, and fails on a dropped RTL
       file and on a planted fault in the tick count's reset.
     - run record, tick reset proof

Rows A1 to A6 came from a review of the plan for release 2.1's cell area,
kept apart from the layout work. The runs that cover them are in the run
record of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Clocking the input port registers early moves the completion data's
       hold buffers downstream. The copies from ``u_beat_0`` through the
       beat stages, the egress stage and its skid are already padded to
       about 0, so an early ``u_beat_0`` needs 2 to 3 more buffers a bit at
       the next boundary.
     - serious
     - No register is clocked early. The lever was tried on the clock
       relation of neighbouring gated branches along the whole chain, with
       the port registers kept, and judged by the hold buffers of each
       boundary of the chain at global route. Both forms added hold
       buffers (4,947 and 3,722 cells against 3,524), so it was not taken.
     - runs ``clock1`` and ``clock2``
   * - A2
     - Downsizing alone cannot reach 387 um2: all 27,363 repair buffers at
       BUFx2 would save 366 um2, and BUFx2 breaks 80 ps above about 11 fF.
     - serious
     - The breakdown lists the smallest size of each repair buffer within
       80 ps and its slack (672.2 um2 one at a time, 670.8 um2 at +30 ps
       or more). The sizing stage took 552.0 um2 off the repair buffers
       and inverters with every size checked together, and the delay cells
       took 172.6 um2 off the hold buffers. Inverters and the larger
       buffers, which the figure of 366 um2 leaves out, gave most of it.
     - breakdown of release 2.0, run ``v5``
   * - A3
     - Register copies in place of buffer trees roughly break even, and a
       copy's shared D net needs its own tree.
     - serious
     - Not tried. The pool was measured again on release 2.0 (3,414 repair
       buffers, 320.9 um2, on nets of 32 loads or more, and 207, 20.9 um2,
       on the reset synchronizers), and the sizing took it to 247.0 um2.
       The goal was met without copies.
     - breakdowns of release 2.0 and ``v5``
   * - A4
     - The synthesis margin and the idle gates of row C4 are below a
       placement draw's noise.
     - moderate
     - Both measured and not counted as attempts: the margin is 23.4 um2
       of synthesized area, and the 12 synthesis gates of ``u_reg_port``
       take 4.6 um2 as the layout sized them.
     - release 2.1 record, measured and not counted
   * - A5
     - Some port registers also drive output ports (``egr_ready`` to the
       ``egr_*`` flags, ``ack_valid`` to ``ack_ready``), so clocking them
       early costs output hold at FF.
     - minor
     - No register is clocked early. The clock order script kept the gates
       of every register that takes an input port or drives an output
       port, and it is not in the flow.
     - sign-off hold at FF on release 2.1
   * - A6
     - Half of the barred small sizes save nothing: x1p5 is larger than x1,
       and INVxp33 and INVxp67 take INVx1's area.
     - minor
     - Only the NAND, NOR, AOI and OAI gates of xp33 and xp5 and the delay
       cells are freed; the rest stay barred. The gates are free to the
       layout's repairs and sizing and stay barred in synthesis, where they
       left the frozen core at 50.52% full against the 52% window.
     - runs ``cellset`` and ``layout``, router markers 0

Rows D1 and D2 are two data faults of release 2.1's RTL, each worked through
as a case with its inputs cycle by cycle and mended in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - RTO 2 and TICK 3, ``rdreq_ready`` low. A READ on QP 10 and then one
       on QP 20 are allocated, and QP 20's context holds an address that
       the register port wrote. The QP 20 entry's deadline, armed at
       allocation, falls due while its job waits behind QP 10's, and the
       expiry reads the context before the job has written it. Its resend
       goes to the register port's address, and that memory leaves as QP
       20's PSN 2000.
     - serious
     - The job's context write arms the deadline (``job_start``), and an
       entry expires only after it. No read or response of an entry uses
       the context before its READ has written it.
     - testbench case D1 (``test=nak_timer``); fails on release 2.1
   * - D2
     - Reads of QP 44 are held at the host with generation 1. A
       register-port reset clears the generation to 0 and a core reset then
       advances it to 1, so a new READ's reads on tags 0 to 15 carry
       generation 1 again. The old completions end the new reads, and the
       old data leave as the new READ's responses. Both resets asserted
       together do the same.
     - serious
     - The generation has no reset and advances once after each core
       reset. The register-port reset does not reach the core. The
       generation repeats after eight core resets, which the interface note
       gives as the bound for reads held at the host.
     - testbench cases D2 (``test=side_reset``) and D3
       (``test=core_reset``); fail on release 2.1

Row K1 is a fault of release 2.2's layout, worked through on its routed
database and mended in release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The gated branch of the egress output slice 9 hangs
       five leaf buffers along 100 um of the east edge on one BUFx10. The
       timing repair after the tree legalizes its buffers by pushing that
       root buffer 16 um west, and its net grows. At SS the leaf buffers'
       inputs reach 60.1 ps against the SDC's 50 ps clock-path limit, and
       23 other inputs of tree buffers on long trunk nets of gated branches
       pass it too (one pin at TT, 50.4 ps). Sign-off's electrical check
       does not judge clock paths against that limit.
     - serious
     - Tree buffers and clock gates are fixed from the built tree on. Tree
       buffers whose nets have a load above 42 ps on the placement
       estimate, and above 44 ps on the global routes, are upsized.
     - own check ``clock_slew``, both modes at SS, TT and FF; fails on
       release 2.2
