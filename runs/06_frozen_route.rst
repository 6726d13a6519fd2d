Run 06: the frozen RTL routed, and a whole sign-off run
========================================================

Commit 672d4bb: the RTL frozen at 19ebbdc (SLOTS = 43), the rebuilt power-grid stacks and the scan_en
repair after the tree. ``make final`` at the pinned four threads, then
``signoff run signoff/osuna_pme.toml -j 8 --record``. The flow took about four minutes from the
floorplan to the merged GDS. The sign-off run took 47 minutes.

Verdict
-------

``SIGNOFF FAIL osuna_pme (not signed off): 27 passed; failed: design``. The one failing item is
``bench/runs: 16 runs (at most 12)``: the four runs added for the second design review took the bench past
the command's limit of twelve runs. All sixteen runs pass in it. The bench was then folded into twelve runs
with every test kept (see below). Both rows of run 04's pending list are gone:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 04
     - Run 06
   * - DRC deck (66 of 330 windows)
     - 867 V6.S.1-2-3, 86 M7.W.2
     - pass, 0 judged markers
   * - Slew at SS, both modes
     - 0.325 ns at clockgate$_148/SE (limit 0.32)
     - 0.234 ns at clockgate$_322/SE
   * - Static IR drop
     - 2.3% VDD, 1.7% VSS
     - 2.06% VDD, 1.50% VSS
   * - Setup, worst of both modes and all corners
     - +31.4 ps
     - +47.3 ps (func SS, u_bitmap.count_slot[1] to u_slots.fifo_count_q[6])
   * - Hold
     - +5.7 ps
     - +5.7 ps (FF, u_snoop.hit_line_q[1] to u_snoop.mark_line[2] through its scan input)
   * - Power, workload run at TT
     - 90.8 mW
     - 92.0 mW (estimate: typical-only macro power)
   * - Mutants
     - 28 of 30, 20 of 20
     - 27 of 30 (3 set aside by rule), 19 of 20
   * - Coverage
     - pass
     - 99.56% of lines, 98.97% of branches

The V6 and M7 faults came from pdngen's stacked vias between the M6 and M9 straps, which use one cut
pitch for V6, V7 and V8 and fill the whole crossing: V6 bars stood 34 nm apart against the deck's 45, and
the M7 landing was as wide as the M9 strap (1.576 um against 0.64). flow/pdn.tcl now rebuilds each of the
390 stacks as two 0.622 um M7 landings with their own V6 and V7 arrays and one V8 array over the M9 strap.
The stacks have more cuts on every layer than before, and the drop fell. The scan_en slew came from clock
gates that the clock tree moved up to 80 um from their scan_en buffers, where repair could not see the
net under scan_en's case analysis. flow/route.tcl lifts the case while repair_design runs on global routes.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Detailed placement
     - 47,916 cells without taps and macros, 55% of the core
   * - Clock trees
     - clk 239 to 273 ps at SS over 13,771 registers, lite_clk 270 to 276 ps; 5,544 hold buffers
   * - Global route
     - overflow of the reduced layer budget on 99 gcell edges after repair, none short of tracks; setup
       -13.6 ps SS before the detailed route
   * - Detailed route
     - 0 violations, 0 antenna violations
   * - Final, the flow's own extraction
     - setup +35.0 ps SS, hold +5.9 ps FF; 57,455 cells, 58% of the core

The project's own checks on the final layout all pass: all 16 scan chains shift a pattern through
(1,902 shifts at 5 ns), no control output is unknown after reset on the RTL or on the final netlist, every
port group's registers are within 13.6 ps of their clock's mean (bound 30 ps), SLVT is 0.3% of the placed
cells, and the floorplan check passes.

Surviving mutants
-----------------

Two mutants survived: 6, ``u_copy.u_ready_pick.last_bit[2]`` stuck at 1 (rtl/pme_copy_pick.sv, line 62),
and 11, the AXI4-Lite slave's reset stuck at 0 (rtl/pme_reset_sync.sv, line 23). Both bars are met. Neither
has a better test yet, and both are listed in tb/README.rst.

Not run
-------

The DRC deck ran on 66 of the die's 330 windows, as the command draws them. The hand-off views were not
rebuilt from this layout.
