Release 2.2: two data faults mended
===================================

Release 2.1's RTL had two faults that let a response leave with the data of
another host memory. Release 2.2 mends both in the RTL (review rows D1 and
D2, specification section RTL freeze) and lays the design out again with
release 2.1's flow, outline, pins and limits. Every run below ran on 8
threads in its own checkout and build folder.

Faults and cases
----------------

Each fault was first shown by a testbench case that fails on release 2.1's
RTL (commit 305ddcf) and passes on the mended RTL, in both simulators.

- **D1, an expiry of a READ still waiting in the read issuer.** The
  deadline was armed at allocation, while the READ's job wrote the QP's
  context only at the head of the issuer's queue. With RTO 2, TICK 3 and
  ``rdreq_ready`` low, QP 20's deadline fell due behind QP 10's job, and the
  expiry read the register port's context::

      ERROR rdreq resend at 32215 QP 20 address eb5a3c6d2120 lies on no PSN of the entry
      ERROR D1: resend of QP 20 at 32215 reads host address eb5a3c6d2120, which is no PSN of its READ at 000002000000
      ERROR D1: response of QP 20 PSN 2000 at 32275, beat 0, does not carry the data of host address 000002000000

  The job's context write now arms the deadline, and an entry expires only
  after it. On the mended RTL QP 20 is read 17 times (one resend of its own,
  at its own address) and each of its 17 responses carries its own data.
- **D2, a register-port reset and then a core reset.** The register-port
  reset cleared the generation to 0 and the core reset advanced it to 1,
  the generation of QP 44's reads still at the host. Case D3 asserts both
  resets together::

      ERROR rdreq at 343 tag 0 generation 1, expected 2
      ERROR D2: 16 new reads of QP 44 carry generation 1, that of the old reads still at the host
      ERROR D2: response of QP 44 PSN 5360759 at 369, beat 0, does not carry the data of host address 000000900000
      ERROR D3: 16 new reads of QP 44 carry generation 1, that of the old reads still at the host

  The generation has no reset and advances once after each core reset. On
  the mended RTL the old reads carry generation g and the new ones g + 1,
  ``CMP_DROPS`` counts the 16 old completions, and each new PSN leaves once
  with its own data.

The model no longer clears its generation at a register-port reset, and the
register-reset case of ``test=side_reset`` expects the reads that were at
the host across that reset to be sent. A random testbench of its own, kept
outside the project, ran 30 runs of 300,000 cycles with aborts and nested
core-only, register-only and combined resets on the mended RTL without an
error, and failed 4 of 4 runs on release 2.1's.

Layout runs
-----------

Synthesis of the mended RTL gives 59,920 cells (sign-off's count, without
the ten macros) with 18,707 registers (release 2.0 and 2.1: 59,515), proved
equal to the RTL, and the floorplan starts at 51.9% (51.8%). The first
layout with release 2.1's flow met timing and failed one electrical item:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n

Without the generation's synchronizer in the core, ``rst_reg_n`` reaches only
its synchronizer next to its pin on the south edge, and the port buffering
passed over it. A buffer put there after the tree was taken out again by the
timing repair. The flow now buffers, after the tree, every input that still
reaches a cell other than a buffer or an inverter, clocks aside, with a
BUFx3 kept from the repairs (five inputs on this netlist: ``rst_reg_n``,
``reg_pwdata[6]``, ``scan_in[2]``, ``scan_in[3]``, ``scan_in[16]``).

The second layout then failed the transition limit on one net:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_rx_pass.g_slice[1].second_data[40]$_DFF_P_/D 0.08108 ns (at most 0.08), rebuffer19520/Y 0.08098 ns (at most 0.08)

The routed sizing had taken the inverter driving that 30 um wire to INVx1 at
70.7 ps in the flow's view, inside its 72 ps target. Sign-off's extraction
gave the net 4.48 fF against the flow's 3.73. Over all nets sign-off reads a
median 5 to 13% less wire capacitance than the flow (by net size), but up to
27% more on a few. The sizing now holds transitions at 68 ps, 15% inside the
limit. Its cell area stayed at 13,708 um2 in the flow's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold (sign-off, ps)
     - Electrical
     - Decision
   * - ``m1``
     - mended RTL, release 2.1's flow
     - +49.9, +9.0
     - port_buffers failed (``rst_reg_n``)
     - fault found
   * - ``m2``
     - a kept buffer on every unbuffered input after the tree
     - +52.0, +9.4
     - two pins at 81.1 ps
     - fault found
   * - ``m3``
     - routed sizing at 68 ps
     - +46.0, +8.7
     - passed, worst 77.7 ps
     - taken

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on a clean clone of
commit c45ccb8, into an empty build folder outside it, rebuilt the layout
(routed DEF 47ee95ef..., the same as run ``m3``) and gave, in 60 minutes:

.. code-block:: text

   SIGNOFF PASS rrg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its own layout checks then failed on one item, ``instance_origins: FAIL: 5
instances of no known origin, such as port_buffer31046``, because the
check did not know the new buffers' name. The check counts them with the
port buffers now, and ``make finish-checks`` passed in the same clone, after
which ``make handoff`` wrote and read back every view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup, ``func`` at SS (ps)
     - +47.6
     - +46.0
   * - Hold at FF; at SS (ps)
     - +8.4; +27.1
     - +8.7; +27.2
   * - Cell area (um2, goal 14,100)
     - 13,704.5
     - 13,707.9
   * - Power at the workload (mW, goal 72.0)
     - 61.36
     - 61.42
   * - Static IR drop, worst rail
     - 6.99 mV (1.00%)
     - 8.08 mV (1.15%)
   * - Wire length (um)
     - 859,669
     - 849,593
   * - Routed instances; hold buffers; repair buffers
     - 102,702; 5,457; 27,119
     - 103,140; 5,990; 27,576
   * - Routed clock skew; insertion (ps)
     - 45.4; 309.0
     - 60.8; 330.8
   * - Trunk on M6 and M7; SLVT share
     - 98.2%; 2.8%
     - 98.3%; 3.0%

CI (``.ci/run`` on a clean checkout of c45ccb8 with no HOME) passed in
1,086 s with 6 passed and 0 failed. The run with ``--release`` was not made
for this release.

Not checked
-----------

- Two existing checks of the testbench depend on the random stimulus and
  were seen to fail on trial edits of other tests: R6 in ``test=core_reset``
  (95 of 96 stale completions counted once, since the completion that waits
  through the reset may be dropped before the count starts) and the timer
  count of ``test=side_reset`` (the model clears a PSN's sent bit when its
  resend request leaves, so a SACK resend after a late first completion can
  be counted as a timer read). Both pass on the released testbench.
- The model's rule that drops a completion of another generation than the
  current one can no longer be met by a correct design. It stays in.
