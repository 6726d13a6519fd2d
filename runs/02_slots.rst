Run 02: slot count
==================

The plan sets the size by the number of slots, from 40 to 64, and asks for the count that comes nearest
48,000 placed cells. We synthesized at 40 and 64 slots to get the cost of a slot, then placed 45 and 46.
Placed cells are standard cells after detailed placement, with taps and macros left out.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Synthesized cells
     - Placed cells
     - Placed WNS, ideal clocks
   * - 40
     - 41,197
     - not placed
     - 
   * - 45
     - 44,121
     - 47,248
     - met
   * - 46
     - 44,858
     - 48,844
     - met
   * - 64
     - 54,048
     - 59,201 (run 01)
     - +18.6 ps

Synthesis gives 535 cells a slot, and placement adds repair buffers on top. 45 slots land 752 cells under
48,000 and 46 slots 844 over, so SLOTS is 45. The placed figures here come from runs at eight threads;
the flow's pinned four threads give 47,369 at 45 slots (run 03).
