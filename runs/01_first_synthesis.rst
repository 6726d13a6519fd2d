Run 01: first synthesis and trial placement at 64 slots
========================================================

The whole RTL was synthesized at its planned size, SLOTS = 64, at the slow corner, and taken through the
layout stages to detailed placement with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (macros included)
     - 53,855
   * - Registers
     - 17,174
   * - Clock gates
     - 626 (498 inferred, 128 in the RTL)
   * - Standard-cell area at synthesis
     - 9,050 um2
   * - Placed standard cells (taps and macros aside)
     - 59,201
   * - Placed utilization
     - 55.8%
   * - Placed WNS, ideal clocks
     - +18.6 ps
   * - Trial global route
     - 0 overflow, 2.3% of the die above 100% among the snoop pins

Placed cells came to 59,201 against the planned 48,000, so the slot count is too large. Each slot costs
about 535 synthesized cells and 590 placed ones, which run 02 measures.

The worst path ran from the dirty count in the bitmap unit to the slot table's round FIFO::

   clk   +18.6 ps   u_bitmap.count_slot[5] -> u_slots.fifo_count_q[3]

Crossings failed on this netlist. The reset synchronizer had a test-mode bypass
(``rst = test_mode ? ~arst_n : ~synchronized``), which synthesis built with a consensus term. ``rst_n``
then reached all 3,061 reset registers with ``test_mode`` held low, and those paths missed the 600 ps
reset bound by 294 ps. The bypass was removed in 39df84c, since the synchronizer flops are on the scan
chains and the tester controls the reset through them.
