Loss-recovery masks a stage early
=================================

Placed runs of commit 85a616c (32 entries) failed on the bitmap loop:
registered entry fields went through comparisons and a 256-load broadcast
into every bank in the same cycle as the bank update and find-first.

.. code-block:: text

   -117 ps  u_sel_repeat.op_first -> g_bank[*].u_bank.pick_valid
    -61 ps  g_bank[*].u_bank.pick_valid -> pick count -> u_table.reads[*]
   -221 ps  read issuer queue index -> resend offset (intermediate netlist)

The window masks moved to the lookup stage and are registered beside the
bank read, each bank got its own copy of the range flags and bank-number
bits, a bank's pick and leftover flags are formed beside the find-first, the
pick count joins the entry one cycle later (counted as pending meanwhile),
and the deadline adder and the read issuer's queue head got registers. All
twelve testbench runs gave link traces identical to the previous RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - 85a616c
     - 54,014
     - 15,944
     - -82.6
     - -1,196
   * - 4b984d3
     - 56,149
     - 16,565
     - -46.3
     - -656

Both placements used the same flow snapshot. After the change the worst
paths were the receive inputs, which the next placement round took up.
