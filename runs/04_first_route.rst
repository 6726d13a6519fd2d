Run 04: first routed layout and the first whole sign-off run
=============================================================

Commit 93f75db, ``make final`` with the pinned four threads from run 03's placement, then
``signoff run signoff/osuna_pme.toml --record`` on the routed DEF and merged GDS. The run started while
the testbench's last checks were still being added (commits f97910d and 672222f), so its bench, gate
simulation and mutant results are not tied to one commit; CI's run on 672222f gave bench 16 of 16 and
mutants above both bars.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree, clk
     - latency 245 to 273 ps, skew 28 ps, largest register slew 59 ps, 802 buffers
   * - Clock tree, lite_clk
     - 126 to 129 ps, then held back at its root by 6 buffers to clk's mean arrival (284 ps against 274 ps)
   * - After tree repair, placement parasitics
     - setup +11.9 ps SS, hold +5.2 ps FF
   * - Global route on M2 to M7
     - overflow of the 25% reduced layer budget at 195 gcell edges after repair, none over the physical
       tracks; M6 41.6% used, where the feedthrough crosses
   * - Detailed route
     - 4,748 violations on the first pass, 0 from the fifth, 0 antenna violations
   * - Final, the flow's own extraction
     - setup +23.8 ps SS, +248.2 ps FF; hold +5.6 ps FF, +12.9 ps SS
   * - Cells
     - 56,158 standard cells (taps and fill aside), 58% utilization, SLVT 0.5%

About 5,900 of the added cells are hold buffers. Most pad input ports, whose minimum input delay of 0 from
the mean clock arrival needs 30 to 48 ps at FF, and scan-in paths between neighbouring flops.

The first attempts at the tree missed hold by about 140 ps on every path from lite_clk into clk, since the
tree builder made lite_clk about 130 ps against 256 to 278 ps for clk. The two clocks are edge-aligned by
specification, so lite_clk is now held back at its root to clk's mean arrival. Sign-off also found 89 ports
wired straight to logic; every switching port now gets a buffer by its pin, kept from later repair.

Sign-off
--------

The run ended SIGNOFF FAIL, 13 passed, with drc and electrical open. Every other FAIL had one failing
item only, "nothing fails under the pending row": the rows had been written before the layout existed.
They leave the pending list with this record. The layout was not run again without them.
Lines from the run's report::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst clockgate$_148/SE 0.3251 ns (at most 0.32)
   OPEN  drc          3 of 5 items passed
         fail rule/M7.W.2: 86 of 'Max. horizontal width of M7 : 640nm'
         fail rule/V6.S.1-2-3: 867 of 'Min. spacing between V6 : 45nm'
   FAIL  mutants      2 of 3 items passed (stale pending row; survivors 7 and 11 only)
   figures: setup_slack_ns=0.031357 hold_slack_ns=0.00566 power_mw=90.833 core_area_um2=29796
            cell_area_um2=9489 wire_length_um=5.4808e+05 bench_cycles_per_line=4

Passed in substance (only the stale row failed): gatesim, equiv, rtl, structure, crossings, routing,
antenna, power, ir, lvs, parasitics, slack, clocks and record. The record check wrote 21 figures to
``runs/signoff.csv`` for later runs to be compared with.

Static IR drop
is 15.8 mV on VDD and 12.2 mV on VSS (2.3% and 1.7% of 0.7 V, limit 2.5%), from the typical-only macro
power of the specification, so an estimate.

Two misses are real. The slew at the scan-enable pins of six inferred clock gates is 0.325 ns against the
Liberty limit of 0.32 ns: the scan_en tree is built at placement and not repaired after the clock tree,
so the planned fix is a repair of that net after the tree. The DRC deck finds V6 spacing and M7 width
faults on the 66 windows it ran. The report places the V6 faults in the power grid's via arrays, which
need a wider cut pitch on the M6 to M7 connection; the M7 faults were not yet traced to their shapes.
Both fixes belong to the next layout run, and neither was tried here.

Sign-off reports setup +31.4 ps and hold +5.7 ps over every mode and corner, against the flow's own
+23.8 ps and +5.6 ps. Power on the workload run is 90.8 mW.
