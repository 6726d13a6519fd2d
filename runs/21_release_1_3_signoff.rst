Run 21: make signoff of release 1.3, with the metal-only layout
================================================================

``make signoff SIGNOFF_JOBS=8`` in a clean clone of commit 654f611, with ``--record`` on all three
configurations. It rebuilt the frozen layout, the kit update, the ECO layout, the settle floor's patched
sources and their synthesis, and the metal-only layout, then ran the sign-off command and the project's own
checks on each. The layouts took about 6 minutes and the three sign-off runs with the own checks the rest
of 93 minutes (exit 0, 12.3 GB at most), beside two CI rehearsals.

The frozen and ECO layouts are release 1.2's byte for byte, and the metal-only layout is run 20's:

::

    4075696be560f0bd...  build/osuna_pme/6_final.def        (run 17: the same)
    9570e5a86f7e99cc...  build/osuna_pme_eco/5_final.def    (run 17: the same; make metal checks it)
    4520fa9e374e18fc...  build/osuna_pme_metal/2_final.def  (run 20: the same)

Verdicts
--------

::

    SIGNOFF PASS osuna_pme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osuna_pme_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osuna_pme_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clone stood in a folder without the locked specification beside it when the frozen and ECO runs
began, so their lock check had nothing to compare and was not applicable; it was put there before the
metal-only run, whose lock check passed (2 of 2). The release runs (run 22) run the lock check on all three.
Every own check passed on all three layouts:

::

    SCAN PASS: 16 chains                                   (three times: frozen, ECO, metal-only)
    RESET PASS: 9 output groups known from two cycles after reset   (RTL and the three netlists)
    SKEW PASS: every port group within the bound of its clock's mean (three times)
    HOLD PASS: every one of the 2039 hold buffers has a class       (frozen; 2050 in ECO and metal-only)
    HOLD SLACK PASS: every chain traced with its register count, no required class empty (three times)
    SPARES PASS                                            (three times, the metal-only one with its change list)
    BANNED CELLS PASS                                      (ECO and metal-only)
    KIT UPDATE PASS
    METAL BASE LAYERS PASS: build/osuna_pme_metal/2_final.odb holds the 409675 instances of
      build/osuna_pme_metal/0_start_cells.txt, each with its cell, place, orientation and status
    Verdict: EQUIVALENT (exit 0)                           (ECO netlist with the frozen RTL, metal-only
                                                            netlist with the patched RTL)
    check_floorplan: all passed                            (three times)
    build/osuna_pme_metal/2_final.def: 55793 cells, LVT 19397, RVT 36284, SLVT 112 (0.2%, cap 25%)

Metal-only layout against its base
----------------------------------

=============================================  ====================  ====================
Figure (sign-off, run 21)                      ECO layout (base)     Metal-only layout
=============================================  ====================  ====================
cells, fill included                           409,675               the same, none added, removed,
                                                                     resized or moved
cell area (um2)                                9,535.1               9,535.1
nets rerouted                                  --                    124 (at most 150)
base layers, ports, pins, pin order, outline,  --                    unchanged (frozen, 6 of 6)
clock tree
setup, func, SS (ps)                           +40.2                 +40.2
hold, FF (ps)                                  +6.9                  +6.9
port registers from their clock's mean (ps)    22.4                  22.3
power, workload at TT (mW, estimate)           92.49                 92.50
static IR drop, VDD (estimate)                 2.19%                 2.19%
wire length (um)                               573,719               576,234
synthesized cells (files.synth)                44,594                44,783 (patched RTL)
bench, coverage, mutants                       frozen sources        patched sources: 16 of 16 runs,
                                                                     4.0 cycles a line, 99.56% and 98.97%,
                                                                     28 of 30 and 20 of 20
gatesim                                        frozen bench          patched bench on the patched
                                                                     synthesis and the metal-only
                                                                     netlist, 24 of 24
equiv, rtl                                     frozen synthesis and  patched synthesis and RTL: pass
                                               RTL: pass
=============================================  ====================  ====================

Spares of the metal-only layout (``make spares`` with the change list): 48 in use, 1,002 left, 42 of 50
clusters complete.

==================  ======  ====  =====
Cell                Spares  Used  Left
==================  ======  ====  =====
SDFHx2_L            100     1     99
NAND2x1             100     10    90
NOR2x1              100     3     97
AND2x2              50      7     43
OR2x2               50      1     49
NAND3x1             50      8     42
NOR3x1              50      6     44
XOR2x2              50      2     48
XNOR2x2             50      0     50
AOI22x1             50      1     49
OAI22x1             50      0     50
AO22x1 (mux)        50      4     46
INVx2               150     5     145
BUFx4               50      0     50
TIEHIx1, TIELOx1    100     0     100
==================  ======  ====  =====

By cluster: spare_00 11, spare_01 10, spare_03 6, spare_13 9, spare_23 2, spare_39 2, spare_41 3,
spare_42 5. The worst reach to a complete cluster is 84.5 um (_048966_ at 30.7, 141.1 um, from
spare_04), and 8,148 cells lie over 25 um, 5,381 of them in the north band and 2,767 in the slot table.
The report gives these figures and is not held to the 25 um of release 1.2, which was set for complete
clusters.

Views
-----

``make handoff`` in the same checkout wrote the views of the three layouts (exit 0). The metal-only layout's
spare map, build/handoff/metal/osuna_pme_spares.txt, marks 48 spares used and 1,002 free.

What was not run
----------------

The bad-input targets (``make floor-bad-inputs``, ``make floor-bench-bad-inputs``, ``make
metal-bad-inputs`` and the others) are not part of ``make signoff``. The two of the settle floor, and ``make
metal-bad-inputs`` with its new case (a base DEF with one fill cell moved, which the stage refuses with
``METAL BASE FAIL: ... is not release 1.2's ECO layout``), were run on the build of run 20 and caught every
case. Mutants drew no mutant in the floor's logic, so the five broken
RTL copies of ``make floor-bench-bad-inputs`` stand in for that.
