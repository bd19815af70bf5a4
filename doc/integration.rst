Integration notes of the read response generator slice
=======================================================

The slice ``rrg`` is one hard block in ASAP7, closed flat, and the NIC
carries two of them, one for each 400G port. It holds ten SRAMs, routes its
signals and clocks on M1 to M7, and gives M8 and M9 to its supply mesh, so
the top routes nothing over it.

What is seen at the ports and registers, and what each reset does alone, is
given in the note Interface of the read response generator slice. The sizes
and budgets are derived in the specification, Read response generator
slice.

Unless a figure names another run, it comes from the layout of release
1.0 (run record Routed layout at 32 entries, 1.2:1 outline) and from the
whole sign-off runs on that layout, whose main figures are recorded with
the runs. The release notes give their verdicts. The SRAMs have a
typical timing view only and no power figure of their own, so every figure
below that rests on them is marked as an estimate.

Outline and placement
---------------------

The core is sized by the floorplan rule of the specification (section
Floorplan): the synthesized cell area at 52% utilization, the SRAMs
included, at 1.2:1, wider than tall. The die adds a margin of 2.16 um on
every side. In releases 1.0 and 1.1 the core is 201.53 x 167.94 um
(1.200:1) and the die 205.85 x 172.26 um. Release 2.0 is sized again from
its own netlist: its core is 207.36 x 172.80 um (1.200:1) and its die
211.68 x 177.12 um (37,493 um2), so it is not a drop-in for release 1.1.
Release 2.1 keeps release 2.0's netlist and outline, and its LEF abstract
and pin order file equal release 2.0's byte for byte, so it drops in for
release 2.0. Release 2.2 has a new netlist on the same outline, and its
LEF abstract and pin order file equal release 2.1's byte for byte, so it
drops in for release 2.1. The top takes the die size from ``SIZE`` in the LEF abstract
of the release.

Both slices are placed as they are (R0), side by side or apart as the top's
floorplan needs. We do not mirror the second one:

- The receive bus must enter from the north and leave to the south in
  both, so a mirror about the x axis is ruled out.
- A mirror about the y axis would swap the host and egress edges and the
  order of the VDD and VSS straps, and the block has been checked in R0
  only.

The abstract blocks M1 to M7 over the whole outline. On M8 and M9 it holds
only the supply straps, as pins. The top places no cell and routes no wire
over the die.

The kit has no layout of the ``fakeram`` macros, so their ten cells in the
GDS are empty. The chip's GDS merge must fill them from the memory
supplier's layout, or carry them as black boxes.

Pins
----

Every signal pin stands on the die edge given below, spread along the whole
edge, on two layers. The pin order file (``rrg_pin_order.csv``) gives each
pin with its edge, its order along the edge, its direction, layer and the
centre of its shape in um from the die's lower left corner. It is written
from the final DEF by ``make handoff``. In release 2.0 every pin keeps its
edge, layer and order, and the pins of an edge spread over its new length,
so their positions differ from release 1.x's: the top takes them from the
file of the release it integrates. The centres of the first and last pin of
each edge, in um along the edge from the die's lower left corner, are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Release 1.x
     - Release 2.0
   * - West
     - 676
     - 2.27 to 170.00
     - 2.27 to 174.86
   * - East
     - 774
     - 2.32 to 169.94
     - 2.32 to 174.80
   * - North
     - 579
     - 16.08 to 189.76
     - 15.18 to 196.50
   * - South
     - 701
     - 2.99 to 202.83
     - 2.99 to 208.66

Order runs from south to north on the west and east edges and from west to
east on the north and south edges. Buses are in ascending bit order.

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

No north or south pin stands under an M9 strap, so the columns of the
top's wires to those edges are free of the block's supply.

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
phase or frequency relation between them. The top brings each to the block
undivided.

The port budgets below count from the mean arrival of the port's clock at
the block's registers, at each corner. That mean is the latency that the
budgets assume inside the block. A register of the top at the far end of a
port must therefore see its clock edge when the block's registers do, at
the top's latency to the block's clock pin plus this mean. Any difference
comes out of the port's budget. The figures are the sign-off run's, midway
between early and late arrival with the grade derates of each corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay, mean at SS (ps)
     - At TT (ps)
     - At FF (ps)
   * - ``clk_core``
     - 297.3
     - 214.5
     - 172.6
   * - ``clk_rx``
     - 243.9
     - 178.4
     - 144.8
   * - ``clk_reg``
     - 203.0
     - 149.1
     - 121.5

At SS and without derates, the core clock reaches its last sink, registers
and SRAMs counted, 318.1 ps after the pin, with 43.3 ps of skew (the own
check of the routed layout).

Release 1.1 hangs the 2,051 new flops of functional ECO 1 on leaf buffers
of their own, so the core clock's mean arrival moves by about 5 ps. The
table gives release 1.1's sign-off figures. Its core clock reaches the last
sink 330.0 ps after the pin, with 51.7 ps of skew. In release 2.0 it is
339.2 ps with 56.9 ps of skew, in release 2.1 309.0 ps with 45.4 ps
(record Release 2.1), in release 2.2 330.8 ps with 60.8 ps (record
Release 2.2), and in release 2.3 323.9 ps with 54.5 ps
(record Release 2.3). The top balances to the figures of the release it
takes, which its Liberty views give at every corner.

Every pin of release 2.3's clock network, from the clock pins through the
tree buffers and clock gates to the registers and SRAMs, is within the
50 ps clock-path transition limit in both modes at SS, TT and FF, worst
43.6 ps at SS (own check ``clock_slew``). Release 2.2 has 24
inputs of tree buffers over it at SS, worst 60.1 ps, and one at TT
(50.4 ps). Releases before 2.2 were not checked against it.

.. list-table::
   :header-rows: 1

   * - Clock, release 1.1
     - Insertion delay, mean at SS (ps)
     - At TT (ps)
     - At FF (ps)
   * - ``clk_core``
     - 302.3
     - 217.8
     - 175.1
   * - ``clk_rx``
     - 245.6
     - 179.5
     - 145.7
   * - ``clk_reg``
     - 204.6
     - 150.3
     - 122.4

The Liberty views give the shortest and longest clock tree path of every
clock at their corner, for balancing the top's tree.

Port budgets
------------

The minimum delay is 0 for every port. The block assumes inputs driven by a
BUFx4_ASAP7_75t_R and a load of 5 fF on each output.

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

Receive bus
-----------

The top's 576-bit receive bus from the MAC to the packet buffer crosses the
block from north to south. ``rx_in_data`` and ``rx_in_valid`` enter on the
north edge and ``rx_out_data`` and ``rx_out_valid`` leave on the south
edge, two ``clk_rx`` cycles later, through two register stages on
``clk_rx``. The first stage stands in a band just below the SRAM field and
the second along the south edge, so the bus has a whole ``clk_rx`` cycle
across the die between them and 500 ps of the 1111 ps cycle at each end
outside the block. Each ``rx_out`` pin stands straight below its ``rx_in``
pin, so the MAC's wires and the packet buffer's wires meet the block at the
same x. The bus has no ready.

``rst_rx_n`` comes from a ``clk_rx`` register at the top and is timed like
the bus. It clears the valid flops of both stages, so beats presented while
it is low are dropped.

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
     - a clean level, held low for at least two edges of ``clk_reg``
   * - ``rst_rx_n``
     - synchronous to ``clk_rx``, low
     - a level from a ``clk_rx`` register, within the bus's 500 ps budget

Each reset may be asserted alone at any time, in mid-traffic, and the
block defines what follows. The top needs no order between them at
power-on. In short:

- A core reset stops every core link at the first ``clk_core`` edge at
  which it is low. Completions and records are accepted again from the
  fourth edge after it rises. Register accesses that meet it end with
  ``reg_pslverr``, which the top's APB master takes as a failed access.
  The tag generation advances by one, so completions of reads issued
  before the reset are dropped, up to eight core resets back.
- A register-port reset resets the APB side only, and the core's traffic
  goes on unchanged.
- A receive reset clears the two valid stages only.

Most flops reset synchronously, so each reset must last for clock edges in
the domains it resets. The SRAM contents are random after power-on. The
bitmap banks and the tag map need no initialization. The context's MTU
code and path-set index must be written through the register port for each
QP before its first READ.

The tag generation (three flops in ``rrg_tag_generation``) has no reset, so
that no reset can bring back the generation of reads still at the host, and
any value after power-on is legal. In a four-state simulation of the top it
starts unknown, and the first completion then makes ``cmp_ready`` unknown.
Start that module from a two-state value, or deposit one at time zero.

Scan
----

The block is full scan, with 19 chains stitched by location. Every flop is
on a chain except the six of the reset synchronizers. Each chain shifts on
one clock, so no chain crosses a clock domain and no lockup latch is
needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain, release 1.0
     - Flops in each chain, release 1.1 (ECO 1)
     - Flops in each chain, releases 2.0 and 2.1
     - Flops in each chain, release 2.2
   * - 0 to 15
     - ``clk_core``
     - 960 or 961
     - 1,088 or 1,089
     - 1,088 (11 chains) or 1,089 (5)
     - 1,091 (11 chains) or 1,092 (5)
   * - 16, 17
     - ``clk_rx``
     - 577
     - 577
     - 577
     - 577
   * - 18
     - ``clk_reg``
     - 86
     - 86
     - 86
     - 86

Release 1.1 adds the 2,051 owner flops of functional ECO 1 to the core
chains and removes seven, so the length and order of every core chain
change at ``scan_out``. Patterns for release 1.1 must be generated from its
own routed netlist. Release 2.0 holds the same 18,653 scan flops as release
1.1, with its owner flops behind 256 more clock gates and the chains stitched
again on its own placement, so its patterns too come from its own routed
netlist. Release 2.1 has release 2.0's chain lengths, stitched again on its
own placement, so the order along each chain differs and its patterns come
from its own routed netlist. Release 2.2 adds 48 core flops (among them the entries'
``started`` flags and the start pulse with its entry) and has 18,701 scan
flops, so its chains too change length and order, and its patterns come
from its own routed netlist.

``scan_in[18:0]``, ``scan_out[18:0]`` and ``scan_en`` are on the south edge.
In scan shift ``scan_en`` is 1 and reaches all three domains. It also opens
the clock gates (305 in releases 1.0 and 1.1, 780 in releases 2.0 and 2.1
and 782 in release 2.2: the owner gates, the gates that synthesis makes
from register enables of four bits or more, and one gate in front of each
of the eight bank macros)
through their test enable, on a tree of its own. Every
clock then runs at 10 ns. The three clocks may shift together or apart,
because the chains of one clock never feed those of another. The scan
flops have only an inverted output, so data is inverted along a chain. The
pattern generator takes the order and the inversions from the routed
netlist. Shifting was simulated through all 19 chains on the routed
netlists of releases 1.0, 1.1, 2.0, 2.1 and 2.2 (records Release 2.0,
closure, Release 2.1 and Release 2.2).

The open timer passes no clock through the kit's clock gate model while its
test enable is held at 1, and so leaves the registers behind every gate
untimed in shift. Sign-off times them. A top that times shift through the
block in that timer needs a run-time copy of the kit's sequential libraries
without the condition on the clock gates' clock arc.

Power
-----

The block has one supply, VDD and VSS. Its pins are the straps of its M9
mesh, 1.6 um wide and vertical, a VDD and a VSS strap 1.4 um apart in
every 10.8 um across the core. The abstract also gives the M8 straps, which
run east to west under them, as pins. The top joins its grid to the M9
straps.

The block's static IR drop is at most 2% of each rail, measured inside the
block with ideal supplies at its M9 pins. Sign-off gave 10.9 mV (1.56%) on
VDD and 7.8 mV (1.11%) on VSS at 0.70 V (estimates), and 10.9 mV (1.56%)
on its worst rail in release 1.1, 8.7 mV (1.25%) in release 2.0,
6.99 mV (1.00%) in release 2.1, 8.08 mV (1.15%) in release 2.2 and
7.77 mV (1.11%) in release 2.3. The drop of the top's
grid from the bumps to those pins adds to the block's, so the chip's budget
must leave the top its own share on top of the block's 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - SRAM power assumed, nine ``fakeram_256x64``
     - 2.0 mW each
   * - SRAM power assumed, one ``fakeram_256x128``
     - 3.5 mW
   * - Power of the testbench's sustained workload, mode func, TT
     - 74.6 mW (estimate), 78.1 mW in release 1.1, 62.96 mW in release 2.0,
       61.36 mW in release 2.1, 61.42 mW in release 2.2, 61.44 mW in
       release 2.3

The SRAM powers are those of the specification's limits, since the macros
have no power figure of their own. The workload figure comes from the
activity of the testbench's sustained workload run, and both the drop and
the power rest on those assumed SRAM powers.

Hand-off views
--------------

``make handoff`` writes every view from the routed database into
``build/handoff/`` (release 1.0) and ``build/handoff-eco1/`` (release 1.1),
reads each one back, and then writes a manifest with the
size and SHA-256 of every view, the commit of the checkout, a flag when the
checkout had uncommitted changes, and the hashes of the routed DEF, GDS and
database. The sign-off report records the same DEF and GDS hashes, so the
two can be matched. The routed database is taken as ``make finish`` left
it, and the target never rebuilds it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rrg.gds``
     - the layout as sign-off judged it, with the SRAM cells empty
   * - ``rrg.lef``
     - outline, signal pins on M4 to M7, obstructions on M1 to M7, and the
       M8 and M9 straps as the VDD and VSS pins
   * - ``rrg.v``
     - the routed netlist without taps, endcaps, fill or decaps, and
       without supply connections, for timing and simulation
   * - ``rrg_physical.v``
     - the routed netlist with every cell and the supply connections, for
       LVS at the top
   * - ``rrg_ss.spef``, ``rrg_tt.spef``, ``rrg_ff.spef``
     - parasitics of the routed block, each corner extracted in a run of
       its own
   * - ``rrg_ss.lib``, ``rrg_tt.lib``, ``rrg_ff.lib``
     - timing model of the block at each corner, in the functional mode
   * - ``rrg_func.sdc``, ``rrg_shift.sdc``
     - the constraints of each mode with the grade settings, flat
   * - ``rrg_pin_order.csv``
     - every signal pin with its edge, order, direction, layer and position
   * - ``manifest.txt``
     - the list above with sizes, hashes and the commit

The kit has one set of extraction rules, so the SS file (maximum RC), the
TT file and the FF file (minimum RC) are extracted with the same model and
are equal. They carry no RC spread between corners, and only the 5% net
derate stands for it.

Each Liberty view is written in a run of its own with one corner's
libraries and parasitics, from the functional constraints without their
driving cells, because the timing model counts a port's driving cell into
every arc. The models hold no scan path, so shift mode is timed flat from
``rrg.v``, ``rrg_shift.sdc`` and the SPEF. The minimum period of each clock
in the models comes from paths inside the block, the SRAMs' among them, so
the models are estimates.

The SDC files are in ps and fF. They source nothing, read no environment
variable, and can be read with the block's netlist alone, because each port
budget names a register clock pin inside the block as its reference (the
one nearest the mean arrival at SS and FF). The grade derates follow the
Tcl variable ``SIGNOFF_ROLE`` as sign-off sets it for each corner, and the
SS values apply where it is not set or is ``slow``. The writer drops the
comments of the project's SDC, so the reasons for its exceptions stand
here. The case analysis holds ``scan_en`` at 0 in func and at 1 in shift.
Paths between ``clk_reg`` and ``clk_core`` are the register port's
handshake and its held words, and are bound to one core period with no
hold check. ``rst_core_n`` and ``rst_reg_n`` keep the bound given under
Port budgets, also with no hold check.

.. list-table::
   :header-rows: 1

   * - Setting
     - SS
     - TT and FF
   * - Late derate, cells on data paths
     - 1.11 (5% OCV and 6% aging)
     - 1.05
   * - Late derate, clock cells
     - 1.14 (3% more for uneven aging on hold)
     - 1.08
   * - Late derate, nets
     - 1.05
     - 1.05
   * - Early derate, cells and nets
     - 0.95
     - 0.95
   * - SRAMs, late and early
     - 1.16 and 0.90
     - 1.10 and 0.90
   * - Clock uncertainty, setup and hold
     - 35 ps and 8 ps
     - 35 ps and 8 ps
   * - Transition limit, data and clock
     - 80 ps and 50 ps
     - 80 ps and 50 ps

The SDC files carry every row of this table. The Liberty views carry the
derates of their corner. Clock uncertainty enters only their minimum
period, so the top applies its own on its clocks.

Readback
--------

A view that does not read back fails ``make handoff``, and no manifest is
written then.

- The open timer reads ``rrg.v`` with the kit's libraries of a corner, the
  SDC of a mode and the SPEF of that corner, three times: func at SS, func
  at TT and shift at FF. A warning on the SDC, a loaded driver without
  parasitics or a missing path fails it. On the views of release 1.0 it
  read +98.2 ps of setup and +23.4 ps of hold slack in func at SS (sign-off
  +102.0 ps and +22.2 ps), and +9.3 ps of hold slack in shift at FF
  (sign-off +7.9 ps). Its shift setup slack is far larger than sign-off's,
  because of the clock gate model given under Scan.
- It reads each Liberty view with a wrapper that instantiates the block on
  the netlist's ports. Every port bit must find its pin, and a setup and a
  hold path must pass through the cell.
- The open layout tool links ``rrg_physical.v`` to the kit's LEF views,
  and it must hold as many instances as the final DEF has components.
- KLayout reads the GDS and the LEF. The GDS must have the single top cell
  ``rrg`` and place every master of ``rrg_physical.v`` as often as the
  netlist does. The LEF must have a pin for every port bit of ``rrg.v`` on
  M4 to M7, VDD and VSS on M8 and M9, obstructions on exactly M1 to M7,
  and the outline of the GDS.

What the top must provide
-------------------------

- The three clocks at their periods, undivided, with the top's tree
  balanced to the block's mean arrivals above.
- ``rst_rx_n`` from a ``clk_rx`` register, timed like the receive bus, and
  clean levels on ``rst_core_n`` and ``rst_reg_n``.
- Every input within its budget, from a driver at least as strong as
  BUFx4_ASAP7_75t_R, and no more than 5 fF on each output.
- Host DMA on the west edge that returns each read as exactly one
  completion, its beats in order, with idle cycles between them allowed, and
  its tag and generation echoed, as the interface note gives.
- The transmit pipeline and the requester's record source on the east edge,
  the MAC to the north and the packet buffer to the south.
- An APB master on ``clk_reg`` that takes ``reg_pslverr`` as a failed
  access.
- ``scan_en`` to all three clock domains, and the 19 chain ends to the
  tester.
- A grid joined to the M9 straps whose own drop fits the chip's budget
  beside the block's 2%, and no routing over the block.
