Run 16: the adder bar reached global placement, and the clock tree grew
======================================================================

``make signoff SIGNOFF_JOBS=8`` ran in a clean clone of commit 763ed4a, with the spare clock taps on
leaves of scan flops, the SDC read after the wires in the route and finishing stages, and full adders
and majority cells barred from repair (run 15). The frozen layout signed off, and the run was stopped
during the ECO's sign-off once the frozen figures were read:

::

    SIGNOFF PASS osuna_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    power_mw 92.18   clock_power_mw 5.70   cell_area_um2 9370.6   setup +27.6 ps   hold +7.1 ps

Two of release 1.2's own targets were missed. Power at TT was 1.02% above release 1.1's 91.25 mW, where
at most 0.5% is allowed, and the cell area without the spares (9,229.6 um2) was 1.05% above release
1.1's 9,133.2 um2, where at most 1% is allowed.

Cause
-----

Nearly all of the power came from the clock network: 5.70 mW against 5.07 mW in run 15 and 4.82 mW in
release 1.1. The tree builder made 702 buffers for the same 13,771 sinks where run 15 made 558, with 612
leaf buffers against about 500. The settings are sourced by every stage, so the adder bar also reached
timing-driven global placement. That stage builds no cell, but it estimates repair, and with the adders
barred its estimates, and so the placement, changed. The tree follows the placement.

Fix
---

Global placement takes the cell list of release 1.1 again (place.tcl lifts the adder bar around it), and
the bar acts from the spares stage on, where it is needed, since the MAJx2 of run 15 was built by repair
at detailed placement. The global placement database is then byte for byte run 15's. Repair at detailed
placement still differs from run 15's, and the tree came out with 629 buffers. We compared the clock
power of the three layouts with the router's own report at FF, on each layout's extracted wires and the
clock's own activity:

==========================  ========  ========  ===========
Layout                      Run 15    Run 16    Commit
                                                7a46d48
==========================  ========  ========  ===========
clk tree buffers            558       702       629
Clock power at FF (mW)      7.51      8.35      7.38
Hold cells                  1,443     1,744     2,039
Banned cells                497       494       492
Setup SS, hold FF (ps)      +41.6,    +27.6,    +31.2,
                            +7.5      +7.1      +6.7
==========================  ========  ========  ===========

The last column's timing is sign-off's ``--only slack``; its ECO layout read +40.2 ps and +6.9 ps. Its
hold cells are the most of the three, so its power rests on the tree's saving. Commit 7a46d48 is signed
off in run 17. Repair at detailed placement rebuilt four MAJx2 into other gates there, so the frozen
layout holds 492 cells that the kit update bans, and the ECO's goal is 492.

Not checked
-----------

The ECO layout of run 16 was built but not signed off, and its own checks did not run.
