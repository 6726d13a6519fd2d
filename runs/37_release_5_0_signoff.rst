Run 37: make signoff of release 5.0 from a clean checkout
=========================================================

Run 37 was a clean clone of commit 6a7b658, with the locked specification beside it and build/ empty,
running ``make signoff SIGNOFF_JOBS=8``. Revision B's DEF was rebuilt with the tree stage's and the
extracted stage's new settings unset and matched release 2.1's base, and revision E's DEF came out byte for
byte as the layout of run 36 (sha256 1be1e73d83f2...). The sign-off command gave:

::

    RELEASED LAYOUTS PASS
    PASS  lock, size, structure, design, equiv, parasitics, electrical, frozen, placement, slack, corners,
          grid, crossings, lvs, coverage, rtl, bench, power, routing, macros, gatesim, ir, drc, mutants,
          clocks, constrained, sdc, exceptions
    OPEN  goals        5 of 7 items passed, 0 s
        fail power_mw: 92.867 (at most 92.39) [open: ...]
        fail clock_power_mw: 5.2417 (at most 4.966) [open: ...]
    SIGNOFF OPEN osuna_pme_e (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
          levels, faults, record

Its figures went to runs/signoff.csv. Setup at SS is +40.1 ps and hold at FF +7.1 ps, between a read data
register of the copy engine and its holding register. Port skew at SS is 20.7 ps, the static drop 1.98% on
VDD and 1.50% on VSS, and the gate-level runs passed 24 of 24. The bench passed 16 of 16, coverage read
99.74% of lines and 99.39% of branches, and mutants 28 of 30 (survivors 6 and 11, three set aside) and 20 of
20. The bench's runs took 85 s against the 40 s that the configuration gives them.

The project's own checks (``make e-checks``) then passed on revision E but for power by group: banned cells
on every stage's netlist, equivalence of the routed netlist, scan shift through 16 chains, the four-state
reset check, port skew (19.7 ps at SS, at most 30), the SLVT share, the floorplan check, 1,410 hold buffers
(at most 1,750), the hold slack report, the SRAM leads with no hold cell on an SRAM input, and the spares
with a reach of 22.86 um. Power by group fails on the listed misses:

::

    POWER GROUPS FAIL: clock network 5.24 mW over its budget of 4.97 mW, other logic 18.39 mW over its
    budget of 18.08 mW, total 92.87 mW over its budget of 92.39 mW

In the same clone ``make e-bad-inputs``, ``make power-groups-bad-inputs`` and ``make
released-layouts-bad-input`` caught every case. A clean clone of commit 95c6360, which adds a bad input of
the spare report and nothing that the build reads, ran ``.ci/run`` with an empty HOME: exit 0 in 1,825 s on
a machine shared with this run, with bench 16 of 16, the same coverage and mutants, equivalence of the placed
netlist, the placed checks and the early sign-off. ``make handoff`` ran on the layout of run 36.

============================  ===========================  ===========================
Figure                        Run 35 (revision D)          Run 37 (revision E)
============================  ===========================  ===========================
Setup at SS                   +39.6 ps                     +40.1 ps
Hold at FF                    +7.2 ps                      +7.1 ps
TT workload power             93.59 mW                     92.87 mW
Clock network at TT           5.83 mW                      5.24 mW
Static drop, VDD              1.94%                        1.98%
Gate-level runs               24 of 24                     24 of 24
Port skew by sign-off, SS     28.4 ps                      20.7 ps
Hold buffers                  1,377                        1,410
Wire length                   640,701 um                   619,001 um
Sign-off                      SIGNOFF OPEN (power goals)   SIGNOFF OPEN (power goals)
============================  ===========================  ===========================

Not run: the release runs (``signoff run --release``), the bad inputs that read the frozen layout, and the
protocol models.
