Loss-recovery entry count from the first synthesis
===================================================

The requirements accept 32 to 96 loss-recovery entries and estimate the
slice at about 50,000 instances. We synthesized the full design at the
planned count of 48 and again at 32, with the SS libraries and the
functional constraints (``make synth``, commit f841d2f; the 32-entry run set
the parameter from the command line).

.. list-table::
   :header-rows: 1

   * - LR_ENTRIES
     - Cells
     - Registers
     - ``u_sel_repeat`` cells
     - Area (um2)
     - Estimated slack
   * - 48
     - 59,293
     - 17,528
     - 27,765
     - 16,592
     - 1 ps
   * - 32
     - 54,014
     - 15,944
     - 22,390
     - 15,715
     - 4 ps

An entry costs about 330 cells, most of them its deadline, cursor and
counters in flops. Placement adds taps, tie cells and the buffers of timing
repair, so every count in the accepted range lands above the estimate. We
set ``LR_ENTRIES`` to 32, the smallest accepted count and the nearest to
50,000 placed instances. The estimated slack is the synthesis tool's own
estimate of the layout, not a placed result.

Registers are kept with their polarity so that sign-off can pair them with
the RTL, which costs about one inverter for each register that maps to an
inverting-output flop.
