Integration notes of the read response generator slice
=======================================================

The slice ``rrg`` is one hard block in ASAP7, closed flat, and the NIC
carries two of them, one for each 400G port. Sized from the 32-entry
synthesis, its core is 205.20 x 164.16 um with a 2.16 um margin on every
side, so the die of the block is 209.52 x 168.48 um. It holds ten SRAMs and
uses every metal layer. Signals and clocks
are routed on M1 to M7, and M8 and M9 carry the supply, so the top routes
nothing over the block.

What is seen at the ports and registers, and what each reset does alone, is
given in the note Interface of the read response generator slice. The sizes
and budgets are derived in the specification, Read response generator
slice.

Hand-off views
--------------

The views are written from the routed database. Until sign-off passes they
are delivered marked as not signed off. ``make finish`` writes them under
the layout build folder (``views/`` beside the routed database).

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block's layout with the SRAMs merged in
   * - LEF abstract
     - outline, pins with their layers, obstructions on all layers, and the
       VDD and VSS pins on M9
   * - Liberty
     - timing of the ports at the slow and fast corners, each written alone
       from the functional SDC without driving cells
   * - Netlist
     - the routed Verilog netlist with scan chains and the SRAMs as
       instances
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the functional and scan shift constraints, with the grade settings
       (derates and transition limits)
   * - Pin order
     - every pin with its edge, layer and position, in the order below

The SRAMs have a typical timing view only. Every figure that rests on them,
the block's Liberty included, is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Pin
     - Drives
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - 10 ns
     - south, centre
     - completions, read requests, records, egress, register core side
   * - ``clk_rx``
     - 1.111 ns (900 MHz)
     - 10 ns
     - north, centre
     - the two stages of the receive bus
   * - ``clk_reg``
     - 10 ns (100 MHz)
     - 10 ns
     - south
     - the APB side of the register port

The three clocks are asynchronous to each other, and the block needs no
phase or frequency relation between them. Every port is timed on the clock
named in its row of the port budgets, which the top must bring to the block
undivided. The core clock's tree inside the block is built for at most 80 ps
of skew and about 350 ps of insertion delay. The Liberty view gives the
insertion delay of each clock as built, and the top balances its own tree
against it.

In scan shift ``scan_en`` is 1, every clock runs at 10 ns, and the clock
gates are open. Chains 0 to 15 shift on ``clk_core``, 16 and 17 on
``clk_rx`` and 18 on ``clk_reg``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - What the top provides
   * - ``rst_core_n``
     - asynchronous, low, released inside through two stages
     - a clean level, held low for at least two edges of ``clk_core`` and
       of ``clk_reg``
   * - ``rst_reg_n``
     - asynchronous, low, released inside through two stages
     - a clean level, held low for at least two edges of ``clk_reg`` and
       of ``clk_core``
   * - ``rst_rx_n``
     - synchronous to ``clk_rx``, low
     - a level from a ``clk_rx`` register, within the bus's 500 ps budget

Most flops reset synchronously, so each reset must last for clock edges in
the domains it resets. Each reset may be asserted alone at any time, and the
block defines what follows. The top needs no order between them at
power-on.

The SRAM contents are random after power-on. The bitmap banks and the tag
map need no initialization, because a READ clears its QP's bitmap words and
every tag map word is written before its read is issued. The context's MTU
code and path-set index must be written through the register port for each
QP before its first READ, because a READ keeps them as it finds them.

Port budgets
------------

The external delays are given from the mean arrival of the port's clock at
the block's port registers. The minimum delay is 0 for every port. The block
assumes inputs driven by a BUFx4_ASAP7_75t_R and a load of 5 fF on each
output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``cmp_valid``, ``cmp_data``, ``cmp_side``, ``rdreq_ready``, and
       ``cmp_ready``, ``rdreq_valid``, ``rdreq_data``
     - ``clk_core``
     - 590
     - 590
   * - ``ack_valid``, ``ack_data``, and ``ack_ready``
     - ``clk_core``
     - 530
     - 530
   * - ``egr_ready``, and ``egr_valid``, ``egr_sop``, ``egr_eop``,
       ``egr_data``, ``egr_hdr``
     - ``clk_core``
     - 470
     - 470
   * - ``rx_in_valid``, ``rx_in_data``, ``rst_rx_n``, and ``rx_out_valid``,
       ``rx_out_data``
     - ``clk_rx``
     - 500
     - 500
   * - ``reg_*``
     - ``clk_reg``
     - 4000
     - 4000
   * - ``scan_in`` and ``scan_out`` of each chain
     - the chain's clock
     - 40% of the period
     - 40% of the period
   * - ``scan_en``
     - all three
     - 40% of each period
     -

``rst_core_n`` and ``rst_reg_n`` have a bound of one core period from the
pin to their synchronizers inside the block, and no budget at the top.

Pin sides
---------

Pins are spread along their whole edge and alternate between two layers, in
the order given, from south to north on the west and east edges and from
west to east on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Order
   * - West
     - M4, M6
     - 676
     - ``cmp_data``, ``cmp_valid``, ``cmp_ready``, ``cmp_side``,
       ``rdreq_valid``, ``rdreq_ready``, ``rdreq_data``
   * - East
     - M4, M6
     - 774
     - ``egr_data``, ``egr_hdr``, ``egr_valid``, ``egr_ready``,
       ``egr_sop``, ``egr_eop``, ``ack_valid``, ``ack_ready``, ``ack_data``
   * - North
     - M5, M7
     - 579
     - ``rx_in_data[287:0]``, ``rx_in_valid``, ``clk_rx``, ``rst_rx_n``,
       ``rx_in_data[575:288]``
   * - South
     - M5, M7
     - 701
     - ``rx_out_data``, ``rx_out_valid``, ``clk_core`` and ``rst_core_n``,
       each straight below its north twin (``clk_core`` under ``clk_rx``,
       ``rst_core_n`` under ``rst_rx_n``). Between them, in name order,
       ``reg_*``, ``scan_en``, ``scan_in``, ``scan_out``, ``clk_reg`` and
       ``rst_reg_n``.

Buses are in ascending bit order. The receive bus crosses the block in a
straight line, so the MAC's wires to the north edge and the packet buffer's
wires to the south edge meet the pins at the same x. No north or south pin
stands under a supply strap.

Power
-----

The block has one supply, VDD and VSS. Its pins are the M9 straps of its
mesh, 1.6 um wide and vertical, a VDD and a VSS strap 1.4 um apart in every
10.8 um across the core. The top joins its grid to these straps.

- The SRAMs take 2.0 mW each for the nine 256x64 macros and 3.5 mW for the
  256x128 context, 21.5 mW in all, in the drop analysis.
- The static IR drop of each rail must stay within 2% inside the block,
  measured from its M9 pins. The drop of the top's grid up to those pins
  adds to it, so the chip's budget must give the top its own share on top
  of the block's 2%.
- The logic's power comes from the activity of the sustained workload run
  of the testbench. No figure has been measured yet.

What the top must provide
-------------------------

- The three clocks at their periods, undivided, with the top's tree
  balanced to the insertion delays of the Liberty view.
- ``rst_rx_n`` from a ``clk_rx`` register, timed like the receive bus, and
  clean levels on ``rst_core_n`` and ``rst_reg_n``.
- Every input within its budget, from a driver at least as strong as
  BUFx4_ASAP7_75t_R, and no more than 5 fF on each output.
- Host DMA on the west edge that returns each read as exactly one
  completion, beats back to back, with its tag and generation echoed, as the
  interface note gives.
- The transmit pipeline and the requester's record source on the east edge,
  the MAC to the north and the packet buffer to the south.
- An APB master on ``clk_reg`` that takes ``reg_pslverr`` as a failed
  access, which a core reset causes.
- ``scan_en`` to all three clock domains, and the 19 chain ends to the
  tester.
- A grid joined to the M9 straps, and no routing over the block.
