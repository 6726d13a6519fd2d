Run 03: trial placement at 45 slots
===================================

Commit 39df84c, ``make place`` with the pinned four threads: synthesis, floorplan, power grid, scan flop
swap, global placement, chain stitching, repair and detailed placement at 0.909 ns with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (macros included)
     - 43,655, of them 13,890 registers and 518 clock gates
   * - Placed standard cells (taps and macros aside)
     - 47,369
   * - Core area, cells and macros
     - 16,406 um2, 55% utilization
   * - SLVT share
     - 2.8% after synthesis, 0.7% after placement (cap 25%)
   * - WNS / TNS, clk
     - +22.4 ps / 0
   * - Worst slack, lite_clk
     - +357.9 ps
   * - Worst slack, reset bound of 600 ps
     - +566.8 ps

The ten worst endpoints are all in the slot table's round FIFO, reached from the dirty count::

   u_bitmap.count_slot[0] -> u_slots.fifo_q[93]   arrival 829.4 ps, required 851.8 ps, slack +22.4 ps

The path crosses 30 cells, most of them SLVT AO and OA gates of the decision and FIFO write. It meets the
issue's bar with room, so no RTL change was planned for it. It is the first place to look if the clock tree
and routing take the margin away: the count compare and the FIFO write can be split over two cycles.

Equivalence of the placed, stitched netlist against the RTL (scan_en held at 0, scan outputs removed
from both sides) was run on this netlist.

The floorplan check (``make check-floorplan``) reports the placed utilization by region, which answers
review finding R8. The density map is ``doc/images/osuna_pme_density.png``.

.. list-table::
   :header-rows: 1

   * - Region
     - Placed density of its rows
   * - slot table, west side down to the south edge
     - 53.8%
   * - south band under the copy buffer
     - 53.3%
   * - copy buffer channels
     - 46.4%
   * - north band
     - 51.0%
   * - feedthrough strips, west and east
     - 13.4%, 13.3%
   * - whole core
     - 55.1%

The lite_clk output paths, for review finding R9, with placement parasitics::

   irq (output)              required 881.00  arrival 147.12  slack +733.88
   s_axil_rdata[29] (output) required 881.00  arrival 148.07  slack +732.93

Both start at lite_clk flops, so they have the whole lite period less the 910 ps budget.
