Run 27: make signoff of release 2.1
===================================

``make signoff SIGNOFF_JOBS=6`` in a clean clone of commit b335d5b, with the locked specification beside
it. The clone built its five layouts, the settle floor's and the floor steps' patched copies and their
synthesis in about 13 minutes, compared the four released layouts' DEFs with their sha256, ran the sign-off
command with ``--record`` on the five configurations in two lanes side by side, and then the project's own
checks. A CI rehearsal of the same commit (``bash .ci/run`` on a clean clone, with an empty HOME) ran beside
the start of it and exited 0 in 13 minutes.

::

    same   build/osuna_pme/6_final.def
    same   build/osuna_pme_eco/5_final.def
    same   build/osuna_pme_metal/2_final.def
    same   build/osuna_pme_b/7_final.def
    RELEASED LAYOUTS PASS

The floor steps' DEF came out byte for byte as run 26's (sha256 00fde525...), so every figure of run 26's
layout holds for this one.

Verdicts
--------

::

    SIGNOFF PASS osuna_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osuna_pme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osuna_pme_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN osuna_pme_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS osuna_pme_b_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a ``--record`` run: it wrote each configuration's figures to
runs/signoff.csv, which this commit carries, and the floor steps' configuration has rows there for the first
time, and the four others' rows came out unchanged. Lane 1 (frozen, ECO, metal-only) took 108 minutes and lane
2 (revision B, floor steps) 79, and the whole ``make signoff`` 125 minutes, of which 13 built the layouts and
10 ran the own checks.

Revision B's run repeats run 24's figures to the last digit that the record keeps (setup +48.326 ps at SS,
hold +6.586 ps at FF, 92.931 mW and 5.2987 mW), and its two power goals stay open as signoff/pending lists
them. The floor steps' configuration passed all 12 goals:

::

    PASS  goals        12 of 12 items passed
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
            nets_rerouted: 95 (at most 120)
            setup_slack_func_SS_ns: 0.048327 (at least 0.03)
            hold_slack_func_FF_ns: 0.006586 (at least 0.006)
            power_mw: 92.934 (at most 92.981)
            clock_power_mw: 5.2993 (at most 5.3087)
    PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed (the 12 runs on the synthesized and on the routed netlist)
    PASS  coverage     lines 99.563 %, branches 98.98 %
    PASS  mutants      28 of 30 caught (survivors 6 and 11, as before), control 20 of 20

The mutants drawn and the survivors are those of the other configurations: 6, the start of the round-robin
write pick, and 11, the AXI4-Lite reset stuck low at its synchronizer output (tb/README.rst).

Own checks
----------

Every own check passed on every layout but one, revision B's power by group, which signoff/pending lists,
so ``make signoff`` ended with an error as in run 24:

::

    POWER GROUPS FAIL: clock network 5.30 mW over its budget of 4.97 mW, hold cells 0.40 mW over its budget
      of 0.34 mW, other logic 18.24 mW over its budget of 18.08 mW, total 92.93 mW over its budget ...
    make: *** [Makefile:259: signoff] Error 1

On the floor steps' layout (``make b-metal-checks``):

::

    METAL BASE LAYERS PASS: build/osuna_pme_b_metal/2_final.odb holds the 408356 instances of
      build/osuna_pme_b_metal/0_start_cells.txt, each with its cell, place, orientation and status
    BANNED CELLS PASS
    Verdict: EQUIVALENT (exit 0)   (equiv-steps, the routed netlist against the floor steps' RTL)
    SCAN PASS: 16 chains
    RESET PASS: 9 output groups known from two cycles after reset
    SKEW PASS: every port group within the bound of its clock's mean
    build/osuna_pme_b_metal/2_final.def: 56599 cells, LVT 22117, RVT 34289, SLVT 193 (0.3%, cap 25%)
    HOLD PASS: every one of the 1660 hold buffers has a class
    HOLD SLACK PASS: every chain traced with its register count, no required class empty
    MACRO LEADS PASS
    Complete clusters left: 54 of 62
      worst: PHY_EDGE_ROW_170_5_Left_2811 at (165.19, 46.03), 22.86 um from spare_24
      over 25 um: 0 cells
    SPARES PASS

Before and after
----------------

=============================================  ======================  ======================
Figure (sign-off)                              Revision B              Floor steps
=============================================  ======================  ======================
Setup, func, SS                                +48.326 ps              +48.327 ps
Hold, FF                                       +6.586 ps               +6.586 ps
Power, workload at TT                          92.931 mW               92.934 mW
Clock network power                            5.2987 mW               5.2993 mW
Port skew                                      17.31 ps                17.37 ps
Static drop, worst rail                        2.36%                   2.36%
Placed cells, nets rerouted                    56,599, --              56,599, 95
DRC                                            0                       0
Verdict                                        SIGNOFF OPEN (power)    SIGNOFF PASS
=============================================  ======================  ======================

What was not run: the release runs (``signoff run --release``) of the five configurations.
