Run 17: both layouts with spares signed off
==========================================

``make signoff SIGNOFF_JOBS=8`` ran in a clean clone of commit 7a46d48 with an empty build folder. It
rebuilt synthesis, the frozen layout with its 50 spare clusters, the kit update and the ECO, ran the
sign-off command with ``--record`` on both configurations, and then the project's own checks. It exited
0 after 59 minutes.

::

    SIGNOFF PASS osuna_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osuna_pme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both layouts: scan shift through the 16 chains, the four-state reset check on
the RTL and both netlists, port skew, SLVT share, the floorplan check, the hold buffer count, the hold
slack report, the spare report, and on the ECO layout the banned-cell count, the kit-update comparison
and the equivalence checker. The frozen DEF and ECO DEF of this run are byte for byte those that the main
build folder holds for the same commit.

Release 1.1 against release 1.2
-------------------------------

Before is release 1.1 (run 12, commit bd6b2d3), after is this run. Power is sign-off's TT workload
figure, with the specification's macro power, and rests on the typical-only SRAM views.

==========================================  ============  ============  ============  ============
Figure                                      Frozen, 1.1   Frozen, 1.2   ECO, 1.1      ECO, 1.2
==========================================  ============  ============  ============  ============
Spare clusters, cells, area (um2)           none          50, 1,050,    none          the same
                                                          135.6
Spare share of release 1.1's cell area      none          1.48%         none          1.48%
Worst reach to a complete cluster (um)      none          22.9          none          worst reach 22.9 um
Cells, routed                               52,065        53,951        53,968        55,793
Cell area (um2)                             9,133.2       9,349.6       9,325.3       9,535.1
Cell area without the spares (um2)          9,133.2       9,214.0       9,325.3       9,399.5
                                                          (+0.88%)                    (+0.80%)
Power, workload at TT (mW)                  91.25         91.80         91.93         92.49 (+0.61%)
                                                          (+0.61%)                    (+0.61%, missed (signoff/pending))
Clock network power (mW)                    4.82          5.03          4.92          5.13
Setup, func, SS (ps)                        +39.1         +31.2         +36.9         +40.2
Hold, FF (ps)                               +5.7          +6.7          +5.5          +6.9
Hold cells (own check)                      1,217         2,039         1,217         2,050
Static drop, VDD and VSS                    2.05%, 1.50%  2.15%, 1.50%  2.07%, 1.51%  2.19%, 1.51%
SLVT share                                  0.3%          0.2%          0.3%          0.2%
Cells that the kit update bans              496           492           0             0
==========================================  ============  ============  ============  ============

The ECO's own goals: the ECO removed the 492 banned cells of the frozen
layout and nothing else, moved 11 cells (at most 575), rerouted 3,299 nets (at most 6,100), added 2,334
cells and resized 49. This run's configuration still bounded the removed cells at 496; the release's is
492, the frozen layout's count.

Targets
-------

Every target of release 1.1 is met on both layouts: setup at SS, hold at SS and at FF above +5 ps, port
budgets and port skew, SLVT under 25%, static drop under 2.5% a rail, signals on M1 to M7, the outline,
4.0 cycles a line, mutants and coverage, the ECO's own goals, no banned instance in the ECO layout,
equivalence, scan shift through all chains and at most 3,362 hold cells. Of release 1.2's own targets, the
spare area (1.48%, within 1% to 2%), the reach (22.9 um, within 25 um) and the cell area without the
spares (+0.88%, within 1%) are met. Power is not: 91.80 mW is 0.61% above release 1.1's, against at most
0.5%.

Power
-----

The frozen layout's 0.55 mW above release 1.1, by sign-off's own breakdown and its power of each
instance:

=================================  ============  ============  ============
Part                               Release 1.1   Release 1.2   Change
=================================  ============  ============  ============
Clock network (mW)                 4.82          5.03          +0.21
Sequential (mW)                    10.66         10.84         +0.18
Combinational (mW)                 6.96          7.13          +0.17
Spare cells, of which registers    none          0.141, 0.141  +0.14
Hold cells (mW)                    0.18          0.40          +0.22
=================================  ============  ============  ============

The spare registers' clock pins cost 0.141 mW of internal power, all of the spares' power, since their D
inputs are constant and the gates never switch. The loads of the 100 pins and their wires on the clock
leaves are part of the clock network's figure and were not taken apart from it. The hold cells cost
0.22 mW more than release 1.1's, 384 of the 2,039 on SRAM inputs, where this tree left the clock taps of
two copy buffer macros and the metadata macro 16 to 33 ps short of their 50 ps lead.

Three clean runs with different fixes gave 91.65 mW (run 15), 92.18 mW (run 16) and 91.80 mW (this run).
Run 15's layout met the power target but not the ECO's goal, and clocked six spare register pairs up to
77 ps early. The miss stands in signoff/pending with this figure.

Not checked
-----------

The power figures rest on the workload run and the typical-only SRAM views. The clock load of the spare
registers was not separated from the clock network's figure.
