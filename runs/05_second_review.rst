Run 05: second review of the plan, and SLOTS again
=====================================================

A second review of the plan (OSUNA-PME design review, section "Second review") gave four cases. Each got a
bench run first, which was run on the design as it stood, and then the design was changed where the run
failed. The changes added cells, so SLOTS was chosen again by placing 42, 43 and 44 slots. The RTL is that
of commit 19ebbdc, the last RTL change.

Bench runs of the cases
-----------------------

All figures are from ``make bench-verilator``. "Before" is the RTL of commit 76c9a47, the last of run 04.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - long_latency (SETTLE 300, about 600 cycles of read plus write latency)
     - FIGURE cycles_per_line 9.89, one page held at a time
     - 4.00 with four hold contexts; 4.01 (40 gaps, 66 idle cycles) until final copies were kept from
       taking over a round in the cycles that leave the engine idle
   * - dependent (moves sharing a page or a frame)
     - fails: ``page 0100101 (migration 1) read at cycle 507 while page 0100101 (migration 0) ... holds its
       slot``, then wrong destination contents and a write to a held page accepted
     - pass
   * - settle_floor (SETTLE under SETTLE_MIN)
     - fails only on the new SETTLE_MIN register, the settle behaviour passes
     - pass
   * - lite_reset (an AXI4-Lite reset alone after a register access)
     - pulses of three lite edges pass; pulses of one edge lose the transfer taken at the release, and
       pulses of one or two edges show the cut transfer's response in the first cycle after it
     - the interface now asks for three edges, and pulses of three and five pass

The lite reset case needed no design change. The core carries a command out in the core cycle after its
lite edge, and during the reset the slave copies the core's command toggle, so nothing is pending at the
release. What the run found instead is that a reset pin must be low for three edges, since a shorter pulse
acts through the synchronizer after the pin is already high.

The first merged run also found two bench bounds that were written for one hold at a time. A page's hold
length, as the snoop ports see it, now includes the wait for a free hold context (long_latency: 983
cycles held on average against 1,181 waiting), and a first pass can be shared with one more page for each
context. Both bounds were derived again and are in tb/README.rst.

Cell count and SLOTS
--------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - SLOTS
     - Synthesized cells
     - Registers
     - Placed cells
   * - 76c9a47 (run 03)
     - 45
     - 43,655
     - 13,887
     - 47,369
   * - with four hold contexts and the order check
     - 45
     - 45,373
     - 14,189
     - not placed
   * - same
     - 44
     - 45,449
     - 14,016
     - 49,045
   * - same
     - 43
     - 44,725
     - 13,843
     - 48,518
   * - same
     - 42
     - 43,610
     - 13,670
     - 46,891
   * - 19ebbdc, with the takeover rule
     - 43
     - 44,604
     - 13,864
     - 47,916

Placed cells are standard cells after detailed placement at the pinned four threads, without taps and
macros. The synthesized count moves by a few hundred cells with small changes to the RTL, so the
placements decided. 43 slots came nearest 48,000, and the final RTL places 47,916 cells. A hold context
costs about 500 synthesized cells. With five or six contexts the long-latency run still gives 4.00, with
less waiting for a context (933 and 744 cycles on average against 1,181), so four stay.

Outline at SLOTS = 43 on the RTL of 19ebbdc, from the floorplan log: cells 7,357 um2 and macros 7,608 um2
at 50% give a core of 211.842 x 141.210 um (29,914 um2) and a die of 216.162 x 145.530 um.

Not run
-------

The four-state simulator ran the new runs only on the RTL before the change. Mutants and coverage of the
new runs come from the sign-off run that follows (run 06).
