Run 30: better tests for the fixes' mutants, and the release run of release 3.0
===============================================================================

Run 29's bench caught 26 of the 30 mutants drawn over all modules, with 3 set aside, and 19 of the 20 in
control logic. Besides mutants 6 and 11, which survive as before, three mutants of the fixes' own logic
survived:

::

    20,all,survived,,build/fixes/rtl/pme_slots.sv:936: u_slots.record_next inverted
    21,all,survived,,"build/fixes/rtl/pme_slots.sv:395: 'deadline_pad[s][6:0] == popped_q' stuck at 1, in the
      logic of u_slots.scan_release"
    91,control,survived,,"build/fixes/rtl/pme_slots.sv:301: 'walk_src_q == pop_src_frame' stuck at 0, in the
      logic of u_slots.walk_overlap"

The bench's kept-slot cases had the overlapping descriptor at the head when the abort's record entered, and
no move shared only a source frame with a running one. The test abort_dependent gained three cases:
kept_deep (a descriptor that overlaps the aborted page three places behind the head, and a head that
overlaps a kept slot and a busy one), source_shared (a move whose source frame is another running move's)
and every_slot_kept (43 pages that abort on their first read with six descriptors queued behind them, the
review's case G4). Each was seen failing on a copy of the RTL with the mutant, or for G4 and G6 with the
escape or the wait for busy slots taken out:

::

    m20, m21: check skipped: page 010a0a0 (migration 162): line 0 read at cycle 86280 in slot 2, yet page
      0109d9d (migration 158) ... aborted before its record
    m91: check dependent: page 010a3a3 (migration 165) read at cycle 87092 while page 010a2a2 (migration 164)
      ... holds its slot (state ACTIVE)
    G6: check kept_deep: page 0109c9c (migration 159), overlapping the busy ... wrote record 159 before the
      busy page's record 164
    G4: check every_slot_kept: page 010cfcf (migration 209) ended QUEUED with record 00000000 ...

On the sources of commit cdb8f53, ``signoff run signoff/osuna_pme_c.toml --only lock,design,bench,mutants,coverage``
gave:

::

    PASS  bench        16 of 16 items passed, 317 s
    mutants all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 3 set aside)
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    coverage lines 99.583 % (at least 90), 1432 of 1438 covered
    coverage branches 99.034 % (at least 90), 615 of 621 covered

``make fixes-bench-new-checks`` still shows each new test failing on the floor steps' RTL at its own check
and passing on revision C's. The change is to the testbench alone, so revision C's RTL, netlist and layout
are run 29's, and so is every figure of run 29 but the bench's.

Mutant 20 is caught where two or more descriptors are queued as an abort's record enters. With exactly one
queued, the slot can stay kept past that descriptor only in a race of a few cycles, which no case reaches.
The reference model does not predict the escape of every_slot_kept: the case tells it which descriptors are
skipped.

Release run
-----------

In the clone of run 29, on the layouts that it built, ``signoff run signoff/osuna_pme_c.toml --release -j 6``
took 38 minutes:

::

    FAIL  goals        5 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL osuna_pme_c (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt,
      levels, faults

A release run counts the open goals as failed, so the two listed power goals fail it, as for revision B
in run 25. Every other check passed, lock and record (24 of 24 against run 29) among them. It ran on the
testbench of b5c6342, so its mutant check left 20, 21 and 91 as run 29's did.

CI on a clean clone of cdb8f53 with an empty HOME (``.ci/run``) exited 0 in 10 min 56 s, beside the release
run.
