Run 15: first clean sign-off with spares, an ECO goal missed by one cell, and what followed
=========================================================================================

``make signoff SIGNOFF_JOBS=8`` ran in a clean clone of commit 27ce84e, the first commit with the spare
clusters, the fast-hold stage and the metal-only stage. It took 55 minutes.

::

    SIGNOFF PASS osuna_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  goals        5 of 6 items passed, 0 s
            fail cells_removed: 497 (at most 496)
    SIGNOFF FAIL osuna_pme_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen layout signed off with setup +41.6 ps at SS, hold +7.5 ps at FF, 53,333 cells, 9,298.8 um2 of
cells (9,163.2 without the spares) and 91.65 mW at TT. The project's own checks passed on both layouts.

Cause of the failed goal
------------------------

The frozen layout held 497 cells that the kit update bans, one more than synthesis's 496 (448 FAx1 and 48
MAJx2), and the ECO replaced all 497. The extra one was remap6017, a MAJx2 that setup repair built when it
restructured a cone at placement. Release 1.1's repair had built none. The ECO's goal counts removed cells
against the 496 banned instances of the frozen design, so it failed, although the ECO did what it should.

Fix: the flow's settings bar FAx1 and the MAJx cells from repair, with the reason. Synthesis's full adders
and majority cells stay, and repair builds no new one. With that, repair at placement also rebuilt two
MAJx2 of synthesis (_063430_ and _063444_) into other gates, so the frozen layout held 494 banned cells.
Run 16 shows what the bar did to global placement.

Early spare registers
---------------------

The port skew check of run 15 showed a clk register at 155.8 ps at SS, 90 ps before the mean, where
earlier layouts had none before 239 ps. Six spare register pairs had been tapped from leaf nets that clock
only clock gates, which lie higher in the tree, and their clocks came 35 to 77 ps early (169 to 211 ps at
SS against a mean of 246 ps, in the layout tool's own timing). A spare register used by a fix would have
carried that skew. The taps now take only nets that clock scan flops, and the 100 spare clocks then lie
from 256 to 283 ps.

Port hold in every stage, or once
---------------------------------

With the taps moved, the route stage padded 1,254 ends for hold where run 15 padded 85, and the layout
kept 1,905 hold cells. The route stage read its SDC before any wire was estimated, so the register that
the port budgets count from was picked without wires. It now reads the SDC after global routing, and the
finishing stage after extraction, as sign-off does (1,749 hold cells).

We then tried padding the input ports once only, in the fast-hold stage, with the ports kept out of hold
repair by a temporary exception in the earlier stages. That layout kept 1,440 and then, with the adders
barred, 1,504 hold cells, but sign-off read hold at FF of -1.4 ps (frozen, scan_in[8] to
u_snoop.g_tag[14].tag_q[26]) and -0.6 ps (ECO, u_feedthrough.stage1_q[446]). The fast-hold stage's own
view had put those ends at +7.8 ps or more. Its picture of the port paths is good to a picosecond or two
once most ports are padded, but not good enough to pad them all from scratch, so the trial was dropped
and every stage pads the ports again.

==================================  ========  ========  ========  ========
Layout (``signoff --only slack``)   Setup SS  Hold FF   Hold      Banned
                                    (ps)      (ps)      cells     cells
==================================  ========  ========  ========  ========
Run 15, frozen                      +41.6     +7.5      1,443     497
Ports once, frozen                  +42.4     -1.4      1,504     494
Ports once, ECO                     +38.2     -0.6
Every stage pads, frozen            +27.6     +7.1      1,744     494
Every stage pads, ECO               +32.1     +7.2
==================================  ========  ========  ========  ========

The last two rows are the flow of commit 763ed4a, which run 16 signs off.
