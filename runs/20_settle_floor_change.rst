Run 20: the settle floor as a metal-only change on the spares of the ECO layout
===============================================================================

This run built release 1.3's change on the ECO layout of release 1.2 (run 17, sha256 of its DEF
9570e5a8...) and timed it at SS with the raised extraction before the RTL patch and the field's width were
fixed. The logic is described in metal/settle_floor.txt, and metal/spare_logic.tcl turns it into the change
list: it finds the nets that the logic joins by register name, and takes each spare, outward from the pins
that the logic drives, as the free spare of its kind nearest its target. ``make metal`` then moves the pins
and routes the touched nets, and the finishing step times the result.

Draft
-----

The draft placed each gate at the mean of its loads alone, with the gates of the compare taken first. It used
48 spares from ten clusters, and the compare met easily, but the read-back of bit 9 went to an AO22 of
spare_41, 38 um from its register:

::

    Changed output spare_01_nor3/Y on settle_floor_raise: setup slack 328.94 ps (SS), hold slack 81.92 ps (FF)
    Changed output spare_03_mux/Y on settle_floor_raised_d_8: setup slack 80.00 ps (SS), hold slack 81.14 ps (FF)
    Changed output spare_41_mux/Y on settle_floor_floor_rdata_d_9: setup slack -34.09 ps (SS), hold slack 85.56 ps (FF)
    Changed output spare_39_and2/Y on settle_floor_floor_rdata_d_3: setup slack 22.74 ps (SS), hold slack 87.84 ps (FF)

The failing path is the register file's own read path, from the command address (lite_clk) through the
read decode and the AO32 that holds rsp_rdata_q, and the new AO22 after it: 86.5 ps in the AO32, driving
the wire to spare_41, and 91.5 ps in the AO22 driving the wire back. The read path was the longest into that
register before the change, so the AO22 has to stand next to it. The decode of the offset had also gone to
clusters 40 to 80 um from the address registers, because the gates near them were taken first by the
compare.

Change as made
--------------

Two fixes went into the description and the script together. The read-back gates come first in the
description, so they take the spares next to rsp_rdata_q, and each gate's target is the mean of its loads and
of the layout's cells that drive its inputs, which pulls the decode back to the AXI4-Lite command registers.

::

    Spare logic: 48 spares for 47 gates and 1 registers, 12 pins cut
    Spare logic: by kind: register 1, ao22 4, and2 7, or2 1, nor2 3, nand2 10, inv 5, aoi22 1, nor3 6, nand3 8, xor2 2
    Spare logic: by cluster: spare_00 11, spare_01 10, spare_03 6, spare_13 9, spare_23 2, spare_39 2, spare_41 3, spare_42 5
    Change: 172 pin moves and 47 new nets from build/osuna_pme_metal/settle_floor_change.txt
    Base layers: 409675 instances with their cells, places and orientations as at the start
    Rerouted: 122 nets, 117 of them touched by the change
    Changed output spare_01_mux/Y on settle_floor_floor_rdata_d_9: setup slack 30.13 ps (SS)
    Changed output spare_00_nor3/Y on settle_floor_raise: setup slack 279.57 ps (SS)
    Metal final: setup slack 27.55 (slow), 233.13 (fast); hold slack 7.40 (fast), 20.78 (slow)
    METAL BASE LAYERS PASS: build/osuna_pme_metal/2_final.odb holds the 409675 instances of
      build/osuna_pme_metal/0_start_cells.txt, each with its cell, place, orientation and status

The worst setup path of the whole layout in the router's timer (+27.55 ps, u_slots.next_slot_q to
u_slots.state_q[49]) does not touch the change; the rehearsal's layout of release 1.2 read +27.42 ps there
(run 18) and +40.2 ps at sign-off. The change's worst path is the read-back of bit 9 at +30.1 ps, and the
compare into cfg_settle_q has +279.6 ps.

A trial run of the sign-off command on this layout (``--only`` every check but the bench's, which waited
for the testbench patch) passed all 24 of them, among them equiv and rtl against the patched synthesis and
RTL, frozen (6 of 6, base layers unchanged), DRC, LVS, slack and clocks:

::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    ERROR goals        7 of 8 items passed
            error bench_cycles_per_line: this run measured no figure bench_cycles_per_line
    figures: ... power_mw=92.499 period_ns=0.909 setup_slack_ns=0.040248 hold_slack_ns=0.006921 ...

The one error is the goal that needs the bench's figure, which the trial left out. The goals of the metal
configuration passed: no cell added, removed, resized or moved, and 124 nets rerouted as sign-off counts
them, against the bound of 150. The patched testbench then passed alone (``--only lock,design,bench``: 16
of 16 runs, 4.0 cycles a line).

Before and after
----------------

==================================  ==========================  ==========================
Figure                              ECO layout (run 17)         Metal-only layout (run 20)
==================================  ==========================  ==========================
cells, fill included                409,675                     409,675, none moved or resized
spares in use                       0 of 1,050                  48 (1 register, 47 gates)
complete clusters                   50                          42
worst reach to a complete cluster   22.9 um                     84.5 um (8,148 cells over 25 um)
nets rerouted (sign-off's count)    --                          124 (the route step: 122, 117 touched)
setup at SS, sign-off               +40.2 ps                    +40.2 ps
hold at FF, sign-off                +6.9 ps                     +6.9 ps
power, workload at TT, sign-off     92.49 mW                    92.50 mW
==================================  ==========================  ==========================

Spares used by cell, and left: SDFHx2 1 (99 left), NAND2 10 (90), NAND3 8 (42), AND2 7 (43), NOR3 6 (44),
INVx2 5 (145), AO22 4 (46), NOR2 3 (97), XOR2 2 (48), AOI22 1 (49), OR2 1 (49); BUFx4, OAI22, XNOR2 and the
tie cells none (50 each left). 1,002 spares are left. The reach was set for complete clusters, and the
change takes every spare near the register unit, so a later fix there would need spares from 40 to 85 um
away; ``make spares`` on the metal layout reports it as a miss and is not held to the limit.

Proof
-----

``make equiv-floor`` proved the routed netlist equal to the patched RTL. Without the spare register named
after u_regs.floor_raised_q in the proof's copy, the checker found no relation between the registers and
ended undecided (exit 2), on the draft and on the final netlist alike, so the filter gives the spare that
name (the equivalence filter in tools/). ``make floor-bad-inputs`` builds the same change with the register's D
ending in an OR instead of a NOR, so that the register holds the complement, and the proof fails:

::

    Found difference for PO: s_axil_rdata[3] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)
