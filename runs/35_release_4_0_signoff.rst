Runs 34 and 35: make signoff of release 4.0 with the keep-out layout, from clean checkouts
==========================================================================================

Run 34 was a clean clone of commit bc76084, with the locked specification beside it and build/ on an empty
cache folder, running ``make signoff SIGNOFF_JOBS=8``. Revision B's DEF matched release 2.1's base, and
revision D's came out byte for byte as run 33's trial layout (sha256 6f8e703acef3...). Every check that it
reported passed but two, and those two failed only on the pending list:

::

    FAIL  ir           2 of 3 items passed, 1989 s
        fail pending/drop/VDD: nothing fails under the pending row osuna_pme_d:ir:drop/VDD: remove the row
    FAIL  gatesim      24 of 25 items passed, 3079 s
        fail pending/*: nothing fails under the pending row osuna_pme_d:gatesim:*: remove the row

The rows of run 32's two misses were still listed, so the run could end only in SIGNOFF FAIL. It was stopped
in its clocks check, at 41 GB of the machine's 47 GB with run 35 starting, and its own checks did not run.

Run 35 was a clean clone of commit 10c2489, which removes those rows and the port skew row, run the same way.
Revision D's DEF was again 6f8e703acef3..., and the sign-off command gave:

::

    RELEASED LAYOUTS PASS
    PASS  lock, placement, size, structure, grid, design, equiv, parasitics, electrical, frozen, slack,
          corners, lvs, crossings, rtl, bench, coverage, power, macros, ir, routing, drc, gatesim,
          exceptions, clocks, constrained, sdc, mutants
    OPEN  goals        5 of 7 items passed, 0 s
        fail power_mw: 93.593 (at most 92.39) [open: ...]
        fail clock_power_mw: 5.8324 (at most 4.966) [open: ...]
    SIGNOFF OPEN osuna_pme_d (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
          levels, faults, record

Its figures went to runs/signoff.csv. Port skew at SS is 28.4 ps (u_slots.check_stage_q[0] against clk's
mean of 274.2 ps), under the project's 30 ps, and the static drop is 1.94% on VDD. The bench of commit
10c2489 still let mutant 105 survive (28 of 30 and 19 of 20).

The project's own checks (``make d-checks``) then passed on revision D but for power by group: banned cells
on every stage's netlist, equivalence of the routed netlist, scan shift through 16 chains, the four-state
reset check, port skew (20.7 ps at SS, at most 30), the SLVT share, the floorplan check, 1,377 hold buffers
(at most 1,750), the hold slack report, the SRAM leads with no hold cell on an SRAM input, and the spares
with a reach of 22.81 um. Power by group fails on the listed misses:

::

    POWER GROUPS FAIL: clock network 5.83 mW over its budget of 4.97 mW, SRAM 68.82 mW over its budget of
    68.82 mW, spares 0.18 mW over its budget of 0.18 mW, other logic 18.51 mW over its budget of 18.08 mW,
    total 93.59 mW over its budget of 92.39 mW

Commit 3607a9e adds abort_read_slots to the bench, which catches mutant 105, and changes nothing else. On its
sources a clean clone ran ``.ci/run`` with an empty HOME: exit 0 in 1,763 s on a machine shared with run 35,
with bench 16 of 16, coverage 99.602% of lines and 99.078% of branches, mutants 28 of 30 (survivors 6 and
11, three set aside) and 20 of 20, equivalence of the placed netlist, the placed checks and the early
sign-off. The sign-off command's gate-level runs on those sources passed 24 of 24
(``--only gatesim``, on run 33's layout, whose DEF is run 35's). No whole ``make signoff`` of commit
3607a9e was run.

============================  ===========================  ===========================
Figure                        Run 32 (commit e435c26)      Run 35 (commit 10c2489)
============================  ===========================  ===========================
Setup at SS                   +46.3 ps                     +39.6 ps
Hold at FF                    +7.0 ps                      +7.2 ps
TT workload power             93.16 mW                     93.59 mW
Clock network at TT           5.34 mW                      5.83 mW
Static drop, VDD              2.67%                        1.94%
Gate-level runs               0 of 24                      24 of 24
Port skew by sign-off, SS     37.0 ps                      28.4 ps
Wire length                   not reported                 640,701 um
Sign-off                      not finished                 SIGNOFF OPEN (power goals)
============================  ===========================  ===========================
