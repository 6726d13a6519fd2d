Run 24: make signoff of release 2.0, with revision B
====================================================

``make signoff SIGNOFF_JOBS=8`` in a clean clone of commit e0f9fcf, with the locked specification beside it
and ``--record`` on all four configurations. It rebuilt the frozen layout, the kit update, the ECO layout,
the settle floor's patched sources and their synthesis, the metal-only layout, and revision B from its own
synthesis, then ran the sign-off command and the project's own checks on each. The four layouts took
about 7 minutes and the four sign-off runs with the own checks the rest of 111 minutes, beside a CI
rehearsal, a preview sign-off of revision B and, from its third run on, release runs.
``make signoff`` exited 2, since ``make power-groups`` fails on revision B (below).

The frozen, ECO and metal-only layouts rebuild byte for byte (``make released-layouts``, the first step of
``make signoff``):

::

    same   build/osuna_pme/6_final.def
    same   build/osuna_pme_eco/5_final.def
    same   build/osuna_pme_metal/2_final.def
    RELEASED LAYOUTS PASS

Verdicts
--------

::

    SIGNOFF PASS osuna_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osuna_pme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osuna_pme_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN osuna_pme_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The lock check passed in all four. Revision B's goals are open: setup (+48.3 ps, at least +30), hold
(+6.6 ps at FF, at least +6) and the configuration's frozen check of ports, pins, pin order and outline
against the metal-only layout pass, and power_mw (92.931 mW, at most 92.39) and clock_power_mw (5.299 mW, at
most 4.966) fail and stand in signoff/pending. Every other check of revision B passes.

The project's own checks pass on the frozen, ECO and metal-only layouts as in run 21. On revision B:

::

    BANNED CELLS PASS                          (13 times: synthesis and the netlist of every stage)
    Verdict: EQUIVALENT (exit 0)               (make equiv-b, the routed netlist against the patched RTL)
    SCAN PASS: 16 chains                       (13,989 scan registers)
    RESET PASS: 9 output groups known from two cycles after reset
    SKEW PASS: every port group within the bound of its clock's mean
    HOLD PASS: every one of the 1660 hold buffers has a class        (limit 1,750)
    HOLD SLACK PASS: every chain traced with its register count, no required class empty
    MACRO LEADS PASS                           (FF: 2 hold cells on SRAM inputs, limit 40)
    SPARES PASS                                (worst reach 22.86 um)
    SPARES PASS                                (8 clusters nearest u_regs taken, worst reach 22.86 um)
    POWER GROUPS FAIL: clock network 5.30 mW over its budget of 4.97 mW, hold cells 0.40 mW over its
      budget of 0.34 mW, other logic 18.24 mW over its budget of 18.08 mW, total 92.93 mW over its
      budget of 92.39 mW

``make power-groups`` fails on revision B against revb/power_budget.txt (below), so ``make signoff`` exits
with an error; that miss is the one that signoff/pending lists. The frozen and ECO runs passed lock, which
run 21 could not judge, so they pass one check more than there.

Before and after
----------------

The metal-only layout of release 1.3 (run 21) against revision B (this run), by sign-off and the own checks:

=============================================  ========================  ========================
Figure                                         Metal-only 1.3            Revision B
=============================================  ========================  ========================
Setup, func, SS                                +40.2 ps                  +48.3 ps
Hold, FF                                       +6.9 ps                   +6.6 ps
Hold, SS                                       +21.8 ps                  +19.1 ps
Power, workload, TT                            92.50 mW                  92.93 mW
Clock network power                            5.134 mW                  5.299 mW
SRAM power                                     68.818 mW                 68.818 mW
Hold cell power                                0.404 mW (2,050)          0.398 mW (1,660)
Spare power                                    0.145 mW (1,050)          0.175 mW (1,302)
Other logic power                              17.998 mW                 18.242 mW
clk tree: buffers, clock gates                 639, 520                  796, 520
clk mean arrival, SS and FF                    259.1 and 159.3 ps        268.3 and 164.5 ps
lite_clk tree: buffers, mean arrival SS, FF    26, 262.8 and 152.9 ps    24, 274.4 and 158.8 ps
Clock skew (sign-off), port skew               43.5 ps, 22.3 ps          36.1 ps, 17.3 ps
Clock slew at the registers (sign-off)         50.0 ps                   50.2 ps
Cells without fill and taps, logic cells       55,793, 44,621            56,599, 46,042
Cell area, utilization                         9,535.1 um2, 57.8%        9,585.3 um2, 58.0%
Synthesized cells                              44,783                    46,192
Hold cells, on SRAM inputs                     2,050, 384                1,660, 2
Spare clusters, cells, area                    50, 1,050, 135.6 um2      62, 1,302, 168.1 um2
Spares in use                                  48                        0
Worst reach to a complete cluster              84.5 um                   22.9 um
The same with the 8 nearest u_regs taken       --                        22.9 um
Static drop, worst rail                        2.19%                     2.36%
Wire length                                    576,234 um                590,581 um
SLVT share                                     0.2%                      0.3%
Banned cells                                   0                         0 in all 13 stage netlists
=============================================  ========================  ========================

Leads and hold cells by macro on routed wires at FF (``make macro-leads``): the clock at the SRAM's pin,
the lead over its drivers' mean, the earliest driver's early arrival less the SRAM's late clock, and the
hold cells in its input cones.

======================  ===========================  ===========================
SRAM                    Metal-only 1.3               Revision B
                        (clock, lead, first, cells)  (clock, lead, first, cells)
======================  ===========================  ===========================
u_bitmap.u_port0_even   143.0, 38.3, -2.0, 0         115.4, 61.6, 32.8, 0
u_bitmap.u_port0_odd    142.6, 38.7, -1.6, 0         114.8, 62.2, 33.3, 0
u_bitmap.u_port1_even   143.2, 29.6, -5.3, 0         122.1, 56.2, 26.1, 0
u_bitmap.u_port1_odd    142.4, 30.4, -4.5, 0         121.1, 57.2, 27.1, 0
u_copy.u_buffer0        131.2, 38.8, 6.3, 0          134.0, 37.5, 5.9, 0
u_copy.u_buffer1        154.8, 15.4, -17.7, 158      142.7, 32.0, -0.3, 2
u_copy.u_buffer2        140.2, 30.0, -2.5, 0         133.0, 38.0, 7.2, 0
u_copy.u_buffer3        154.7, 14.8, -18.2, 124      142.1, 34.0, 0.9, 0
u_copy.u_meta           164.0, 6.9, -22.4, 46        121.0, 49.3, 22.3, 0
u_queue.u_ram           138.5, 28.8, -5.4, 56        125.5, 52.7, 20.2, 0
======================  ===========================  ===========================

Revision B's earliest drivers at FF are u_snoop.mark_slot[5] (port 0 bitmaps), u_slots.read_slot[5]
(port 1 bitmaps), u_copy.hold_data_q[0][26], [0][141] and [1][52] and u_copy.r_data_q[168] (copy buffers),
u_copy.cmd_dst_q[18] (metadata) and u_queue.stage_word0_q[3] (descriptor queue).

Power by group
--------------

``make power-groups`` on the sign-off run's folder, against the plan's budget (revb/power_budget.txt):

::

    Power at TT by group (mW)
      group             power   share   budget   margin  source
      clock network     5.299    5.7%    4.966   -0.333  clock_power_mw  over
      SRAM             68.818   74.1%   68.820    0.002  macro_power_mw
      hold cells        0.398    0.4%    0.345   -0.053  1660 instances  over
      spares            0.175    0.2%    0.180    0.005  1302 instances
      other logic      18.242   19.6%   18.079   -0.163  the rest of power_mw  over
      total            92.931  100.0%   92.390   -0.541  power_mw  over

    Budget: revb/power_budget.txt
    POWER GROUPS FAIL: clock network 5.30 mW over its budget of 4.97 mW, hold cells 0.40 mW over its budget of 0.34 mW, other logic 18.24 mW over its budget of 18.08 mW, total 92.93 mW over its budget of 92.39 mW

The clock network and the repair buffers in other logic take the overrun, as run 23 traced: 569 more
repair buffers than release 1.3 (+0.68 mW), a larger tree (+0.17 mW), and registers 0.38 mW lower.

The settle floor's single bit
-----------------------------

A fabric that commits every host write within 100 cycles needs a settle interval of 100, but a write of 100
to SETTLE_MIN raises the floor to 512, so every settle interval becomes 512 cycles and each one costs 412
cycles (374.5 ns at 1.1 GHz) more than it needs. A page spends the interval once before its first pass, once
at the round barrier after every round, the first pass included, and once in the settle step of its hold,
so a page with R re-copy rounds waits R + 3 intervals. For a typical page we take the specification's
figures of 256 cycles for the first pass and one line every four cycles, and assume one re-copy round of 8
lines (32 cycles) and a final copy of 3 lines (12 cycles), which is under THRESHOLD at its reset value of 4.
Leaving out the fabric's latency and the engine's own few cycles at each wait, that page takes 700 cycles
(636 ns) with intervals of 100 and 2,348 cycles (2,135 ns) with the raised floor. The four intervals add
1,648 cycles (1.50 us), which is 70% of the page's migration time, and the page takes 3.4 times as long. A
page that needs no re-copy round pays 1,236 cycles (1.12 us), and one that runs all four rounds of
ROUND_LIMIT pays 2,884 cycles (2.62 us). The hold alone grows by 412 cycles, and this is the part that the
host sees, since its writes to the page wait at the snoop port for that long. The engine copies other
pages' rounds during these waits, so with enough pages in slots the copy rate stays at one line every four
cycles, and the cost falls on each page's latency and on its hold. Software that leaves SETTLE_MIN at 8 and
writes 100 to SETTLE pays nothing, but then has no floor under a later write of SETTLE. Revision B keeps the
single bit, since it changes no function.

Not checked
-----------

The SRAMs' timing views are typical only, so the leads, the paths through the macros and their power are
estimates. A metal-only change on revision B has not been rehearsed: the metal stage takes release 1.2's ECO
layout only.
