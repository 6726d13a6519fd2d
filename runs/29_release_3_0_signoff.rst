Run 29: make signoff of release 3.0, revision C, from a clean checkout
======================================================================

A clean clone of commit b5c6342, with the locked specification beside it and build/ on an empty cache
folder, ran ``make signoff SIGNOFF_JOBS=6`` in 47 minutes. It built the kit update, revision B and revision
C from the committed files, compared revision B's DEF with release 2.1's base, ran the sign-off command on
revision C with ``--record`` and then the project's own checks. Revision C's DEF came out byte for byte as
the last layout of run 28 (sha256 3be80b38...), since its RTL had not changed.

::

    same   build/osuna_pme_b/7_final.def
    RELEASED LAYOUTS PASS
    OPEN  goals        5 of 7 items passed, 0 s
    SIGNOFF OPEN osuna_pme_c (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
      levels, faults, record

The two open goals are the listed power goals:

::

    power_mw fail 93.506 (at most 92.39)
    clock_power_mw fail 6.1877 (at most 4.966)

Every other check passed, among them frozen (ports, pins, pin order and outline unchanged from revision B),
drc, lvs, ir (VDD 2.40%, VSS 1.50%), gatesim (24 of 24), coverage (99.17% lines, 98.55% branches) and
mutants (26 of 30 with 3 set aside, 19 of 20). The own checks:

::

    BANNED CELLS PASS (13 netlists)
    Verdict: EQUIVALENT (exit 0)
    SCAN PASS: 16 chains
    RESET PASS: 9 output groups known from two cycles after reset
    remap                clk       slow      86    264.2    279.5    304.9    40.7      6.0     31.3   30.0  FAIL
    SKEW FAIL: 1 group and corner rows beyond the bound
    build/osuna_pme_c/7_final.def: 57417 cells, LVT 21799, RVT 35526, SLVT 92 (0.2%, cap 25%)
    HOLD PASS: every one of the 1389 hold buffers has a class
    HOLD SLACK PASS: every chain traced with its register count, no required class empty
    MACRO LEADS PASS (0 hold cells on SRAM inputs, at most 40)
    SPARES PASS (twice, worst reach 22.84 um)
    POWER GROUPS FAIL: clock network 6.19 mW over its budget of 4.97 mW, ... total 93.51 mW over its budget
      of 92.39 mW

The port skew and power-group misses are listed (signoff/pending), so ``make signoff`` exited 2. Sign-off's
own clocks check reads the remap group 31.7 ps from the mean at SS against its bound of 45.5 ps.

After the run, ``make c-bad-inputs`` and ``make released-layouts-bad-input`` caught their cases. ``make
power-groups-bad-inputs`` first failed for another reason: its case budget gave the clock network 6.00 mW,
under revision C's 6.19 mW, so the check failed on that group as well as on the total. The case now gives
the clock network 7.00 mW, and all three cases were caught.

CI on a clean clone of b5c6342 with an empty HOME (``.ci/run``) exited 0 in 11 min 40 s, beside this run.

Before and after
----------------

===============================  =====================  =====================
Figure                           Revision B (run 27)    Revision C (run 29)
===============================  =====================  =====================
Setup, func, SS                  +48.3 ps               +56.7 ps
Hold, FF                         +6.6 ps                +7.2 ps
TT workload power                92.93 mW               93.51 mW
Clock network power              5.30 mW                6.19 mW
Port skew (sign-off, SS)         17.3 ps                31.7 ps
Static drop, VDD                 2.36%                  2.40%
Synthesized cells                46,202                 47,574
Placed cells, fill and taps in   56,599 routed          57,417
Cell area                        9,585.3 um2            9,796.3 um2
Hold cells                       1,660                  1,389
Spare clusters                   62                     58
Wire length                      --                     609,220 um
Workload hold (bench, RTL)       661, 1,779 cycles (1)  867, 2,226 cycles
===============================  =====================  =====================

(1) Mean and longest hold of the workload run on the floor steps' RTL, release 2.1's function, with the same
bench.

Not run: ``signoff run --release``, and the bad inputs of the checks that read the frozen layout.
