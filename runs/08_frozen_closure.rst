Run 08: the frozen design closed on the head, from a clean checkout
===================================================================

Commit d48878e, cloned afresh with an empty build folder, then ``make signoff SIGNOFF_JOBS=8``. The
target built synthesis, the flow to the merged GDS, the kit update and the ECO, and then ran
``signoff run signoff/osuna_pme.toml --record`` and the own checks on the frozen layout (the ECO's half
of the same target is run 10). The frozen layout came out bit for bit the same as that of runs 06 and 07:
the final DEF and netlist have the same SHA-256 as the working copy's, and every figure in
runs/signoff.csv was written again unchanged.

What this commit carries over run 07:

- The outline is fixed. flow/outline.tcl gives the core of 211.842 x 141.210 um and the die of 216.162 x
  145.530 um, which the floorplan places and the floorplan check holds to the nanometre. The check fails
  on a DEF whose die is 2 um wider (tests/cases/outline_wide_die.sed, ``make dft-bad-inputs``). The
  specification's limits now bound the die area to 31,450 to 31,466 um2, and the command measured
  31,458.1 um2.
- Mutant 20 is caught. The settle_floor run puts a SETTLE 400 page through every one of the 43 slots, which
  adds 1.4 s of Verilator time to the run. The mutant check caught 28 of 30 and 20 of 20 (survivors 6 and
  11, tb/README.rst says why).
- The reads past the 43-entry slot arrays have bench checks at the ports and bound into the RTL, and the
  tool notes argue why equivalence may take them as don't-care.
- Review row R4 is marked superseded by S1.
- The hold buffers are sorted by cause (below), and the README picture shows the macros, their pin edges,
  the feedthrough fences and the copy-buffer channels.

Verdict
-------

``SIGNOFF PASS osuna_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

The record check is not applicable because the run wrote runs/signoff.csv with --record. The command took
1,761 s at eight jobs.

::

    PASS  lock         2 of 2        PASS  ir           2 of 2
    PASS  size         2 of 2        PASS  macros       19 of 19
    PASS  structure    7 of 7        PASS  gatesim      24 of 24
    PASS  design       14 of 14      PASS  drc          3 of 3
    PASS  equiv        6 of 6        PASS  mutants      2 of 2
    PASS  placement    4 of 4        PASS  exceptions   3 of 3
    PASS  grid         7 of 7        PASS  clocks       16 of 16
    PASS  crossings    3 of 3        PASS  constrained  19 of 19
    PASS  bench        16 of 16      PASS  sdc          21 of 21
    PASS  rtl          6 of 6        PASS  goals        3 of 3
    PASS  power        4 of 4        PASS  parasitics   3 of 3
    PASS  routing      5 of 5        PASS  electrical   13 of 13
    PASS  coverage     3 of 3        PASS  corners      11 of 11
    PASS  slack        36 of 36

Worst paths::

    setup/func/SS        +47.3 ps  u_bitmap.count_slot[1] to u_slots.fifo_count_q[6]
    setup/func/FF       +257.1 ps  snoop1_req[24] to u_snoop.snoop_ready[1]
    setup/shift/SS      +540.1 ps  rst_n to u_reset_sync.u_sync.stage1_q
    hold/func/FF          +5.7 ps  u_snoop.hit_line_q[1] to u_snoop.mark_line[2] (SI)
    hold/func/SS         +18.5 ps  u_slots.state_q[8] to u_slots.state_q[105] (SI)
    output_hold/func/FF  +45.0 ps  u_copy.awaddr_q[30] to m_axi_awaddr[36]
    slew/func/SS         0.234 ns  clockgate$_322/SE (at most 0.32)
    ir drop/VDD          2.06 %    14.4 mV at u_bitmap_u_port0_odd_u_macro_clock_buffer
    ir drop/VSS          1.50 %    10.5 mV at u_bitmap.u_port1_even.u_macro

The worst hold at an input port is +6.9 ps (s_axil_wdata[12], FF). Other figures: 57,455 cells placed,
58.0% utilization, 92.0 mW in the workload run at TT, coverage 99.56% of lines and 98.97% of branches,
mutants 28 of 30 and 20 of 20, 0 router and 0 judged DRC markers (the deck ran on 66 of 330 windows).

Own checks
----------

=====================  ======  ==========================================================================
Check                  Result  Detail
=====================  ======  ==========================================================================
scan shift             pass    16 chains (14 of 918, one of 919, 93 on lite_clk), 1,902 shifts of 983 bits
four-state reset       pass    9 output groups known two cycles after reset, on the RTL and the netlist
port skew              pass    every group within 13.6 ps of its clock's mean, bound 30
SLVT share             pass    0.3% of 57,455 cells (2.6% of the synthesized 44,594)
floorplan check        fail    7 items, then pass after a fix of the check (below)
=====================  ======  ==========================================================================

The floorplan check had so far only judged the placed stage. On the final layout it counted the fill as
cells and read 90.9% utilization and 100% in every region. Fill is free space, so commit 55407f1 leaves
fill out. The check then passes on the same final database, at 58.0% (slot table 58.2%, south band
59.7%, copy buffer 48.8%, north band 55.4%, strips 24.9% and 13.2%). The make target exited with an
error for this run because of that failure.

Hold buffers by cause
---------------------

``make hold-buffers`` sorts the 6,725 hold buffers of the final layout (hold repair after detailed
placement, after the tree and on global routes added 27, 5,544 and 1,154) by the chain that each sits in,
from the driver to the load. Every buffer falls in a class. Times are means over the chains at the fast
corner.

====================  =======  ==========  =========================================================
Class                 Buffers  Area (um2)  Cause
====================  =======  ==========  =========================================================
scan input (SI)       3,834    298.2       neighbour's QN to SI gives 33 to 39 ps against 25 to 31 ps
                                           of clock skew and 4 to 7 ps of hold
input port            2,554    222.4       minimum input delay 0 with the register next to its pin:
                                           ft_in 1,495, m_axi 716, snoop 221, s_axil 83, scan_in 39
SRAM input            215      16.1        macro clock lead shrinks at FF; u_buffer0 takes 110
register to register  120      9.3         u_copy 103, u_slots 11
clock crossing        2        0.2         one each way between lite_clk and clk
feedthrough stages    0        0
Total                 6,725    546.2       BUFx2 4,807, BUFx4 1,918; 11.7% of the cells
====================  =======  ==========  =========================================================

No class shows a fault of the layout, so the frozen layout is left as it is. The input ports follow the
specification's minimum input delay of 0 for every group, and each of their capturing registers sits next
to its pin. The scan inputs would need the same buffers in shift mode, which has the same clocks and
derates. A stitch order that follows the clock tree could save some of them, and that is left for a later
layout. The plan said that the macros' clock lead met their 50 ps input hold without delay chains. That
holds at the slow corner only, and the plan now gives the short chains that the fast corner needs.
