Read response generator slice
=============================

The slice turns host-memory read completions into RDMA read responses for
one 400G port of an 800G SmartNIC. Completions come back from host DMA in any
order, and each leaves at once as a response whose header carries its own PSN
and remote offset, so no reorder buffer is needed. The slice keeps a sent and
an acknowledged bit for every PSN of a 256-PSN window on each of 256 QPs,
applies the requester's SACK and NAK records, and reads lost packets again
from the host. Responses are sprayed over 16 network paths by credit.

The block is closed flat as one level, ``rrg``, in ASAP7 at 850 MHz at the
slow corner (0.63 V, 100 C) with ten-year aging derates. What is seen at the
ports and registers is given in the note Interface of the read response
generator slice, and what the chip around it must provide in Integration
notes of the read response generator slice.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Holds
   * - Completion ingress
     - ``rrg_cmp_ingress``
     - input stage, tag map with SEC-DED, data pipeline beside the header
   * - Header builder
     - ``rrg_hdr_build``
     - context with SEC-DED, offset and address arithmetic, header format
   * - PSN bitmaps
     - ``rrg_psn_bitmap``
     - eight bank slices, each with read-modify-write, bypass and find-first
   * - Selective repeat
     - ``rrg_sel_repeat``
     - record decode, loss-recovery table, timers, resend pick
   * - Read issuer
     - ``rrg_read_issue``
     - READ jobs, resend queue, context read and write, tag free list and
       generation, tag map writes, read request output
   * - Sprayer
     - ``rrg_sprayer``
     - 16 path credit counters and sequence numbers, path-set masks
   * - Egress
     - ``rrg_egress``
     - output stage and skid buffer
   * - Register port
     - ``rrg_reg_port``
     - APB slave, handshake into the core, registers, counters, ECC status
   * - Pass-through
     - ``rrg_rx_pass``
     - two register stages of the receive bus on ``clk_rx``

SRAMs, clock gates and synchronizers sit behind ``rrg_sram_256x64``,
``rrg_sram_256x128``, ``rrg_clock_gate``, ``rrg_sync`` and ``rrg_reset_sync``.
SEC-DED encode and decode are ``rrg_secded_enc`` and ``rrg_secded_dec``,
parameterized by data width. Widths, queue sizes and word layouts are in
``rrg_pkg``.

Design rules for the RTL
~~~~~~~~~~~~~~~~~~~~~~~~

- Only ``rrg_reset_sync`` has flops with an asynchronous reset. Every other
  flop resets synchronously from a synchronized reset, because no scan flop
  of the library has an asynchronous reset.
- A flop without a reset holds data that nothing uses before it is
  written, or that a flag with a reset masks until then (a deadline, by its
  entry's ``started`` flag). The tag generation (``rrg_tag_generation``) is
  the exception: no reset may clear it, and its value after power-on is
  free.
- Wide registers that load on an enable are clocked through
  ``rrg_clock_gate``, whose test enable is ``scan_en``.
- Every port is registered next to its pins, in and out.
- A register that drives more than about 32 loads is duplicated or followed
  by a tree, so that the 80 ps transition limit holds.

Memories
--------

All ten memories are the platform's single-port ``fakeram_256x64`` (16.72 x
42 um) and ``fakeram_256x128`` (16.72 x 84 um). They have no write mask, and a
typical view only, so their timing figures are estimates.

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Address
     - Word
   * - Bitmap bank
     - 8
     - QP
     - 32 slots of {acked, sent}, slot s in bits [2s+1:2s]; bank is
       PSN[2:0], slot is PSN[7:3]
   * - QP context
     - 1
     - QP
     - 120 data bits as the interface note gives, 8 check bits in [127:120]
   * - Tag map
     - 1
     - tag index
     - 57 data bits as the interface note gives, 7 check bits in [63:57]

Unit boundaries
---------------

Every unit runs on ``clk_core`` with the synchronized core reset, except the
register port (both clocks) and the pass-through (``clk_rx``). The boundaries
between the selective repeat, the read issuer and the register port are
fixed below. A pulse is high for one cycle. All outputs at a boundary come
from registers.

Selective repeat
~~~~~~~~~~~~~~~~

``rrg_sel_repeat #(LR_ENTRIES)`` holds the record input stage, the
loss-recovery table, the tick prescaler and ``rrg_psn_bitmap``.

.. code-block:: systemverilog

   input  logic                         clk,
   input  logic                         rst_n,
   input  logic                         scan_en,
   // RECORD LINK
   input  logic                         ack_valid,
   output logic                         ack_ready,
   input  logic [127:0]                 ack_data,
   // CONFIGURATION
   input  logic [15:0]                  cfg_rto,
   input  logic [15:0]                  cfg_tick,
   input  logic [7:0]                   cfg_reorder,
   input  logic [3:0]                   cfg_retry,
   input  logic                         abort_valid,       // pulse
   input  logic [7:0]                   abort_qp,
   output logic                         abort_done,        // pulse, entry freed after an abort
   output logic [7:0]                   abort_done_qp,
   // READ JOBS
   output logic                         job_valid,         // pulse, a job place was reserved
   output logic [ENTRY_BITS-1:0]        job_entry,
   output logic [7:0]                   job_qp,
   output logic [23:0]                  job_psn,
   output logic [7:0]                   job_count,         // PSNs minus 1
   output logic [5:0]                   job_last_beats,    // minus 1
   output logic [47:0]                  job_address,
   output logic [31:0]                  job_key,
   input  logic                         job_release,       // pulse, the issuer freed a job place
   input  logic                         job_start_valid,   // pulse, a job wrote its QP's context
   input  logic [ENTRY_BITS-1:0]        job_start_entry,
   // RESEND PICKS
   output logic                         pick_valid,        // pulse, a pick place was reserved
   output logic [ENTRY_BITS-1:0]        pick_entry,
   output logic [7:0]                   pick_qp,
   output logic [23:0]                  pick_first_psn,    // entry's first PSN
   output logic [7:0]                   pick_last_offset,  // entry's last PSN minus first PSN
   output logic [5:0]                   pick_last_beats,   // minus 1
   output logic [7:0]                   pick_banks,        // bank b picked a slot
   output logic [39:0]                  pick_slots,        // slot of bank b in [5b+4:5b]
   input  logic                         pick_release,      // pulse, the issuer freed a pick place
   // ENTRY STATE
   output logic [LR_ENTRIES-1:0]        entry_live,
   output logic [LR_ENTRIES-1:0]        entry_aborting,
   output logic [8*LR_ENTRIES-1:0]      entry_qp,          // entry e in [8e+7:8e]
   // READS ENDED
   input  logic                         done_cmp_valid,    // pulse, a completion of the entry ended
   input  logic [ENTRY_BITS-1:0]        done_cmp_entry,
   input  logic                         done_cancel_valid, // pulse, a queued read was cancelled
   input  logic [ENTRY_BITS-1:0]        done_cancel_entry,
   // SENT UPDATES
   input  logic                         sent_valid,        // pulse, first send of a PSN
   input  logic [ENTRY_BITS-1:0]        sent_entry,
   input  logic [7:0]                   sent_qp,
   input  logic [23:0]                  sent_psn,
   // PATH ECHOES AND TICKS
   output logic                         echo_valid,        // pulse
   output logic [3:0]                   echo_path,
   output logic [15:0]                  echo_seq,
   output logic                         tick,              // pulse every cfg_tick + 1 cycles
   // EVENTS
   output logic                         event_read_drop,
   output logic                         event_record_drop,
   output logic                         event_sent_drop,
   output logic                         event_timeout

The selective repeat reserves a place before it sends a job or a pick group.
It starts with ``JOB_PLACES`` and ``PICK_PLACES`` places and gets one back
with each release pulse. A READ allocates only with a job place in hand, and
a record picks only with a pick place in hand. An entry counts as
outstanding every read of its READ from allocation (count + 1 reads), and
every pick from the cycle it is made, and counts one down at each done pulse.

A job reads and writes its QP's context when it reaches the head of the job
queue, and the ``job_start`` pulse follows the write. The entry's deadline is
armed at that pulse and not at allocation, and a flag set by the pulse
enables the entry's expiry. A job can wait in the queue for any time
(``rdreq_ready`` low, no free tag, resends ahead of it), and an expiry reads
the remote address from the context, which holds another READ's or the
register port's value until the write.

The read issuer walks a job's PSNs in order and issues one first read for
each. It serializes a pick group into one read per set bank bit. The PSN of
bank b's pick is the one PSN of the entry whose low eight bits are
{slot, b}. Reads of an entry that is aborting are not issued. The issuer
still walks them and gives a ``done_cancel`` pulse for each.

Register port
~~~~~~~~~~~~~

.. code-block:: systemverilog

   // REGISTER CLOCK SIDE
   input  logic                         clk_reg,
   input  logic                         reg_rst_n,         // synchronized register-port reset
   input  logic                         core_up,           // core out of reset, seen in clk_reg
   input  logic                         reg_psel,
   input  logic                         reg_penable,
   input  logic                         reg_pwrite,
   input  logic [11:0]                  reg_paddr,
   input  logic [31:0]                  reg_pwdata,
   output logic [31:0]                  reg_prdata,
   output logic                         reg_pready,
   output logic                         reg_pslverr,
   // CORE CLOCK SIDE
   input  logic                         clk_core,
   input  logic                         core_rst_n,        // synchronized core reset
   input  logic                         scan_en,
   output logic [15:0]                  cfg_rto,
   output logic [15:0]                  cfg_tick,
   output logic [7:0]                   cfg_reorder,
   output logic [3:0]                   cfg_retry,
   output logic [6*PATHS-1:0]           cfg_path_limit,    // path p in [6p+5:6p]
   output logic [16*PATH_SETS-1:0]      cfg_path_set,      // set s in [16s+15:16s]
   output logic                         abort_valid,       // pulse
   output logic [7:0]                   abort_qp,
   input  logic                         abort_done,        // pulse
   input  logic [7:0]                   abort_done_qp,
   output logic [3:0]                   ecc_inject,        // ECC_INJECT[3:0]
   input  logic                         ecc_inject_ctx_taken, // pulse, clears bits [1:0]
   input  logic                         ecc_inject_tag_taken, // pulse, clears bits [3:2]
   input  logic                         ctx_corrected,     // pulses
   input  logic                         ctx_uncorrectable,
   input  logic [7:0]                   ctx_error_word,
   input  logic                         tag_corrected,
   input  logic                         tag_uncorrectable,
   input  logic [7:0]                   tag_error_word,
   output logic                         ctx_request,       // held until ctx_grant
   output logic                         ctx_write,
   output logic [7:0]                   ctx_qp,
   output logic [119:0]                 ctx_wdata,
   input  logic                         ctx_grant,         // pulse, access done
   input  logic [119:0]                 ctx_rdata,         // valid with ctx_grant on a read
   input  logic                         event_cmp_drop,
   input  logic                         event_read_drop,
   input  logic                         event_record_drop,
   input  logic                         event_sent_drop,
   input  logic                         event_resend,
   input  logic                         event_timeout,
   input  logic                         event_response

The APB side and the core side exchange a four-phase handshake. The APB side
holds address, write data and direction in registers and raises a request
level. The core side sees it through ``rrg_sync``, performs the access, holds
read data in a register and raises an acknowledge level, which returns the
same way. Both levels then fall in turn. The held data are stable while the
other side samples them, so they cross without synchronizers. With two
synchronizer stages each way and registered APB outputs, an access takes six
``clk_reg`` cycles. ``reg_prdata`` loads only when a read ends without an
error, so it keeps the last value read.

``core_up`` is the core reset synchronized into ``clk_reg`` by
``rrg_reset_sync``, and the APB side registers it once more before its state
machine uses it. The APB side thus sees the core in reset from the first
``clk_reg`` edge after ``rst_core_n`` falls, and out of reset from the third
edge after it rises. An access that begins while the core is seen in reset,
or that still waits for the acknowledge when the core is seen entering
reset, ends with ``reg_pslverr``. Once the acknowledge has been seen the
access ends normally, even if the core resets in its last two cycles,
because the core has then applied the write or loaded the read data into
its hold register, which has no reset.

After a core reset the core side waits for the request to fall before it
takes a new one, so that it never repeats an access that the reset cut. A
register reset alone drops the request, and the APB side starts no new
access until it sees the acknowledge low.

Wrappers
~~~~~~~~

.. code-block:: systemverilog

   module rrg_sram_256x64 (input logic clk, enable, write, input logic [7:0] address,
                           input logic [63:0] write_data, output logic [63:0] read_data);
   module rrg_sram_256x128 (input logic clk, enable, write, input logic [7:0] address,
                            input logic [127:0] write_data, output logic [127:0] read_data);
   module rrg_clock_gate (input logic clk, enable, test_enable, output logic gated_clk);
   module rrg_sync #(WIDTH = 1) (input logic clk, rst_n, input logic [WIDTH-1:0] data_in,
                                 output logic [WIDTH-1:0] data_out);
   module rrg_reset_sync (input logic clk, async_rst_n, output logic rst_n);
   module rrg_secded_enc #(DATA_BITS = 120, CHECK_BITS = 8) (input logic [DATA_BITS-1:0] data,
                                 output logic [CHECK_BITS-1:0] check);
   module rrg_secded_dec #(DATA_BITS = 120, CHECK_BITS = 8) (input logic [DATA_BITS-1:0] data,
                                 input logic [CHECK_BITS-1:0] check,
                                 output logic [DATA_BITS-1:0] corrected,
                                 output logic single_error, double_error);

The read data of a bank appears after the clock edge that follows the read,
from the macro's own output register. It is undefined after a cycle without
``enable``.

Pipelines and latencies
-----------------------

Edge 0 is the rising edge at which the input transfer takes place. The
figures are the edges at which each stage's registers load.

.. list-table::
   :header-rows: 1

   * - Edge
     - Completion to header (9 at most)
     - Record to resend read (8 at most)
   * - 0
     - first beat and tag registered at the west edge
     - record registered at the east edge
   * - 1
     - tag map read
     - entry lookup by QP, slot masks, bank reads
   * - 2
     - SEC-DED decode of QP, PSN and entry
     - bank update and find-first, bank write
   * - 3
     - entry checks, context read
     - candidates merged, entry updated, pick group sent west
   * - 4
     - SEC-DED decode of the context
     - context read
   * - 5
     - offset, path pick, length check
     - SEC-DED decode
   * - 6
     - header assembled, sent update issued
     - offset, host address, tag allocated
   * - 7
     - header and first beat in the egress stage
     - tag map write, ``rdreq_valid`` register loaded
   * - 8
     - ``egr_valid`` with ``egr_sop`` register loaded
     -
   * - 9
     - first transfer on egress
     -

The record pipeline's resend read thus transfers at edge 8 at the earliest.

Bitmap loop
~~~~~~~~~~~

A bank slice sees three kinds of operation: record operations (ACK, SACK,
NAK, scan and timer, on all eight banks of one QP at once), READ clears (a
write of 0 to all eight banks) and sent updates (one bank). Every update is a
read-modify-write. An operation on the same QP as the one in the loop stage
skips the read and takes the word from the bypass register, so records on
one QP run one per cycle. An operation on another QP needs the bank's read
cycle while the previous one writes, so it waits one cycle. Sent updates wait
in a queue of ``SENT_PLACES`` and take bank cycles that record operations
leave free.

The loop stage runs from the macro's output register through the bypass
mux, the update and the find-first into the write data and the candidate
register. The window masks of the operation (acknowledged range, SACK bits,
candidate ranges, the slot of a NAK or a sent update) are worked out in the
lookup stage from the entry's fields and registered beside the bank read, so
the loop stage starts from registers on both sides. Each bank gets its own
copy of the range flags and its own bit of each bank number, so that no
register fans out across the SRAM field. Only a timer's slot, the PSN after
the cursor, is decoded in the loop stage, and it feeds the pick alone, not
the search. SACK blocks are aligned to 32 PSNs, so the SACK bits
of a bank are a four-bit field placed by the block PSN's bits [7:5], with no
barrel shifter.

The oldest candidate from the start lies in the allowed range whenever any
candidate does, because every allowed range begins at the start. A bank's
pick flag and its flag for candidates left over are therefore worked out
beside the find-first, from the candidates in the allowed range and a count
of the eligible slots up to two, and only the write data and the slot number
wait for the find-first.

An operation on the entry that the loop stage is updating takes the entry's
new cursor and highest SACKed PSN from the loop stage. Its old candidate range
then is the one that the loop operation registered, or the range of the loop
operation's own SACK when that SACK moves the highest SACKed PSN, because
both ranges end at that PSN minus the reorder distance.

A NAK whose own slot reads {0, 1} but that holds no pick place sets a
waiting flag on its entry in the merge stage, and the flag asks for a scan
like the leftover flag does. The NAK's PSN is then the PSN after the cursor,
so a scan that finds the flag set takes that PSN as its single slot, as a NAK
does. The lookup stage adds the entry's first PSN and forwarded cursor for
it. The slot is the oldest of the entry that is not acknowledged, so the
rule that the oldest candidate lies in the allowed range still holds. The
flag clears when the loop stage moves the cursor, runs an expiry, or runs a
scan that carried it. A clear from the loop stage wins over a set from the
merge stage at the same edge, because the loop operation is the newer one.

Sent updates carry their entry index. A READ that allocates an entry marks
every update still queued for that entry as stale, and the lookup stage drops
a stale update as it drops one of a freed entry. Every update of the entry's
previous READ is queued by then, because the completion pipeline gives the
sent update in the same cycle as the pulse that ends its read, and the entry
is freed at least two cycles after that pulse. The allocation reaches the
queue one cycle late, through the job register, so the lookup stage also
compares the next update's entry with that register.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Pin edge
   * - ``clk_core``
     - 1.176 ns
     - 10 ns
     - south, centre
   * - ``clk_rx``
     - 1.111 ns
     - 10 ns
     - north, centre
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     - south

The three clocks are asynchronous to each other. The crossings are:

- the register port's request and acknowledge levels, each through
  ``rrg_sync``, with held data beside them
- the core's reset state into ``clk_reg`` through ``rrg_reset_sync``
  (``core_up``)

``rst_core_n`` and ``rst_reg_n`` assert at once and are released in their
own domains through ``rrg_reset_sync``. ``rst_rx_n`` is synchronous to
``clk_rx`` and drives the valid flops of the pass-through directly.

The timing modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1
and every clock runs at 10 ns.

The ``clk_core`` trunk runs on M6 and M7, and at least 95% of its routed
wire must lie there. ``scripts/trunk_layers.py`` measures the share on the
routed DEF. It walks from the ``clk_core`` port through buffers, inverters
and clock gates. A net whose loads are all buffers or inverters is a trunk
net, also behind a clock gate, so the trunk runs from the root to the last
buffer level before the leaves. A net that reaches a register, a clock gate
or an SRAM is a leaf net and is not counted. The share is the trunk nets'
wire on M6 and M7 over all their wire, vias left out.

Timing budget
-------------

At SS the late derate is 1.11 on cells (5% OCV and 6% aging), 1.05 on nets
and 1.16 on the SRAMs, whose view is typical only. Flops and clock buffers
are LVT. A stage of the 1176 ps core period is budgeted as below, in ps. The
SRAMs need 50 ps of hold at every corner, so a stage that ends at an SRAM
input keeps about 160 ps at SS for the hold buffers of its short paths.

.. list-table::
   :header-rows: 1

   * - Item
     - Flop to flop
     - Flop to SRAM
     - Bitmap loop
   * - Setup uncertainty
     - 35
     - 35
     - 35
   * - Clock skew
     - 80
     - 80
     - 80
   * - Derate on the unshared clock path
     - 40
     - 40
     - 40
   * - Launch, derated
     - 80 (LVT flop)
     - 80 (LVT flop)
     - 253 (SRAM, 218 ps typical)
   * - Capture setup
     - 30 (flop)
     - 50 (SRAM)
     - 50 (SRAM)
   * - Hold buffers
     -
     - 160
     -
   * - Left for logic and wire
     - 911
     - 731
     - 718

The bitmap loop starts at the macro's output register and ends at its write
data and at the candidate register, so its budget is the tightest.

Port paths are short by design, and every port is registered beside its
pins. The external delays are taken from the mean clock arrival at the port
registers, so the figures below are left for the wire, buffers and logic
inside the block before skew.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Pin to first register (ps)
     - Last register to pin (ps)
   * - ``cmp_*``, ``rdreq_*``
     - 590
     - 521
     - 471
   * - ``ack_*``
     - 530
     - 581
     - 531
   * - ``egr_*``
     - 470
     - 641
     - 591
   * - ``rx_in_*``, ``rx_out_*``, ``rst_rx_n``
     - 500 of 1111
     - 546
     - 496
   * - ``reg_*``
     - 4000 of 10000
     - 5935
     - 5885

The receive bus has a whole ``clk_rx`` cycle across the die between its two
stages.

Floorplan
---------

The core is sized from the synthesized cell area at 52% utilization. Each
flop is counted at the area of its scan twin, because the flow swaps the
flops only after the floorplan. The height is rounded up to an even number
of 0.27 um rows and the width to the nearest 0.054 um site at 1.2:1, which
keeps the aspect ratio within 1.19 to 1.21 and leaves utilization a little
under 52%. The margin is 2.16 um on every side. The floorplan check holds
the ratio to 1.19 to 1.21 and the utilization to 51.5 to 52.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 entries
   * - Cells, with scan flops (um2)
     - 9,837
   * - SRAMs, nine of 16.72 x 42 um and one of 16.72 x 84 um (um2)
     - 7,725
   * - Core area at 52% (um2)
     - 33,773
   * - Core outline (um)
     - 201.53 x 167.94
   * - Die outline (um)
     - 205.85 x 172.26
   * - Aspect ratio
     - 1.200
   * - Utilization
     - 51.9%

The figures are those of release 1.x, whose cell area is that of the
synthesis of its frozen RTL. Release 2.0 is sized by the same rule from its
own netlist (section Release 2.0: full-layer revision, Outline).
Earlier layouts rounded the width to the 10.8 um pitch of the M9 straps,
which gave 205.20 x 164.16 um at 1.25:1. That rounding only served to put a
VDD and a VSS strap into the rows of both insets of the SRAM field. At
201.53 um the straps keep their 10.8 um pitch from the west edge, and the
last pair falls 197.0 to 200.4 um from it, inside the east inset. The
floorplan check reads every inset row beside the field and fails if one
meets no M3 strap of a net.

- The SRAM field stands 6.48 to 8.64 um below the north edge, with its top
  a multiple of 2.16 um (a common multiple of the row height and the M4
  pitch) above the core's south edge, so that the macro pins are on track.
  At the 32-entry outline the band is 8.10 um. The field is 90.48 um tall,
  two bank rows 6.48 um apart, or one context. The 512-bit datapath runs west to east in the
  south half and never under a macro. The field is inset 10 um from the
  west and east edges, so that every port keeps its first register beside
  its pins.
- The context and the tag map stand in the west of the field with their pins
  facing east, 24 um apart.
- The eight banks stand in the east as two rows of two facing pairs, the
  west bank of each pair mirrored, with a 24 um channel in each pair for
  the bank slices. The two rows stand 6.48 um apart, so that rows of cells
  run between them and join the two channels. The write data of all eight
  banks comes from one cone in the bitmap, and with the rows 2.16 um apart
  its buffers between the channels were legalized around the field, which
  cost up to 60 ps of placed slack (run record Routed layout at 32 entries,
  1.2:1 outline). The plan's 16 um left the east channel, which also
  takes the slices of banks 3 and 7 with no room east of them, with 14,098
  faults after detailed routing and 2,271 shorts that stopped extraction.
  At 24 um the router ended with 39 (run record Routed layout at 32
  entries).
- The receive bus runs straight north to south on M5 and M7 over the field.
  Stage 1 is held to a 5.4 um band just below the field and stage 2 to one
  along the south edge, and each ``rx_out`` pin stands below its ``rx_in``
  pin.
- The registers of the west and east ports are held to a 10 um band along
  their edge. Left free, the placer drew them up to 120 um toward their
  loads, and the port wires then needed repeaters. The logic units are left
  to the placer.
- Each receive input has one BUFx10 in the band of rows between the north
  edge and the field, straight below its pin, and the stage 1 flops it feeds
  stand straight below it. The port's BUFx4 driver then sees only a few um
  of wire, and the buffer drives the wire over the field.
- The supply is a mesh of M8 and M9 straps over the whole core, in VDD and
  VSS pairs of 1.6 um straps 1.4 um apart at a 10.8 um pitch, with block
  pins on M9. The rails join M3 straps of 0.396 um right under the M9
  straps, and M3 stacks to M8 only where the two cross. The macros' M4
  supply bars are joined by vertical M5 straps at a 4.8 um pitch, which
  stack to the M8 straps over the macro.

The north band is there because of the specification's 80 ps data
transition at SS. With the field flush with the north edge, the wire from
each receive pin crossed about 90 um of field to its first cell, and at the
global-route estimate of the first placement 405 of the 576 data inputs
exceeded 80 ps at that cell. With a 6.48 um band (three times the 2.16 um
step, so the macro pins stay on track), the pin wires reach at most
18.8 ps and the wires over the field at most 71.4 ps. Both figures are
at SS with the parasitics of the trial global route that ``make
place-report`` runs on the 32-entry placement.

The rails cannot be stacked straight to M9. M8 runs parallel to them, so
the stack of a rail would pass through the M8 strap of the other net, and
the rails under every M8 strap were left unconnected (the power grid
generator reported them as channels it could not repair). The M3 straps
carry the rails to the crossings instead, and between crossings the columns
under the M9 straps stay open on M4 to M7.

Pins per edge
~~~~~~~~~~~~~

Pins of an edge are spread along its whole length and alternate between two
layers. On the north and south edges the columns under the M9 straps and
the macros' M5 straps are closed to pins, which leaves a little over half of
the M5 and M7 tracks open. The figures are for the 32-entry outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length (um)
     - Layers
     - Tracks for each pin, on each layer
   * - West
     - 676
     - 167.94
     - M4, M6
     - 10 on M4, 8 on M6
   * - East
     - 774
     - 167.94
     - M4, M6
     - 9 on M4, 7 on M6
   * - North
     - 579
     - 201.53
     - M5, M7
     - about 8 open on M5, 6 on M7
   * - South
     - 701
     - 201.53
     - M5, M7
     - about 6 open on M5, 5 on M7

The 2,730 pins are listed by edge in the integration notes.

Size
----

``LR_ENTRIES`` is 32, the lowest count that the requirements accept. The
synthesis runs of the record Loss-recovery entry count from the first
synthesis gave 59,293 cells at 48 entries and 54,014 at 32, against an
estimate of about 50,000 placed instances. An entry costs about 330 cells
(5,279 for the 16 entries between the runs), mostly its deadline, cursor and
counters in flops, so no accepted count reaches the estimate. We do not cut
function to reach it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells at 32 entries
   * - Selective repeat
     - 5,015
     - 22,390
   * - Completion ingress and data pipeline
     - 3,792
     - 7,854
   * - Egress
     - 1,930
     - 4,572
   * - Read issuer
     - 1,712
     - 4,602
   * - Sprayer
     - 698
     - 3,866
   * - Register port
     - 953
     - 3,027
   * - Header builder
     - 682
     - 2,621
   * - Pass-through
     - 1,154
     - 1,751
   * - Reset synchronizers
     - 8
     - 12
   * - Cells kept at the top level
     -
     - 3,319
   * - Total, the ten SRAMs included
     - 15,944
     - 54,014

Synthesis keeps every register with its RTL polarity, so that the
equivalence check and sign-off's comparison with the RTL pair each register.
The library's flops (DFFHQN, and their scan twins SDFH) have only an
inverted output, so this costs about one inverter per flop. The first
estimate counted neither these inverters nor what the layout adds.

The planned size is therefore the measured one. ``scripts/instance_origins.tcl``
sorts the placed instances of a layout by the stage that made them, from
the names each stage gives its cells, and fails on a name it does not know.
Fillers are not counted. The figures below are those of the routed layout
of the run record Routed layout at 32 entries, 1.2:1 outline.

.. list-table::
   :header-rows: 1

   * - Origin
     - After placement
     - Routed
   * - Synthesized cells
     - 56,044
     - 55,247
   * - of which flops and clock gates
     - 16,922
     - 16,922
   * - of which inverters on a flop output
     - 9,468
     - 8,955
   * - Port buffers (one on each port, and the receive input buffers)
     - 2,543
     - 2,543
   * - ``scan_en`` buffer tree
     - 835
     - 835
   * - Buffers of slew, load and setup repair
     - 18,183
     - 23,282
   * - Logic cones rebuilt by timing repair
     -
     - 1,828
   * - Clock tree buffers
     -
     - 1,544
   * - Hold buffers
     -
     - 5,934
   * - Taps and endcaps
     - 5,523
     - 5,523
   * - Placed instances
     - 83,128
     - 96,736

The synthesized cells fall by about 900 from floorplan to routing because
repair removes or merges some of them. Against the estimate of about 50,000,
the difference is the flop-output inverters (about 9,000), the buffers of
repair at SS with the 6% aging derate (about 23,000), hold buffers and the
clock tree (about 7,500), and the port buffers, the ``scan_en`` tree and the
taps (about 8,900). ``LR_ENTRIES`` stays at 32, and no function is cut or
added for size.

Functional ECO 1: tag owners in flops
-------------------------------------

Release 1.0 ends a read on the entry named by its tag map word, so a double
error in that word's entry field ends the read on another entry (review row
T1). Release 1.0 stays as released. The fix is a functional ECO on its
routed database, with its own sign-off level ``rrg_eco1``. Release 2.0 folds the
fix into the RTL, with every owner word behind a clock gate of its own and
no select (section Release 2.0: full-layer revision).

Logic
~~~~~

The read issuer keeps, beside the busy flags, the entry and the generation
of every tag's read in flops (``owner`` and ``issued_generation``, 256 words
of ``clog2(LR_ENTRIES)`` + 3 bits, 2,048 flops at 32 entries). A word is
written at the edge where the tag map word is written (``tag_write_grant``),
from ``r6_tag``, ``r6_entry`` and ``r6_generation``. The completion ingress
reads the word of its stage-1 tag (``owner_tag`` is ``s1_tag``) into stage 2
at ``s1_move``, where the entry used to come from the tag map word.

- The read ends when its tag is busy and the completion's generation equals
  the kept one: ``s2_ends_read = s2_busy && (s2_owner_generation ==
  s2_generation)``. It ends on the kept entry. The tag map word only decides
  whether the completion is sent.
- A stale completion after a core reset carries an older generation than
  the reused tag's read, so it ends nothing whatever error its word holds
  (review rows E2 and F1).
- The generation has no reset and advances once after each core reset, so
  a read issued before a register-port reset carries the current
  generation and its completion is sent as usual. The owner flops still
  keep each read's own generation (review rows F2 and D2).
- The tag map keeps its entry field, which is still written, checked and
  counted in ``ECC_COUNTS``. Nothing reads the corrected field any more, so
  synthesis drops the seven flops of the entry field in the kept word of
  stage 1 (``u_kept`` bits 32 to 38).
- The words have no reset. A tag is busy only after its word is written,
  and a word that was never written reaches stage 2 only for a tag that is
  not busy, whose completion is dropped and ends nothing.

Nothing else changes at the ports and registers, apart from the read now
ending on its own entry.

Cost
~~~~

Each owner bit is a scan flop with an inverter on its only output (QN) and a
recirculating select, because the scan flop has no enable. The read is a
256-to-1 selection of eight bits by the stage-1 tag, and the write needs a
decode of ``r6_tag`` gated by ``tag_write_grant``. This gives about three
cells a bit (6,144) plus about 1,000 cells of read selection and a few
hundred of decode, against about 2,800 logic cells and 1,280 flops when the
plan kept the entry alone and forgot the write selects (review rows E3, F1
and F2).

``scripts/eco_cones.py`` measures the logic that the ECO copies: every cell
of the patched synthesis in the fan-in cones of the new and changed
registers, down to registers, SRAM outputs and ports.

.. list-table::
   :header-rows: 1

   * - Figure, patched synthesis at 32 entries
     - Value
   * - New registers (owner words and ``s2_owner_generation``)
     - 2,051
   * - Registers removed (``u_kept`` bits 32 to 38)
     - 7
   * - Registers with new inputs (``s2_entry``, ``s3_ends_read``)
     - 8
   * - Tag map check-bit inputs given the patched cones
     - 7
   * - Cone cells
     - 6,286
   * - of which inverters
     - 2,378
   * - of which write selects (AO32)
     - 1,957
   * - of which read selection (OA22, OA331, AND5 and others)
     - about 1,300
   * - of which the seven check-bit parities (XOR, full adders and others)
     - about 120
   * - Cone cell area (um2)
     - 585.0
   * - New flops as scan flops, SDFHx1 (um2)
     - 747.6
   * - Total before layout repair (um2)
     - 1,332.6, 9.9% of the released cell area of 13,519.6

Free sites
~~~~~~~~~~

``scripts/free_sites.tcl`` measures the sites that fillers hold in the
released routed layout, in square windows about the centre of each unit's
cells.

.. list-table::
   :header-rows: 1

   * - Unit, centre (um)
     - Window (um)
     - Free (um2)
     - Cells (um2)
     - Free share
   * - Read issuer, (63.6, 123.7)
     - 20 x 20
     - 15
     - 116
     - 12%
   * -
     - 40 x 40
     - 182
     - 636
     - 22%
   * -
     - 60 x 60
     - 430
     - 1,464
     - 23%
   * - Completion ingress, (41.6, 66.0)
     - 20 x 20
     - 174
     - 226
     - 44%
   * -
     - 40 x 40
     - 519
     - 997
     - 34%
   * -
     - 60 x 60
     - 1,121
     - 2,109
     - 35%

The read issuer sits among the SRAM channels and has almost no free sites,
and the 60 x 60 um window about the completion ingress holds less free area
than the new cells need (1,121 against 1,333 um2). No region is therefore reserved. The new
cells are placed over the whole core with every released cell locked, at a
target density of 0.7, which spreads them over the free sites of the west
half, between the read issuer, the ingress and the header builder.

Layout
~~~~~~

The ECO is made on a copy of the routed database of release 1.0, in the
stages of ``eco/eco.mk``, each of which saves its database:

#. The cones of the new and changed registers in the patched synthesis are
   copied in, with new names (``eco1_`` ahead of the patched name) but for
   the registers, which keep theirs for the equivalence proof. New
   registers become scan flops of the same drive. The tag map's seven
   check-bit inputs take the patched cones too: they are parities of
   unchanged fields that synthesis built another way in the patched
   netlist, and sign-off's equivalence proof left one or another of the
   released cones against them undecided. The seven removed flops leave
   their scan chains, and the logic that fed only the old entry select,
   the old check bits or the removed flops is swept out (241 cells).
#. Every released cell is locked, and the new cells are placed by the
   global placer at a target density of 0.7 and legalized. Nothing released
   moves.
#. The new flops are stitched into the core chains (E4): each chain takes
   as many as brings the sixteen core chains within one flop of each other,
   cut in order of place into one run a chain, and each run joins its chain
   after the chain flop nearest to its first flop, with a scan enable tree
   of its own from ``scan_en``.
#. The new flops get clock leaf buffers of their own (E1), 24 flops to a
   leaf, grouped by halving their box. A leaf hangs from the branch net of a
   near released free-running leaf whose flops arrive within 25 ps of the
   mean of the released core registers (341.5 ps on the placement
   estimate), at most two new leaves to a branch and none more than 30 um
   from it. Leaves further away go four to a new branch buffer, a copy of a
   near branch's driver on that driver's input net, at most two copies to a
   net. Each leaf then takes the size among BUFx4f to BUFx12f that brings its
   flops' mean arrival nearest to the released mean. No new flop joins a
   gated branch. The released clock cells keep their sizes, and only one
   (``clkbuf_leaf_170_clk_core``) is moved, by the routed repair's
   legalization, as the frozen table lists.
#. The new logic is repaired for transition and setup (20 ps margin) with
   every released cell kept from the repair and locked, and the new flops,
   clock and scan enable buffers locked too.
#. Nets without wires and every net on a new cell or one that lost a pin
   are routed again, incrementally, and then the release's mend, routed
   repair (hold aim 8 ps), second mend and final stages run on the ECO.

.. list-table::
   :header-rows: 1

   * - Scan chain
     - Release 1.0
     - ECO 1
   * - Core chains 0 to 15 (``clk_core``)
     - 960 or 961 (15,368 flops)
     - 1,088 or 1,089 (17,412 flops)
   * - Receive chains 16 and 17 (``clk_rx``)
     - 577
     - 577
   * - Register-port chain 18 (``clk_reg``)
     - 86
     - 86

The order of every core chain changes at ``scan_out``, and the chain table
of the integration notes is that of the ECO's layout. Ports, pins, pin
order and outline are those of release 1.0, and sign-off's frozen check
holds them.

Targets
~~~~~~~

The ECO's own targets are goals of its sign-off level, on the figures of
sign-off's frozen check against the released routed database.

- Cells added: the 8,337 copied cells and flops, about 200 clock and scan
  enable buffers, and the repair of the new logic. The new logic spreads
  over the west half, so its nets are long, and at the placement estimate
  its transition and setup repair takes up to one buffer for every two new
  cells, with hold buffers after routing. The bound is 15,000.
- Cells removed: the seven flops and the dead logic behind them, the old
  entry select and the old check bits, about 250. The bound is 400.
- Cells moved: only the routed mend and the routed repair may move released
  cells, by a few sites around router markers and new buffers. The bound
  is 300, 0.3% of the released cells. Every moved, removed or resized
  released cell is listed by name in the frozen table.

The outline, ports, pins and pin order are those of release 1.0, so the
die area goal of the limits holds unchanged, and the utilization of the
routed layout rises from 63.2% to about 68%, which our floorplan check holds
to 70% for the ECO.

Release 2.0: full-layer revision
--------------------------------

Release 2.0 folds the fix of functional ECO 1 into the RTL and recovers power
and area, with the function of release 1.1 unchanged. The testbench and the
reference model are release 1.1's and do not change in this release. The
level stays ``rrg``, flat, with the same limits, and the ECO's level, patches
and stages have left the project.

Fold
~~~~

``rtl/`` holds release 1.1's RTL: the owner words of the read issuer, the
owner tag out of ingress stage 1 and the read ending on the owner's entry and
generation (section Functional ECO 1). The revision then puts every owner
word behind a clock gate of its own (section Owner words below). Nothing
else in the RTL changes for recovery, for the reasons given under Levers.

Power and area of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record Power and cell area of releases 1.0 and 1.1 splits sign-off's
power at the testbench workload (TT) and the routed cell area of both
releases by group of cells. Both releases were rebuilt from commit b9cfe87
to the released routed DEFs, byte for byte, for it.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 (mW)
     - 1.1 (mW)
     - 1.0 (um2)
     - 1.1 (um2)
   * - SRAMs, Liberty power
     - 24.30
     - 24.30
     - 7,724.6
     - 7,724.6
   * - SRAMs, array power of the limits
     - 21.50
     - 21.50
     -
     -
   * - Flops
     - 13.09
     - 15.27
     - 6,146
     - 6,891
   * - Clock buffers, flop clock pins, clock gates
     - 6.24
     - 7.37
     - 340
     - 360
   * - Repair buffers (transition, load, setup)
     - 4.80
     - 4.88
     - 2,328
     - 2,575
   * - Port buffers
     - 1.52
     - 1.52
     - 292
     - 292
   * - Logic
     - 1.45
     - 1.48
     - 3,409
     - 3,930
   * - Hold buffers
     - 0.96
     - 0.97
     - 486
     - 520
   * - Inverters on flop outputs
     - 0.73
     - 0.77
     - 429
     - 492
   * - ``scan_en`` tree
     - 0
     - 0
     - 90
     - 103
   * - Total
     - 74.60
     - 78.05
     - 13,520
     - 15,163

- The SRAMs take 45.80 mW, 61% of the total: 24.30 mW from their Liberty
  views and 21.50 mW of array power that the limits add. The plan counted
  only the second, so the standard cells take 28.80 mW in release 1.0 and
  32.25 mW in release 1.1, not 53.1 and 56.5 mW.
- A flop on the free-running clock takes about 1.1 uW and one behind a gate
  about 0.6 uW at the workload. The 2,051 owner flops of the ECO, their
  clock pins and their leaf buffers take 3.17 mW, 92% of the ECO's 3.45 mW.
- Timing-driven placement puts in two thirds of the repair buffers' power
  (15,566 buffers, 3.17 mW, 1,383 um2). Nets of 32 loads or more hold 3,476
  repair buffers, mostly register enables and selects into the AO32 and
  OA211 cells that recirculate a scan flop's value.
- Of the 5,934 hold buffers of release 1.0, 2,395 stand on inputs into
  registers behind clock gates (1,736 on the completion data into
  ``u_beat_0``), 1,976 between flops behind different gates, 628 on scan
  inputs and 450 on SRAM pins.

Levers
~~~~~~

Each lever is taken at its cause in the breakdown. Those in the layout were
judged at global route of the revision's placement, against a reference run
of the same flow (run record Release 2.0, first pass).

.. list-table::
   :header-rows: 1

   * - Lever
     - Cause
     - Estimate
     - Decision
   * - Owner words behind clock gates (RTL)
     - 2,051 owner flops on the free-running clock, 3.17 mW
     - about -2.6 mW: an idle gated flop takes about 0.03 uW, and each of
       the 256 gates about 2 uW
     - taken
   * - Other free-running registers behind gates (RTL)
     - 3,524 free-running flops of release 1.0 take 3.9 mW. Those loaded
       through an enable (``sent``, ``retry``, ``last`` of the sprayer and
       table, the path limits; 544 flops, 0.58 mW) would need about 80
       gates.
     - about -0.4 mW
     - left for closure. The larger groups (``reads`` of the loss-recovery
       table, ``outstanding``, ``busy``) change by arithmetic or by single
       bits, where a gate's enable would only repeat the update and a mutant
       of it could not be seen at the ports.
   * - Timing-driven placement without its design repair
     - 15,566 repair buffers, 3.17 mW
     - up to -3 mW if the later repairs need less
     - not taken: the setup repair after the tree then put in 20,383
       buffers, and global route ended 228 um2 larger
   * - No port buffers
     - 1,965 port buffers, 0.82 mW besides the receive input buffers
     - about -0.5 mW
     - not taken: global route ended 231 um2 larger
   * - Hold margin of -1 ps in the layout's repairs
     - the hold repair went on padding ends that met hold
     - 650 fewer hold buffers at global route (6,278 against 6,928)
     - taken; the routed repair closes what is left
   * - Synthesis without its 5% margin over the derates
     - the margin sizes logic for the estimate
     - -0.1% of synthesized area (17,069 against 17,093 um2)
     - not taken
   * - Inverters on flop outputs
     - same-polarity registers on flops with only QN
     - none: the equivalence check and sign-off's register pairing need
       the polarity
     - not a lever
   * - Hold on inputs into gated registers
     - port budgets count from the mean clock arrival with a minimum input
       delay of 0, and the first registers are clocked behind gates
     - none without another port contract
     - not a lever in this release

Owner words
~~~~~~~~~~~

Each of the 256 owner words (``clog2(LR_ENTRIES)`` + 3 bits, 8 at 32
entries) is a gated register of its own, whose clock gate opens at the edge
where its tag is written: ``tag_write_grant && r6_tag == word``. In scan
shift ``scan_en`` opens every gate, as for every other gated register, and
the owner flops stay on the core chains. The read selection is the same
256-to-1 selection of eight bits by the stage-1 tag. The words still have no
reset, for the reason given in section Functional ECO 1.

The gates are the clock gate wrapper's ICGx2, which the clock tree may
size up for the slew of its eight flops. ICGx2 and ICGx4 load the clock
alike (about 2.1 fF against 0.49 fF for a flop), so the 256 gates put about
545 fF on the free-running clock where the 2,048 flops put about 1,000 fF
(42% less, design review P4). The gain is larger than that, because a gated
word's flops take the clock only at a write, and the flops' own internal
power was most of the 3.17 mW. One word a gate is the only choice without a
select: a gate shared by several words would clock them all at each write,
so every word would need its recirculating select back. Each gate drives
only its own eight flops.

Outline
~~~~~~~

The fold starts release 1.1's core at about 55%, so the revision is sized
again by the floorplan rule of section Floorplan from its frozen netlist,
with every flop counted at the area of its scan twin. It is not a drop-in for
release 1.1. The pins keep their edges and their order and move with the
longer edges, and the macro, grid, pin and clock scripts find their objects
by query. The integration notes give the new outline, pins and chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.x
     - Release 2.0
   * - Cells, with scan flops (um2)
     - 9,837
     - 10,885
   * - SRAMs (um2)
     - 7,725
     - 7,725
   * - Core area at 52% (um2)
     - 33,773
     - 35,788
   * - Core outline (um), 2.16 um margin
     - 201.53 x 167.94
     - 207.36 x 172.80
   * - Die outline (um)
     - 205.85 x 172.26
     - 211.68 x 177.12
   * - Die area (um2)
     - 35,459
     - 37,493
   * - Aspect ratio
     - 1.200
     - 1.200
   * - Utilization of cells and macros
     - 51.9%
     - 51.9%

The height is rounded up to whole row pairs (320 pairs of 0.54 um) and the
width to the 0.054 um site at 1.2:1. The floorplan check reads 52.2%, since
it also counts the port buffers and tie cells that the floorplan stage adds.
A width of whole strap pitches cannot hold the 52% start: at 205.20 um (19
pitches of 10.8 um) the tallest core within 1.19:1 holds 52.65%, and at
216.00 um the shortest within 1.21:1 holds 48.2%. The grid finds its
pitches' offsets from the SRAM field instead.

- The M9 straps and the M3 straps under them are offset so that a whole VDD
  and VSS pair (4.6 um) stands in each 10 um inset beside the field: the
  pair's west edge goes to the middle of the range that fits both insets,
  4.18 um from the core's west edge at this width. At the old offset the
  last pair fell across the field's east edge, and the grid generator moved
  its M3 strap into the east port band (design review G3).
- The M8 straps keep the place against the field's top edge that they had in
  release 1.x (a VSS strap ends 0.64 um below it and a VDD strap begins
  0.36 um above). At the old offset the top edge fell under a strap, and
  the SRAM grid's stacks shorted there (36 and 83 router markers on the
  first layouts, design review G4).

The die area goal is the derived die, 37,493 um2, and the floorplan check
holds 52% at the start and 65% routed.

Targets
~~~~~~~

The targets are goals of ``signoff/rrg.toml``. The plan's estimates are
replaced by the measured fold: the frozen RTL on the new outline, before any
layout lever, through a whole sign-off run (run record Release 2.0, first
pass, layout ``rev1c``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Fold, measured
     - Target
   * - Cell area (um2)
     - 13,520
     - 15,163
     - 14,431
     - at most 14,100
   * - Power at the workload (mW)
     - 74.60
     - 78.05
     - 74.63
     - at most 72.0
   * - of which standard cells (mW)
     - 28.80
     - 32.25
     - 28.83
     - at most 26.2
   * - Setup slack, ``func`` at SS (ps)
     - +102.0
     - +105.7
     - +79.6
     - at least +30
   * - Die area (um2)
     - 35,459
     - 35,459
     - 37,493
     - at most 37,493

- Cell area: the plan's bottom-up fold was about 14,690 um2. The gates
  took the place of the selects, so the measured fold is 14,431 um2, and
  331 um2 (2.3%) must still come out of the 2,220 um2 of repair buffers
  and 540 um2 of hold buffers that it holds.
- Power: with the SRAMs at 45.80 mW, 72.0 mW leaves 26.2 mW for the
  standard cells, 2.63 mW (9.1%) below the fold. The owner gates took the
  fold back to release 1.0's power. The levers of this release that the
  breakdown supports (the hold margin, about 0.1 mW) fall far short, and
  the rest must come from the power of the clock buffers (4.54 mW), repair
  buffers (3.98 mW), port buffers (1.77 mW) and hold buffers (1.11 mW,
  0.74 mW of it on inputs into gated registers) in closure.
- Setup: +30 ps is kept in hand because the SRAMs' timing is an estimate.
  Hold must be at least 0 at every corner, as sign-off requires.
- Utilization: 52% at the start, and at most 65% routed.

The first full pass (run record Release 2.0, first pass) reached 75.52 mW,
14,738 um2, setup +92.2 ps, hold +8.7 ps at FF, 63.2% routed and the die
goal. Against the fold it spent 1.02 mW and 233 um2 more on repair buffers
and saved 0.17 mW of hold buffers, and it left two M2 shorts in the bank
channels.

RTL freeze
~~~~~~~~~~

The revision's RTL is frozen at commit f0d601e: release 1.1's RTL with the
owner words behind their own gates. The outline above is sized from its
synthesis. A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, given in its commit and in this section.

One change followed the freeze. The breakdown of the first pass put 24.3 mW
in the SRAMs' Liberty power, most of it on their clock pins: a fakeram
clock pin draws 1.345 pJ an edge, 2.29 mW a macro when free running, while
the bank macros are enabled in 43% of the workload's cycles. Each bank
macro is now clocked through a clock gate that its port enable opens
(``rtl/rrg_bitmap_bank.sv``), with ``scan_en`` as its test enable. The tag
map and context macros stay free running. The function at the ports is
unchanged: equivalence with the frozen RTL differs only at the eight bank
macros' clock pins, and review rows S1 to S6 hold the cases worked through.
Release 2.0 draws 13.85 mW in the SRAMs' Liberty power (record Release 2.0,
closure).

Two changes of release 2.2 mend faults that let a response leave with the
data of another host memory, each shown by a failing testbench case (review
rows D1 and D2):

- A READ's entry armed its deadline at allocation, while its job wrote the
  QP's context only at the head of the read issuer's queue. An expiry of a
  READ still waiting there read the context that the register port or an
  earlier READ had left, and its resend went to that address. The deadline
  is now armed by the job's context write (``job_start``), and an entry
  expires only after it (``rrg_read_issue.sv``, ``rrg_sel_repeat.sv``,
  ``rrg_lr_table.sv``).
- The register-port reset cleared the tag generation to 0 and each core
  reset advanced it, so a register-port reset and then a core reset, or
  both together, brought back the generation of reads still at the host,
  and their completions ended the new reads on those tags. The generation
  has no reset and lives in ``rrg_tag_generation``, and the register-port
  reset no longer reaches the core (``rrg.sv``).

Release 2.1: cell area at its causes
------------------------------------

Release 2.1 recovers area on release 2.0 with the same RTL, netlist,
outline, pins, limits and goals, so that it drops in for release 2.0 at
the LEF. The breakdown of release 2.0's routed database put the area above
the goal in the repair buffers (2,361 um2, 672 um2 of it removable one
buffer at a time within 80 ps at SS) and the hold buffers (551 um2, 217 um2
of it on the input ports and 253 um2 on copies between clock gates), while
the 18,653 scan flops (6,894 um2) are fixed by the function. The run record
of release 2.1 has the tables.

.. list-table::
   :header-rows: 1

   * - Lever
     - Cause
     - Measured
     - Decision
   * - Delay cells for the hold repairs
     - hold buffers of BUFx2 and BUFx4
     - hold buffers at global route 413.9 to 236.5 um2
     - taken, in the hold repairs after the tree and at global route
   * - NAND, NOR, AOI and OAI gates of xp33 and xp5
     - x1 gates where a smaller one meets the limits
     - synthesis -375 um2 but repair +277 um2 and 50.5% at the start
     - taken in the layout's repairs and sizing, not in synthesis
   * - Clock order of gated branches
     - hold buffers on copies between gates
     - hold buffer area at global route up 7 to 39%
     - not taken
   * - Routed sizing
     - repair buffers sized on estimates
     - 552 um2 off the repair buffers and inverters
     - taken, a stage after the routed mend
   * - Register copies for buffer trees
     - buffer trees of 32 loads or more
     - 320.9 um2 in those trees
     - not tried
   * - Synthesis margin; idle gates
     - 5% over the derates; row C4
     - 23.4 um2; 4.6 um2
     - measured only

The routed cell area went from 14,487 to 13,704.5 um2 on the layout that
became the release (run ``v5``), with setup +47.6 ps and hold +8.4 ps in
sign-off's slack check. The routed repair aims setup at 35 ps, since the
reroute after the sizing takes some picoseconds off the paths that it
leaves near 40 ps. The outline stays that of the RTL freeze: synthesis
keeps its cell set, so the netlist still fills the core at 51.8%.

Release 2.2: data faults mended
-------------------------------

Release 2.2 carries the two RTL changes given under RTL freeze and is laid
out again with release 2.1's outline, pins, limits and flow, with two
changes to the flow:

- The generation's synchronizer in the core is gone, so ``rst_reg_n``
  reaches only its synchronizer beside its pin, and the port buffering
  passes over it. After the clock tree, every input that still reaches a
  cell other than a buffer or an inverter, the clocks aside, gets a buffer
  at its pin that the repairs keep.
- The routed sizing holds transitions at 68 ps, 15% inside the limit.
  Sign-off's extraction reads a median 5 to 13% less wire capacitance than
  the flow's, but up to 27% more on a few nets, and one inverter that the
  sizing had left at 70.7 ps read 81 ps there.

The netlist has 59,920 cells as sign-off counts them (release 2.1: 59,515),
of which 18,707 are registers, and starts at 51.9% of the frozen core. The
run record of release 2.2 has the runs and the figures.

Release 2.3: clock-path transitions
-----------------------------------

The SDC holds every clock path to 50 ps of transition at every corner
(``set_max_transition -clock_path``), below the 80 ps of data paths.
Release 2.3 is release 2.2's RTL and netlist laid out again so that every
pin of the clock network meets it, with three changes to the flow:

- The tree buffers and clock gates are fixed in place from the built tree
  on. The repairs after the tree legalize their own buffers, and tree
  cells left free are pushed aside, which lengthens the trunk nets that
  they drive.
- A tree buffer whose net has a load above the aim takes the next larger
  tree buffer, round by round: on the placement estimate before and after
  the leaf balance, with an aim of 42 ps, and on the global routes of the
  repaired design, with an aim of 44 ps. The tree builder aims only at the
  register pins, and the placement estimate prices the long trunk nets up
  to 30% low, against at most 8% for the global routes.
- An own check of the routed layout, ``clock_slew``, walks each clock from
  its source through buffers, inverters and clock gates to every register
  and SRAM clock pin and holds every pin to the SDC's clock-path limit, in
  both modes at SS, TT and FF, on an extraction that gives the vias the
  kit's cut resistance. Sign-off's electrical check does not judge clock
  paths against that limit.

The outline, pins, netlist and limits are release 2.2's. The run record of
release 2.3 has the runs and the figures.
