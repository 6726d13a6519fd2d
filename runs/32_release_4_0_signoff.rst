Run 32: make signoff of release 4.0, revision D, from a clean checkout
======================================================================

A clean clone of commit e435c26, with the locked specification beside it and build/ on an empty cache
folder, ran ``make signoff SIGNOFF_JOBS=8``. It built the kit update, revision B and revision D from the
committed files, compared revision B's DEF with release 2.1's base and ran the sign-off command on revision D
with ``--record``. Revision D's DEF came out byte for byte as the trial layout of run 31 (sha256
1e41db425fe9...), so the trial's sign-off figures of run 31 are this layout's: setup +46.3 ps at SS, hold
+7.0 ps at FF, TT workload power 93.16 mW, clock network 5.34 mW, port skew 37.0 ps.

What the run had reported when release 4.0 was written, 51 minutes in:

::

    same   build/osuna_pme_b/7_final.def
    RELEASED LAYOUTS PASS
    PASS  lock, placement, size, structure, design, frozen, equiv, grid, crossings, lvs, parasitics,
          electrical, slack, corners, rtl, routing, macros, power
    ERROR coverage     1 of 2 items passed
    FAIL  bench        15 of 16 items passed
        fail run/test=dependent,short_round_rate,short_round_fast: BENCH FAIL at cycle 100742: check
          short_round_rate: no final copy of one line in the measuring window
    ERROR mutants      0 of 1 items passed

The testbench of that commit measured short_round_rate over 160 pages. In the four-state simulator that
window held final copies of one line, but in the sign-off simulator it held none, and the test's own check
that the window holds such copies failed, so bench, coverage and mutants failed with it. A CI rehearsal of
commit 8b8f9d4 failed the same way, while its layout part passed. Commit 16856ce sets the window back to
256 pages, with which ``signoff run --only lock,design,bench`` passed on its sources (18 one-line rounds and
5 one-line final copies in the window, 4.0000 cycles a line).

Later in the same run:

::

    PASS  drc          3 of 3 items passed
    FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from ones: %Error: fakeregfile_64x64.v:35: Assertion failed in
          osuna_pme_tb.dut.u_u_bitmap.u_port0_odd.u_macro: fakeregfile_64x64: read and write of row 63 on
          the same edge
    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 2.6697 % (at most 2.5), 18.7 mV at rebuffer5651 (103.005, 142.29)

Every gate-level run stops at 1 ns, the first edge of its start with every register at one, inside reset:
the read enable and the mark write of that macro are both high and both name row 63. Revision C's netlists
passed all 24 runs (run 29), so the netlist of the mends reaches that macro's enables from a register that
only a reset clears, and no cause has been traced yet. The drop of 2.67% lies at a repair buffer by the north
edge, over the bitmap and slot logic, where the mends add four prepared rows; revision C read 2.40%. Both are
listed in signoff/pending.

Not reported when the release was written, and so not judged for release 4.0: clocks, antenna, the remaining
checks and the verdict line, the project's own checks (``make d-checks``), the bad inputs of the own checks,
``make handoff``, and a run of the final sources from a clean checkout.
