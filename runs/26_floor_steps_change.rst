Run 26: the floor steps as a metal-only change on revision B's spares
=====================================================================

This run built release 2.1's change on revision B's routed layout (sha256 of its DEF dab8cb8a...), timed a
draft at SS and FF with the raised extraction before the RTL patch was fixed, and judged the layout with a
trial of the sign-off command. The logic is described in metal/floor_steps.txt, which metal/spare_logic.tcl
turns into the change list, and ``make b-metal`` moves the pins, routes the touched nets and times the
result. The stage takes 50 seconds.

Draft
-----

The first draft took its reset from the synchronizer's output register and let each gate take the nearest
free spare of its kind anywhere. It used 43 spares from 12 clusters, and the new NOR2 on the synchronizer's
output net, which fans out to the whole core, cost that net's paths 48 ps of setup:

::

    Spare logic: by cluster: spare_00 11, spare_01 3, spare_02 2, spare_03 1, spare_35 5, spare_53 10, spare_54 2,
      spare_55 1, spare_57 1, spare_58 2, spare_59 1, spare_61 4
    Net _008079_: setup 97.82 ps (SS), hold 19.83 ps (FF)    after: setup 49.99 ps (SS), hold 36.76 ps (FF)

The second draft took the reset from the buffered copy on cfg_settle_q[9]'s D gate, next to the register
unit. It used 11 clusters, and the spare report failed the reach:

::

    Spare logic: by cluster: spare_00 11, spare_01 3, spare_02 2, spare_03 1, spare_35 5, spare_53 10, spare_54 3,
      spare_55 1, spare_58 2, spare_59 1, spare_61 4
    worst: rebuffer5426 at (28.62, 141.07), 26.68 um from spare_25
    over 25 um: 17 cells
    SPARES FAIL: 17 cells over the reach of 25 um, worst 26.68 um

The write logic had taken its spares near the AXI4-Lite command registers, from clusters outside the 8 that
revision B set aside for a change at the register unit, so 17 cells in the north band lost their reach.
The description now keeps the spares to those 8 clusters (``within 8 clusters nearest u_regs.*``, a line
that metal/spare_logic.tcl reads, placing unit and clusters as the spare report does).

Change as made
--------------

::

    Spare logic: spares taken only from the 8 clusters nearest u_regs.*: spare_01, spare_03, spare_53, spare_61,
      spare_00, spare_58, spare_59, spare_60
    Spare logic: 43 spares for 40 gates and 3 registers, 9 pins cut
    Spare logic: by kind: register 3, inv 5, nand2 2, oai22 5, nand3 7, nor2 7, ao22 5, or2 3, and2 2, xnor2 1,
      xor2 2, nor3 1
    Spare logic: by cluster: spare_00 13, spare_01 3, spare_03 3, spare_53 12, spare_58 2, spare_59 1, spare_60 3,
      spare_61 6
    Change: 152 pin moves and 40 new nets from build/osuna_pme_b_metal/floor_steps_change.txt
    Base layers: 408356 instances with their cells, places and orientations as at the start
    Rerouted: 95 nets, 94 of them touched by the change
    Metal final: setup slack 36.60 (slow), 240.34 (fast); hold slack 7.25 (fast), 19.98 (slow)
    Complete clusters left: 54 of 62
    worst: PHY_EDGE_ROW_170_5_Left_2811 at (165.19, 46.03), 22.86 um from spare_24
    SPARES PASS

The whole layout reads the same in the router's timer as revision B did (+36.6 ps at SS and +7.25 ps at
FF); the worst paths lie elsewhere. Through the change, the compare into cfg_settle_q has +62.7 ps at SS,
the read-back of 0x018 +152.8 ps and the step registers' next state +169.7 ps, and the least hold at FF is
+16.6 ps (WDATA[8] to floor_step_q[2]). The slowest path is given in the plan (Floor steps on revision B,
Timing of the draft): 13 stages from a step register to cfg_settle_q[7], 7 of them spares, with the spare
register clocked 53 ps after cfg_settle_q.

``metal/net_timing.tcl`` times every net of revision B that the change list names, on revision B and on the
change. None is on a port, and the least hold at FF among them before the change was +18.5 ps (WDATA[7]'s
complement), so review case F4 keeps none of them out:

::

    Net _010042_: setup 471.11 ps (SS), hold 18.46 ps (FF)    after: setup 433.45 ps (SS), hold 24.91 ps (FF)
    Net _034066_: setup 390.59 ps (SS), hold 56.29 ps (FF)    after: setup 62.72 ps (SS), hold 83.46 ps (FF)
    Net _020432_: setup 230.48 ps (SS), hold 53.36 ps (FF)    after: setup 153.49 ps (SS), hold 63.90 ps (FF)

Spares
------

Three of the 8 clusters, spare_58, 59 and 60, stand at one site beside the register unit, (48.5, 134.4) um,
10.7 um from the unit's centre: revision B's sizing added them in successive rounds, and each round found
the same best free site (plan, Revision B, Spares). They count as three complete clusters for the reach but
serve one spot, so the change had 6 clusters' worth of places to take from. It took 6 spares there (2, 1 and
3) and 37 from spare_00, 01, 03, 53 and 61. The 8 clusters held 168 spares, and 125 of them are still free
for a later change at the register unit, none of them in a complete cluster.

Proof and trial sign-off
------------------------

The equivalence checker proved the draft's routed netlist equal to the floor steps' RTL before the RTL patch
was committed, and ``make equiv-steps`` proved the layout's:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

A trial of the sign-off command on this layout (build/signoff/b_metal_try_full, before the bench patch)
passed 25 checks, among them equiv, rtl, frozen (ports, pins, pin order, outline, clock tree and base layers
against revision B's DEF), DRC, LVS, slack and the 11 goals; it failed on the bench, coverage, mutants and
gate simulation, which need the bench patch, and on record, which had no row for the configuration:

::

    figures: setup_slack_func_SS_ns=0.048327 hold_slack_func_FF_ns=0.006586 power_mw=92.934
      clock_power_mw=5.2993 nets_rerouted=95 cells_added=0 cells_moved=0 port_skew_ns=0.01737 drc_violations=0

Testbench
---------

The floor steps' bench patch (eco/floor_steps_tb.patch) was written from the specification, apart from
the RTL. It replaces only the expectations that the wider field changes, which were exactly
the six failures that the settle floor's bench gave on the floor steps' RTL:

==========================================  ==========================  ==========================
Check                                       Settle floor's bench        Floor steps' bench
==========================================  ==========================  ==========================
the floor that a write of SETTLE_MIN sets   8 up to 8, else 512         8 up to 8, the multiple of
(settle_answered, floor_after)                                          64 at or above it up to
                                                                        512, 512 above
floor_register: 0x9 with WSTRB 1011         512                         64
floor_register: 400 written at 0x01B        512                         448
floor_register: after a lite reset alone    512                         448
floor_register: SETTLE read-back message    "floor at 512"              "floor at 448" (text only)
tb/README.rst: regs_floor_fixed's message   expected 00000200           expected 000001c0
==========================================  ==========================  ==========================

The new test floor_steps joins the sign-off list (``+test=registers,settle_floor,floor_write,floor_steps``)
with five checks: every step edge (64k - 1, 64k and 64k + 1) and 0, 8, 9, 512, 513 and 65,535 read back;
writes with one strobe; a core reset alone after a raised floor, with a write and a read of SETTLE_MIN in
the first cycle after it; the floor and SETTLE both written 0; and a fabric that commits in 100 cycles
with the floor written 100. Each fails on release 1.3's RTL (``make steps-bench-new-checks``):

::

    check floor_step_values: SETTLE_MIN reads 00000200 after a write of 0000003f with WSTRB 1111, expected 00000040
    check floor_step_strobes: SETTLE_MIN reads 00000200 after a write of 00000001 with WSTRB 0001, expected 000000c0
    check floor_step_reset: write of 100 and read of SETTLE_MIN waiting through a core reset answered 0 and 0,
      SETTLE_MIN reads 00000200, expected 00000080
    check floor_step_commit: page 0100202 (migration 1): first read at cycle 2880, 527 cycles after the page
      went live, the interval in use is 128 and 40 more are allowed
    check floor_step_zero: page 0100c0c (migration 11): round barrier lasted 532 cycles, from cycle 21174 to
      21706, the interval in use is 64, last response at 21203, and 40 more cycles are allowed

All 12 runs of the sign-off list pass on the floor steps' RTL in Verilator and in the four-state simulator,
floor_steps and floor_cost also with seeds 2 to 7, and the five bad-input copies of release 1.3's floor are
still caught by the new bench. The target itself fails when the two RTLs are swapped. The sign-off
command's bench on the floor steps' copies passed 16 of 16 runs (4.0 cycles a line).

The floor's cost
----------------

floor_cost migrates 8 pages one at a time, each with a first pass, a re-copy round of 8 lines and a final
copy of 3, with every host write committed 100 cycles after acceptance, the floor written 100 and the
workload test's fabric latencies (``make steps-floor-cost``, the four-state simulator):

::

    release 1.3: FIGURE floor_cost floor 512 migration 2668 hold 748 cycles per page, 8 pages
    floor steps: FIGURE floor_cost floor 128 migration 1354 hold 358 cycles per page, 8 pages

The floor steps save 1,314 cycles a page and 390 cycles a hold. That is less than the 1,650 cycles that
run 24 estimated, for two reasons: the floor in use is 128, not 100, so each of the four waits saves 384
cycles (1,536 in all) rather than 412; and some waits end only at the last fabric response, so part of the
longer floor cost nothing. Verilator gives the same within 5 cycles.

Before and after
----------------

==================================  ==========================  ==========================
Figure                              Revision B (run 24)         Floor steps (this run)
==================================  ==========================  ==========================
cells, fill included                408,356                     408,356, none moved or resized
spares in use                       0 of 1,302                  43 (3 registers, 40 gates)
complete clusters                   62                          54
worst reach to a complete cluster   22.9 um (8 taken)           22.86 um
nets rerouted (sign-off's count)    --                          95 (at most 120)
setup at SS, sign-off               +48.3 ps                    +48.3 ps
hold at FF, sign-off                +6.6 ps                     +6.6 ps
power, workload at TT, sign-off     92.931 mW                   92.934 mW (at most 92.981)
clock network power, sign-off       5.2987 mW                   5.2993 mW (at most 5.3087)
port skew                           17.3 ps                     17.4 ps
SETTLE_MIN (0x018)                  8 or 512                    8, or 64 to 512 in steps of 64
==================================  ==========================  ==========================
