Run 36: revision E's flow, the SRAM group taps and the settle deadline path
===========================================================================

Run 36 laid out the round order's RTL (commit 42f4132) with revision D's settings in build/osuna_pme_e, at
four threads, and then tried the tree stage's taps until a layout passed the project's own checks. Every
trial started from the same placement, which each rebuild repeated.

With revision D's settings the tree stage stopped:

::

    u_copy.u_buffer0           92.7     72.9     25.7      5     288  u_copy.r_data_q[90]$_DFFE_PP_/CLK
    u_copy.u_buffer1           72.4     56.8     15.6     15     288  u_copy.r_data_q[218]$_DFFE_PP_/CLK
    u_copy.u_buffer3           72.4     59.0     17.3     16     288  u_copy.r_data_q[218]$_DFFE_PP_/CLK
    Hold cells on SRAM inputs: 41
    Error: cts.tcl, 311 cts: 41 hold cells on SRAM inputs, over 40; u_copy.u_buffer3 takes 16, with a lead
    of 17.3 ps at FF over its earliest driver u_copy.r_data_q[218]$_DFFE_PP_/CLK

The east copy buffer pair's tap met its 55 ps lead at the slow corner (56.8 ps), but its earliest driver at
the fast corner is a read data register on another branch, whose clock comes relatively early there, and
the lead shrank to 15.6 ps, a quarter of it. The tap sits on its leaf net, and the next buffer up its branch
leads by 90 to 100 ps at the fast corner and up to 196 ps at the slow one. Neither is right: too little lead
puts hold cells on the SRAM inputs, too much puts them on every path from the SRAM outputs.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 40

   * - Tap placement
     - SRAM input cells, tree stage
     - Hold on global routes
     - Routed layout, own checks
   * - slow-corner lead only (revision D's settings)
     - 41 (stop)
     - -78.0 ps
     - 1,767 hold buffers, 119 on SRAM inputs, port skew over its bound (stop lifted by hand)
   * - up the branch to a fast lead of 35 ps
     - 64 (stop)
     - not run
     - not run
   * - up the branch to a fast lead of 20 ps
     - 40
     - -69.4 ps
     - 2,047 hold buffers, 473 on the east pair's outputs, 58 on SRAM inputs
   * - any tree net within 80 um, fast lead 35 to 80 ps, tap wired to it directly
     - 12
     - -101.8 ps
     - not routed: five taps on one net, leads of 13 to 25 ps once wired
   * - the same through a buffer at the net, 45 to 85 ps
     - 20
     - not run
     - not run: leads of 17 to 22 ps once wired
   * - the same, 80 to 120 ps
     - 0
     - -57.7 ps
     - 1,694 hold buffers, 369 on SRAM outputs, 6 on SRAM inputs, setup +12.5 ps
   * - the same, 60 to 100 ps (kept)
     - 0
     - -48.95 ps
     - 1,410 hold buffers, 78 on SRAM outputs, none on SRAM inputs, setup +14.5 ps

The kept window picks, for each tap, the ungated tree net within 80 um whose own arrival leads the earliest
driver by 60 to 100 ps at the fast corner, nearest 80 ps, and a buffer of the tap's kind at that net's
nearest pin drives the wire to the tap. The buffer keeps the long wire off the tree net, whose other sinks
otherwise came late, and the wire itself takes up part of the lead:

::

    Tap u_copy_u_buffer0_tap         on clknet_0_clk, lead 91.3 ps at FF
    Tap u_copy_u_buffer1_tap         on clknet_0_clk, lead 91.5 ps at FF
    Tap u_copy_u_meta_tap            on clknet_1_0_0_clk, lead 71.3 ps at FF
    Tap u_queue_u_ram_tap            on clknet_1_0_0_clk, lead 61.8 ps at FF
    Hold cells on SRAM inputs: 0

The first layout with the kept taps left one path of the slot table at +14.5 ps on extracted wires, against
+30 ps at sign-off. Its clock skew was that of the other trials (the capture register about 7 ps early), and
the data path, from u_slots.now_q to the settle deadline, differed only in repair. The stage on extracted
wires repairs setup to 5 ps in revision B's settings. Revision E asks for 35 ps, and the router then read
+39.0 ps:

::

    Routed: setup slack 14.332, total 0.000, hold slack 5.336, pins at or over limits 0.
    Round 1 kept: setup slack 38.953, total 0.000, hold slack 7.003, pins at or over limits 0.

The spare report then failed one cluster, whose register took its scan input through an inverter that repair
had put on the net (rebuffer6978), although the scan shift simulation passed through all 16 chains. The report
now follows inverters along scan paths as it follows buffers, and a new bad input, a spare register fed from
its cluster's NAND gate, is still caught.

The layout in the main build folder, made by ``make e-final`` from commit f94a2cd's scripts, passed every own
check of ``make e-checks`` that does not read sign-off's output: 1,410 hold buffers (at most 1,750), none on
an SRAM input, port skew, scan shift, the four-state reset check, the floorplan check, the SLVT share (0.3%),
the spares with and without the 8 clusters nearest the register unit, and equivalence with the round order's
RTL. Global routing started at -48.95 ps of hold, inside revision D's -50 ps gate, and the last hold stage
ended at +7.84 ps by the router. Revision B's DEF was rebuilt with an earlier draft of the tap change and
still matched release 2.1's (``RELEASED LAYOUTS PASS``); the kept scripts were judged on it in run 37.
